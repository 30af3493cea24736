#!/usr/bin/env python3
"""Trunk wire outside M5 to M7, padding violations and shapes on reserved M6 and M7 tracks of a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

TRUNK_LAYERS = ("M5", "M6", "M7")
RESERVED_LAYERS = ("M6", "M7")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")


def statements(lines):
    """DEF or LEF lines joined into statements that end with a semicolon."""
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer).split()
            buffer = []


class Tech:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.masters = {}

    def read_lef(self, path):
        with open(path) as handle:
            tokens = handle.read().split()
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "LAYER" and position + 2 < len(tokens) and tokens[position + 2] == "TYPE":
                position = self._layer(tokens, position)
            elif token == "VIA" and position + 2 < len(tokens) and tokens[position + 2].upper() in ("DEFAULT", "LAYER", "RESISTANCE"):
                position = self._via(tokens, position)
            elif token == "MACRO" and tokens[position + 2] not in ("STRING", "INTEGER", "REAL"):
                position = self._macro(tokens, position)
            else:
                position += 1

    def _layer(self, tokens, position):
        name = tokens[position + 1]
        layer = {"width": 0.0, "spacing": 0.0, "direction": None, "type": tokens[position + 3]}
        position += 2
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "WIDTH" and layer["width"] == 0.0:
                layer["width"] = float(tokens[position + 1])
            if tokens[position] == "SPACING" and layer["spacing"] == 0.0:
                layer["spacing"] = float(tokens[position + 1])
            if tokens[position] == "DIRECTION":
                layer["direction"] = tokens[position + 1]
            position += 1
        self.layers[name] = layer
        return position + 2

    def _via(self, tokens, position):
        name = tokens[position + 1]
        rects = []
        layer = None
        position += 2
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "LAYER":
                layer = tokens[position + 1]
            elif tokens[position] == "RECT":
                start = position + 3 if tokens[position + 1] == "MASK" else position + 1
                box = [float(value) for value in tokens[start:start + 4]]
                rects.append((layer, box))
            position += 1
        self.vias[name] = [(layer, [value * 1000 for value in box]) for layer, box in rects]
        return position + 2

    def _macro(self, tokens, position):
        name = tokens[position + 1]
        master = {"class": "", "width": 0.0, "height": 0.0, "pins": {}, "shapes": []}
        position += 2
        pin = None
        layer = None
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            token = tokens[position]
            if token == "CLASS" and not master["class"]:
                master["class"] = " ".join(tokens[position + 1:tokens.index(";", position)])
            elif token == "SIZE":
                master["width"] = float(tokens[position + 1])
                master["height"] = float(tokens[position + 3])
            elif token == "PIN":
                pin = tokens[position + 1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "boxes": []}
            elif token == "OBS":
                pin = None
            elif token == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = tokens[position + 1]
            elif token == "USE" and pin:
                master["pins"][pin]["use"] = tokens[position + 1]
            elif token == "LAYER":
                layer = tokens[position + 1]
            elif token == "RECT":
                start = position + 3 if tokens[position + 1] == "MASK" else position + 1
                box = [float(value) * 1000 for value in tokens[start:start + 4]]
                if pin:
                    master["pins"][pin]["boxes"].append(box)
                if layer in RESERVED_LAYERS:
                    master["shapes"].append((layer, box))
            position += 1
        self.masters[name] = master
        return position + 2


def transform(box, orientation, origin, width, height):
    """A master's box in DEF units placed at origin with a DEF orientation."""
    x1, y1, x2, y2 = box
    if orientation == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orientation == "S":
        corners = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orientation == "FN":
        corners = [(width - x1, y1), (width - x2, y2)]
    elif orientation == "FS":
        corners = [(x1, height - y1), (x2, height - y2)]
    elif orientation in ("E", "W", "FE", "FW"):
        swapped = {"W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
                   "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x)}[orientation]
        corners = [swapped(x1, y1), swapped(x2, y2)]
    else:
        raise ValueError(f"orientation {orientation}")
    xs = [corner[0] + origin[0] for corner in corners]
    ys = [corner[1] + origin[1] for corner in corners]
    return [min(xs), min(ys), max(xs), max(ys)]


class Design:
    def __init__(self, tech):
        self.tech = tech
        self.units = 1000
        self.components = {}
        self.tracks = defaultdict(list)
        self.vias = {}
        self.rules = {}
        self.pins = {}
        self.nets = {}
        self.special_shapes = []
        self.rows = []

    def read(self, path):
        section = None
        with open(path) as handle:
            for statement in statements(handle):
                head = statement[0]
                if head == "END" and len(statement) > 1:
                    section = None
                    statement = statement[2:]
                    if not statement:
                        continue
                    head = statement[0]
                if section is None:
                    if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
                        section = head
                    elif head == "UNITS":
                        self.units = int(statement[3])
                    elif head == "TRACKS":
                        self.tracks[statement[statement.index("LAYER") + 1]].append(
                            (statement[1], int(statement[2]), int(statement[4]), int(statement[6])))
                    elif head == "ROW":
                        self.rows.append(statement)
                    continue
                if head != "-":
                    continue
                getattr(self, "_" + section.lower())(statement)

    def _components(self, statement):
        name, master = statement[1], statement[2]
        placed = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in statement:
                at = statement.index(status)
                placed = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
        self.components[name] = (master, placed)

    def _vias(self, statement):
        name = statement[1]
        rects = []
        if "VIARULE" in statement:
            value = lambda key, count: [int(v) for v in statement[statement.index(key) + 1:statement.index(key) + 1 + count]]
            cut_x, cut_y = value("CUTSIZE", 2)
            bottom, cut, top = statement[statement.index("LAYERS") + 1:statement.index("LAYERS") + 4]
            space_x, space_y = value("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
            rows, columns = value("ROWCOL", 2) if "ROWCOL" in statement else (1, 1)
            offset = value("OFFSET", 4) if "OFFSET" in statement else [0, 0, 0, 0]
            origin = value("ORIGIN", 2) if "ORIGIN" in statement else [0, 0]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offset[0], offset[1]), (top, top_x, top_y, offset[2], offset[3])):
                rects.append((layer, [origin[0] + shift_x - half_x - enclosure_x, origin[1] + shift_y - half_y - enclosure_y,
                                      origin[0] + shift_x + half_x + enclosure_x, origin[1] + shift_y + half_y + enclosure_y]))
        else:
            for at, token in enumerate(statement):
                if token == "RECT":
                    numbers = [int(v) for v in statement[at + 2:at + 9] if v not in "()"]
                    rects.append((statement[at + 1], numbers[:4]))
        self.vias[name] = rects

    def _nondefaultrules(self, statement):
        widths = {}
        for at, token in enumerate(statement):
            if token == "LAYER" and "WIDTH" in statement[at:at + 4]:
                widths[statement[at + 1]] = int(statement[statement.index("WIDTH", at) + 1])
        self.rules[statement[1]] = widths

    def _pins(self, statement):
        name = statement[1]
        shapes = []
        placed = None
        layer = None
        for at, token in enumerate(statement):
            if token == "LAYER":
                layer = statement[at + 1]
                numbers = [int(v) for v in statement[at + 2:at + 12] if v.lstrip("-").isdigit()][:4]
                shapes.append((layer, numbers))
            if token in ("PLACED", "FIXED", "COVER"):
                placed = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
        net = statement[statement.index("NET") + 1] if "NET" in statement else name
        self.pins[name] = {"net": net, "shapes": shapes, "placed": placed}

    def _nets(self, statement):
        name = statement[1]
        connections = []
        at = 2
        while at < len(statement) and statement[at] == "(":
            connections.append((statement[at + 1], statement[at + 2]))
            at += 4
        rule = statement[statement.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in statement else None
        self.nets[name] = {"connections": connections, "rule": rule, "routing": list(routing(statement, special=False))}

    def _specialnets(self, statement):
        self.special_shapes.extend(routing(statement, special=True))

    def wire_boxes(self, element, rule=None):
        """Boxes in DEF units of one routing element, with the layer of each."""
        kind = element[0]
        if kind == "wire":
            _, layer, start, end, width, extensions = element
            if width is None:
                width = self.rules.get(rule, {}).get(layer) or self.tech.layers[layer]["width"] * self.units
            half = width / 2
            start_extension = half if extensions[0] is None else extensions[0]
            end_extension = half if extensions[1] is None else extensions[1]
            (x1, y1), (x2, y2) = start, end
            if y1 == y2:
                low, high = (x1, x2) if x1 <= x2 else (x2, x1)
                low_extension, high_extension = (start_extension, end_extension) if x1 <= x2 else (end_extension, start_extension)
                return [(layer, [low - low_extension, y1 - half, high + high_extension, y1 + half])]
            low, high = (y1, y2) if y1 <= y2 else (y2, y1)
            low_extension, high_extension = (start_extension, end_extension) if y1 <= y2 else (end_extension, start_extension)
            return [(layer, [x1 - half, low - low_extension, x1 + half, high + high_extension])]
        if kind == "rect":
            _, layer, (x, y), box = element
            return [(layer, [x + box[0], y + box[1], x + box[2], y + box[3]])]
        _, name, (x, y) = element
        rects = self.vias.get(name)
        if rects is None:
            rects = self.tech.vias.get(name)
        if rects is None:
            raise KeyError(f"via {name} is defined nowhere")
        return [(layer, [x + box[0], y + box[1], x + box[2], y + box[3]]) for layer, box in rects]


def routing(statement, special):
    """Routing elements of a net statement: wires, patches and vias."""
    layer = None
    width = None
    previous = None
    points = []
    at = 0
    routed = False
    while at < len(statement):
        token = statement[at]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD") and statement[at - 1] == "+":
            routed = True
            at += 2 if token == "SHIELD" else 1
            layer = statement[at]
            at += 1
            if special:
                width = int(statement[at])
                at += 1
            points = []
            continue
        if token == "NEW" and routed:
            layer = statement[at + 1]
            at += 2
            if special:
                width = int(statement[at])
                at += 1
            points = []
            continue
        if token == "+" and routed and statement[at + 1] in ("SHAPE", "STYLE", "MASK"):
            at += 3
            continue
        if token == "+" and routed and statement[at + 1] not in ("SHAPE", "STYLE", "MASK"):
            routed = statement[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
            at += 1
            continue
        if not routed:
            at += 1
            continue
        if token in ("MASK", "TAPER", "STYLE"):
            at += 2 if token != "TAPER" else 1
            continue
        if token == "TAPERRULE":
            at += 2
            continue
        if token == "VIRTUAL":
            x, y = statement[at + 2], statement[at + 3]
            previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            points = [previous]
            at += 5
            continue
        if token == "(":
            close = statement.index(")", at)
            values = statement[at + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else (0 if special else None)
            point = (x, y)
            if points:
                yield ("wire", layer, points[-1][0], point, width, (points[-1][1], extension))
            points.append((point, extension))
            previous = point
            at = close + 1
            continue
        if token == "RECT":
            close = statement.index(")", at)
            numbers = [int(v) for v in statement[at + 2:close]]
            yield ("rect", layer, previous, numbers)
            at = close + 1
            continue
        if token == ";":
            break
        if token == "DO":
            columns, rows = int(statement[at + 1]), int(statement[at + 3])
            step_x, step_y = int(statement[at + 5]), int(statement[at + 6])
            for column in range(columns):
                for row in range(rows):
                    if column or row:
                        yield ("via", via, (previous[0] + column * step_x, previous[1] + row * step_y))
            at += 7
            continue
        if previous is not None:
            via = token
            yield ("via", token, previous)
            if at + 1 < len(statement) and statement[at + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                at += 1
        at += 1


def clock_networks(design, ports):
    """Nets of the clock networks from the given ports, and the nets among them that reach a sink."""
    tech = design.tech
    by_pin = defaultdict(list)
    for name, net in design.nets.items():
        for instance, pin in net["connections"]:
            by_pin[instance].append((pin, name))
    nets = set()
    leaves = set()
    pending = [design.pins[port]["net"] for port in ports if port in design.pins]
    if len(pending) != len(ports):
        raise SystemExit(f"rule_figures: clock ports {ports} not all found in the DEF")
    while pending:
        name = pending.pop()
        if name in nets or name not in design.nets:
            continue
        nets.add(name)
        for instance, pin in design.nets[name]["connections"]:
            if instance == "PIN":
                continue
            master_name = design.components[instance][0]
            master = tech.masters[master_name]
            direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                continue
            outputs = [p for p, data in master["pins"].items() if data["direction"] == "OUTPUT"]
            if master["class"].startswith("BLOCK"):
                leaves.add(name)
            elif "GCLK" in outputs or TREE_CELL.match(master_name):
                for other_pin, other_net in by_pin[instance]:
                    if other_pin in outputs:
                        pending.append(other_net)
            else:
                leaves.add(name)
    return nets, leaves


def pin_boxes(design, net):
    """Boxes in DEF units of the cell pins that a net joins."""
    boxes = []
    for instance, pin in net["connections"]:
        if instance == "PIN":
            continue
        master_name, placed = design.components[instance]
        master = design.tech.masters[master_name]
        width = round(master["width"] * design.units)
        height = round(master["height"] * design.units)
        for box in master["pins"][pin]["boxes"]:
            boxes.append(transform(box, placed[2], placed[:2], width, height))
    return boxes


def trunk_figure(design, ports, access, report):
    """Trunk wire outside M5 to M7, apart from the via stacks and their short jogs within reach of a cell pin."""
    nets, leaves = clock_networks(design, ports)
    trunks = sorted(nets - leaves)
    reach = access * design.units
    outside = 0.0
    access_length = 0.0
    faults = 0
    for name in trunks:
        net = design.nets[name]
        pins = pin_boxes(design, net)
        for element in net["routing"]:
            if element[0] == "via" or element[1] in TRUNK_LAYERS:
                continue
            layer, box = design.wire_boxes(element, net["rule"])[0]
            near_pin = any(box[0] >= pin[0] - reach and box[1] >= pin[1] - reach and
                           box[2] <= pin[2] + reach and box[3] <= pin[3] + reach for pin in pins)
            length = 0.0
            if element[0] == "wire":
                (x1, y1), (x2, y2) = element[2], element[3]
                length = (abs(x2 - x1) + abs(y2 - y1)) / design.units
            if near_pin:
                access_length += length
                continue
            outside += length
            faults += 1
            report.append(f"trunk {name}: {element[0]} on {layer} at {[round(v) for v in box]}, {length:.3f} um")
    unrouted = [name for name in trunks if not design.nets[name]["routing"] and len(design.nets[name]["connections"]) > 1]
    for name in unrouted:
        report.append(f"trunk {name}: not routed")
    print(f"rule_figures: clock networks {len(nets)} nets, {len(trunks)} trunk and {len(leaves)} leaf;"
          f" {access_length:.3f} um of pin access below M5 on trunk nets")
    return faults + len(unrouted), outside


def padding_figure(design, minimum_pins, sites, report):
    tech = design.tech
    site_width = None
    for row in design.rows:
        if "STEP" in row:
            site_width = int(row[row.index("STEP") + 1])
            break
    if site_width is None:
        raise SystemExit("rule_figures: the DEF has no rows")
    by_row = defaultdict(list)
    padded = set()
    for name, (master_name, placed) in design.components.items():
        master = tech.masters.get(master_name)
        if master is None:
            raise SystemExit(f"rule_figures: master {master_name} is in no LEF")
        if placed is None or not master["class"].startswith("CORE") or "SPACER" in master["class"]:
            continue
        width = round(master["width"] * design.units)
        by_row[placed[1]].append((placed[0], placed[0] + width, name))
        signal_pins = sum(1 for data in master["pins"].values() if data["use"] not in ("POWER", "GROUND"))
        if signal_pins >= minimum_pins:
            padded.add(name)
    faults = 0
    for y, cells in by_row.items():
        cells.sort()
        for (left_start, left_end, left), (right_start, right_end, right) in zip(cells, cells[1:]):
            gap = right_start - left_end
            if (left in padded or right in padded) and gap < sites * site_width:
                faults += 1
                report.append(f"padding: {left} and {right} at y {y} are {gap / design.units:.3f} um apart")
    print(f"rule_figures: {len(padded)} cells with {minimum_pins} or more signal pins")
    return faults


def reserved_tracks(design, layer, period):
    """Centre lines of the reserved tracks of a layer: the phase of its grid that the DEF leaves out."""
    direction = design.tech.layers[layer]["direction"]
    axis = "Y" if direction == "HORIZONTAL" else "X"
    patterns = sorted((start, count, step) for kind, start, count, step in design.tracks[layer] if kind == axis)
    if len(patterns) != period - 1 or len({step for _, _, step in patterns}) != 1:
        raise SystemExit(f"rule_figures: {layer} tracks {patterns} are not a grid with one phase in {period} left out")
    step = patterns[0][2]
    pitch = step // period
    starts = [start for start, _, _ in patterns]
    phases = {(start - starts[0]) // pitch % period for start in starts}
    missing = [phase for phase in range(period) if phase not in phases]
    if len(missing) != 1 or any((start - starts[0]) % pitch for start in starts):
        raise SystemExit(f"rule_figures: {layer} tracks {patterns} do not leave one phase in {period} out")
    first = starts[0] + missing[0] * pitch
    first -= (first // step) * step
    last = max(start + (count - 1) * step for start, count, _ in patterns) + pitch
    return axis, first, step, last


def reserved_figure(design, period, report):
    tech = design.tech
    shapes = []
    for net_name, net in design.nets.items():
        for element in net["routing"]:
            for layer, box in design.wire_boxes(element, net["rule"]):
                if layer in RESERVED_LAYERS:
                    shapes.append((net_name, layer, box))
    for element in design.special_shapes:
        for layer, box in design.wire_boxes(element):
            if layer in RESERVED_LAYERS:
                shapes.append(("special net", layer, box))
    for name, pin in design.pins.items():
        if pin["placed"] is None:
            continue
        x, y, orientation = pin["placed"]
        for layer, box in pin["shapes"]:
            if layer in RESERVED_LAYERS:
                shapes.append((f"pin {name}", layer, transform(box, orientation, (x, y), 0, 0)))
    for name, (master_name, placed) in design.components.items():
        master = tech.masters[master_name]
        if placed is None or not master["shapes"]:
            continue
        width = round(master["width"] * design.units)
        height = round(master["height"] * design.units)
        for layer, box in master["shapes"]:
            shapes.append((f"instance {name}", layer, transform(box, placed[2], placed[:2], width, height)))
    # A track is taken where a shape comes nearer its centre line than half a wire and the spacing, so
    # that a wire on it would break the layer's spacing.
    grids = {layer: reserved_tracks(design, layer, period) for layer in RESERVED_LAYERS}
    faults = 0
    for owner, layer, box in shapes:
        axis, first, step, _ = grids[layer]
        half = (tech.layers[layer]["width"] / 2 + tech.layers[layer]["spacing"]) * design.units
        low, high = (box[1], box[3]) if axis == "Y" else (box[0], box[2])
        track = first + max(0, -(-(low - half - first) // step)) * step
        if track - half < high and track + half > low:
            faults += 1
            report.append(f"reserved track: {owner} on {layer} at {box}, track {track}")
    print(f"rule_figures: {len(shapes)} shapes on {', '.join(RESERVED_LAYERS)} checked")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--padding-pins", type=int, default=5)
    parser.add_argument("--padding-sites", type=int, default=1)
    parser.add_argument("--period", type=int, default=4)
    # Cell pins are on M1, so a trunk reaches each of its pins through a via stack, and where an M5 strap or
    # another net holds the track above the pin, through a short escape on M2 to M4 as well.
    parser.add_argument("--pin-access", type=float, default=1.5,
                        help="reach in um around a cell pin of the via stack and escape that join a trunk to it")
    parser.add_argument("--list", type=int, default=20, help="faults listed for each figure")
    arguments = parser.parse_args()

    tech = Tech()
    for lef in arguments.lef:
        tech.read_lef(lef)
    design = Design(tech)
    design.read(arguments.def_file)
    if not design.nets or not design.components:
        raise SystemExit("rule_figures: the DEF has no nets or no components")

    failed = False
    for title, figure in (("trunk wire outside M5..M7", lambda report: trunk_figure(design, arguments.clocks, arguments.pin_access, report)),
                          ("padding violations", lambda report: padding_figure(design, arguments.padding_pins,
                                                                               arguments.padding_sites, report)),
                          ("shapes on reserved M6/M7 tracks", lambda report: reserved_figure(design, arguments.period, report))):
        report = []
        result = figure(report)
        count, extra = (result if isinstance(result, tuple) else (result, None))
        for line in report[:arguments.list]:
            print("  " + line)
        suffix = f" ({extra:.3f} um)" if extra is not None else ""
        print(f"FIGURE {title}: {count}{suffix}")
        failed |= count != 0
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
