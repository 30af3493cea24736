"""Cones of a functional change cut at the release's own nets, for a metal-only change on spare cells.

Both netlists are simulated on the same random patterns, with every register's stored value, every input
port and every memory output as a free variable, so that two nets of equal signature compute the same
function of the state. A register of the patched netlist whose next state differs from the release's, or
that the release lacks, has changed. Its cone is traced back through the patched netlist and stops at the
first net whose function, or its complement, a net of the release already has: those nets are the taps.
The gates left between the taps and the register are the cone that the spare cells must make; the report
gives their number for each register. Equivalence of the finished layout proves the taps.

Named wires of the patched netlist can be given as cut points: a cone stops at such a wire as at a new
register, and the wire gets a cone and a tree of its own, so that a function too large for one tree is
built from several. Memory input pins can be compared as well; one that changes gets a tree into the pin,
and the release's cells that drove it are left without a load.
"""

import argparse
import fnmatch
import gzip
import hashlib
import pickle
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cone import NetlistError, is_clock_gate, is_macro, is_register, read_directions, read_netlist  # noqa: E402

WORDS = 64
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK")


def read_functions(libraries):
    """Output pin functions of the combinational cells, as Python expressions over their input pins."""
    functions = {}
    for path in libraries:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', block):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                if not re.fullmatch(r"[\w\s()~&|^]+", expression):
                    raise NetlistError(f"{path}: function of {name}/{pin} can't be read: {function}")
                functions[(name, pin)] = compile(expression, f"{name}/{pin}", "eval")
    if not functions:
        raise NetlistError("no cell function was read from the libraries")
    return functions


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


class Simulation:
    """Signatures of every net of a netlist on shared random patterns."""

    def __init__(self, path, functions, directions, variables, seed_names):
        self.instances, self.ports = read_netlist(path)
        self.instances = {plain(name): cell for name, cell in self.instances.items()}
        self.functions = functions
        self.directions = directions
        self.variables = variables
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if is_register(master):
                self.registers[name] = (master, pins)
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.values = {"1'b0": self.constant(0), "1'b1": self.constant(1)}
        for port, direction in self.ports.items():
            if direction == "input":
                self.values[port] = self.variable(f"port:{port}")
        seed_names.update(self.registers)

    def constant(self, bit):
        return numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF) if bit else numpy.uint64(0), dtype=numpy.uint64)

    def variable(self, name):
        if name not in self.variables:
            seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
            self.variables[name] = numpy.frombuffer(numpy.random.default_rng(seed).bytes(WORDS * 8),
                                                    dtype=numpy.uint64).copy()
        return self.variables[name]

    def direction(self, master, pin):
        base = pin.split("[")[0]
        if (master, pin) in self.directions:
            return self.directions[(master, pin)]
        if (master, base) in self.directions:
            return self.directions[(master, base)]
        if base in OUTPUT_PINS:
            return "OUTPUT"
        return "INPUT"

    def state(self, register):
        return self.variable(f"state:{register}")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                raise NetlistError(f"net {current} has no driver")
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            if is_register(master):
                stored = self.state(name)
                self.values[current] = ~stored if pin == "QN" else stored
                stack.pop()
                continue
            if is_macro(master) or is_clock_gate(master):
                self.values[current] = self.variable(f"pin:{name}/{pin}")
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.values[current] = self.constant(0)
                stack.pop()
                continue
            if master.startswith("TIEHI"):
                self.values[current] = self.constant(1)
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if self.direction(master, p) == "INPUT"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if (master, pin) not in self.functions:
                raise NetlistError(f"no function for {master}/{pin}")
            self.values[current] = eval(self.functions[(master, pin)], {}, {p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def next_state(self, register):
        master, pins = self.registers[register]
        return self.value(pins["D"])

    def fanin(self, net):
        """Driver cell of a net and its input nets, or None for a register, port, memory or tie."""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        if is_register(master) or is_macro(master) or is_clock_gate(master) or master.startswith("TIE"):
            return None
        return name, master, [n for p, n in pins.items() if self.direction(master, p) == "INPUT"]


GATES = {
    "INV": (1, lambda a: ~a),
    "NAND2": (2, lambda a, b: ~(a & b)),
    "NOR2": (2, lambda a, b: ~(a | b)),
    "XOR2": (2, lambda a, b: a ^ b),
    "AOI21": (3, lambda a1, a2, b: ~((a1 & a2) | b)),
    "OAI21": (3, lambda a1, a2, b: ~((a1 | a2) & b)),
}
GATE_PINS = {"INV": ("A",), "NAND2": ("A", "B"), "NOR2": ("A", "B"), "XOR2": ("A", "B"),
             "AOI21": ("A1", "A2", "B"), "OAI21": ("A1", "A2", "B")}
SYMMETRIC = {"NAND2", "NOR2", "XOR2"}


def truth_tables(literals, target):
    """Literal and target values over the distinct literal combinations that the patterns reach."""
    bits = numpy.unpackbits(numpy.stack([value.view(numpy.uint8) for value in literals + [target]]), axis=1)
    columns = {}
    for column in bits.T:
        combination = tuple(column[:-1])
        if columns.setdefault(combination, column[-1]) != column[-1]:
            raise NetlistError("the register's next state is not a function of its taps")
    combinations = sorted(columns)
    def table(index):
        return sum(1 << row for row, combination in enumerate(combinations) if combination[index])
    target_table = sum(1 << row for row, combination in enumerate(combinations) if columns[combination])
    return [table(index) for index in range(len(literals))], target_table, (1 << len(combinations)) - 1


def gate_inputs(kind, pools):
    """Input tuples of a gate from the pools of functions, by the number of gates inside each input."""
    arity = GATES[kind][0]
    if arity == 1:
        yield from ((entry,) for entry in pools)
        return
    if arity == 2:
        for first in range(len(pools)):
            start = first if kind in SYMMETRIC else 0
            for second in range(start, len(pools)):
                yield pools[first], pools[second]
        return
    for first in range(len(pools)):
        for second in range(first, len(pools)):
            for third in range(len(pools)):
                yield pools[first], pools[second], pools[third]


def search(literals, target, mask, limit, extra=0):
    """Smallest trees of spare gates over the literals that give the target, with every solution found."""
    known = {}
    levels = [[]]
    for index, table in enumerate(literals):
        if table not in known:
            known[table] = ("literal", index)
            levels[0].append((table, ("literal", index)))
    if target in known:
        return 0, [known[target]]
    best, found = None, []
    for size in range(1, limit + 1):
        solutions = []
        fresh = []
        for kind, (arity, function) in GATES.items():
            # input sizes that add up to size - 1
            splits = [()]
            for _ in range(arity):
                splits = [split + (part,) for split in splits for part in range(size)]
            for split in splits:
                if sum(split) != size - 1:
                    continue
                if kind in SYMMETRIC or kind in ("AOI21", "OAI21"):
                    head = split[:2]
                    if list(head) != sorted(head):
                        continue
                pools = [levels[part] for part in split]
                for inputs in _product(pools, kind, split):
                    table = function(*(entry[0] for entry in inputs)) & mask
                    tree = (kind,) + tuple(entry[1] for entry in inputs)
                    if table == target:
                        solutions.append(tree)
                    elif size < limit and table not in known:
                        known[table] = tree
                        fresh.append((table, tree))
        if solutions:
            found.extend(solutions)
            if best is None:
                best = size
            if size >= min(limit, best + extra):
                return best, found
        levels.append(fresh)
    return best, found


def _product(pools, kind, split):
    if len(pools) == 1:
        for entry in pools[0]:
            yield (entry,)
        return
    same_head = split[0] == split[1] and (kind in SYMMETRIC or kind in ("AOI21", "OAI21"))
    for i, first in enumerate(pools[0]):
        second_pool = pools[1][i:] if same_head else pools[1]
        for second in second_pool:
            if len(pools) == 2:
                yield first, second
            else:
                for third in pools[2]:
                    yield first, second, third


TERNARY = {
    "INV": lambda a: (a[1], a[0]),
    "NAND2": lambda a, b: (a[1] & b[1], a[0] | b[0]),
    "NOR2": lambda a, b: (a[1] | b[1], a[0] & b[0]),
    "XOR2": lambda a, b: ((a[0] & b[0]) | (a[1] & b[1]), (a[0] & b[1]) | (a[1] & b[0])),
    "AOI21": lambda a1, a2, b: ((a1[1] & a2[1]) | b[1], (a1[0] | a2[0]) & b[0]),
    "OAI21": lambda a1, a2, b: ((a1[1] | a2[1]) & b[1], (a1[0] & a2[0]) | b[0]),
}


def x_safe(tree, tables, mask, unknown):
    """Whether the tree gives a known output, in four-state simulation, wherever its function does not depend
    on one of the unknown literals (registers without a reset start unknown). Each signal is a pair of
    masks over the rows: where it can be 0, where it can be 1."""
    def evaluate(node, values):
        if node[0] == "literal":
            return values[node[1]]
        return TERNARY[node[0]](*(evaluate(child, values) for child in node[1:]))
    for index in unknown:
        known = [(mask & ~table, table) for table in tables]
        low, high = list(known), list(known)
        low[index], high[index] = (mask, 0), (0, mask)
        unset = list(known)
        unset[index] = (mask, mask)
        at_low, at_high = evaluate(tree, low)[1], evaluate(tree, high)[1]
        can_low, can_high = evaluate(tree, unset)
        if mask & ~(at_low ^ at_high) & can_low & can_high:
            return False
    return True


def tree_gates(tree):
    if tree[0] == "literal":
        return []
    return [tree[0]] + [gate for child in tree[1:] for gate in tree_gates(child)]


def tree_text(tree, names):
    if tree[0] == "literal":
        return names[tree[1]]
    return f"{tree[0]}(" + ", ".join(tree_text(child, names) for child in tree[1:]) + ")"



SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
KINDS = {"INVx": "INV", "BUFx": "BUF", "NAND2x": "NAND2", "NOR2x": "NOR2", "AOI21x": "AOI21", "OAI21x": "OAI21",
         "XOR2x": "XOR2", "HB1x": "HOLD", "SDFHx": "FLOP", "TIELOx": "TIELO", "TIEHIx": "TIEHI"}


def kind_of(master):
    for prefix, kind in KINDS.items():
        if master.startswith(prefix):
            return kind
    return None


def read_places(path, orients=None):
    """Origin of every placed component of a DEF, in microns."""
    places = {}
    orients = {} if orients is None else orients
    units = None
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                places[plain(match.group(1))] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
                orients[plain(match.group(1))] = match.group(5)
    if not places or units is None:
        raise NetlistError(f"{path}: no placed component")
    return places


class Spares:
    """The spare groups of the release: free cells by kind, each group's tie net and place."""

    def __init__(self, release, places):
        self.groups = {}
        for name, (master, pins) in release.instances.items():
            match = SPARE.match(name)
            if not match:
                continue
            group = int(match.group(1))
            entry = self.groups.setdefault(group, {"cells": {}, "low": None, "place": None})
            kind = kind_of(master)
            if kind is None:
                raise NetlistError(f"spare {name} is a {master}, of no known kind")
            entry["cells"].setdefault(kind, []).append(name)
            if kind == "TIELO":
                entry["low"] = pins.get("L")
            _, x, y = places[name]
            if entry["place"] is None or x < entry["place"][0]:
                entry["place"] = (x, y)
        if not self.groups:
            raise NetlistError("the release has no spare cells")
        for group, entry in self.groups.items():
            if entry["low"] is None:
                raise NetlistError(f"spare group {group} has no tie")
            for kind in entry["cells"]:
                entry["cells"][kind].sort(key=lambda name: int(SPARE.match(name).group(2)))

    def free(self, group, kind):
        return self.groups[group]["cells"].get(kind, [])

    def take(self, group, kind):
        return self.groups[group]["cells"][kind].pop(0)


def read_pin_offsets(lef_files, masters):
    """Centre of each pin of the given masters, from its origin in the north orientation, and each size."""
    offsets, sizes = {}, {}
    for path in lef_files:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1] if words[1] in masters else None
                pin = None
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:1] == ["RECT"] and (master, pin) not in offsets:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                offsets[(master, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return offsets, sizes


def pin_place(instance, master, pin, places, offsets, sizes, orients):
    if (master, pin) not in offsets:
        raise NetlistError(f"no place for {instance}/{pin} in the LEF files")
    orient = orients.get(instance, "N")
    if orient not in ("N", "FN", "S", "FS"):
        raise NetlistError(f"{instance} is placed {orient}, which the plan can't read")
    x, y = offsets[(master, pin)]
    width, height = sizes[master]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    _, origin_x, origin_y = places[instance]
    return origin_x + x, origin_y + y


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def assign(plans, release, places, spares, port_nets, first_place, kinds=None, ends=None, near_loads=False,
           load_cost=0.0):
    # nets into the cells that drive output ports: a tap there would slow a port's clock-to-output arc
    port_feeds = set()
    for port, direction in release.ports.items():
        if direction == "output" and port in release.driver:
            cell = release.driver[port][0]
            master, pins = release.instances[cell]
            port_feeds.update(net for pin, net in pins.items() if release.direction(master, pin) == "INPUT")
    avoided = port_nets | port_feeds

    # loads of each release net: a tap on a net of many loads reroutes all of its wire
    fanout = {}
    if load_cost:
        for name, (master, pins) in release.instances.items():
            for pin, net in pins.items():
                if release.direction(master, pin) == "INPUT":
                    fanout[net] = fanout.get(net, 0) + 1

    """Spare cells and tap nets for each register's tree, group by group from the output back."""
    assignments = []
    placed_group = {}
    consumers = {}
    kinds = kinds or {}
    ends = ends or {}
    for register, trees, names, taps, own in plans:
        kind = kinds.get(register, "changed" if register in release.registers else "new")
        anchor_points = []
        if register in release.registers:
            anchor_points.append(places[register][1:])
        if register in ends:
            anchor_points.append(ends[register])
        for consumer in consumers.get(register, []):
            anchor_points.append(spares.groups[consumer]["place"])
        # with near_loads, a new register's flip-flop stands by the cells that read it, wherever its taps lie
        load_points = list(anchor_points)
        for net, matches in taps.items():
            drivers = [places[release.driver[name][0]][1:] for name, _ in matches
                       if name in release.driver and release.driver[name][0] in places]
            if drivers:
                anchor_points.append(min(drivers, key=lambda point: distance(point, first_place)))
        anchor = (sum(p[0] for p in anchor_points) / len(anchor_points),
                  sum(p[1] for p in anchor_points) / len(anchor_points))
        flop_anchor = anchor
        if near_loads and load_points:
            flop_anchor = (sum(p[0] for p in load_points) / len(load_points),
                           sum(p[1] for p in load_points) / len(load_points))
        new = kind == "new"
        by_distance = sorted(spares.groups, key=lambda g: distance(spares.groups[g]["place"], anchor))
        flop_group = None
        if new:
            flop_order = sorted(spares.groups, key=lambda g: distance(spares.groups[g]["place"], flop_anchor))
            flop_group = next((g for g in flop_order if spares.free(g, "FLOP")), None)
            if flop_group is None:
                raise NetlistError(f"{register}: no spare flip-flop is left")
            root_point = spares.groups[flop_group]["place"]
        elif register in ends:
            root_point = ends[register]
        elif register in places:
            root_point = places[register][1:]
        else:
            root_point = anchor

        def literal_point(literal, point):
            net = literal.lstrip("~")
            if net in taps:
                drivers = [places[release.driver[name][0]][1:] for name, _ in taps[net]
                           if name in release.driver and release.driver[name][0] in places and name not in avoided]
                if drivers:
                    return min(drivers, key=lambda p: distance(p, point))
            return point

        def literal_cost(literal, point):
            """Distance to the tap's nearest driver, and the price of its net's loads."""
            if not load_cost:
                return distance(literal_point(literal, point), point), 0.0
            net, polarity = literal.lstrip("~"), "-" if literal.startswith("~") else "+"
            costs = [(distance(places[release.driver[name][0]][1:], point), load_cost * fanout.get(name, 0))
                     for name, sign in taps.get(net, []) if sign == polarity and name in release.driver
                     and release.driver[name][0] in places and name not in avoided]
            return min(costs, key=sum) if costs else (0.0, 0.0)

        # each gate in the group nearest the cell it drives that still has a cell of its kind; the tree of
        # least estimated wire, with ten microns for each gate
        def usable(node):
            if node[0] == "literal":
                literal = names[node[1]]
                net, polarity = literal.lstrip("~"), "-" if literal.startswith("~") else "+"
                return net not in taps or any(sign == polarity and name not in avoided and name in release.driver
                                              for name, sign in taps[net])
            return all(usable(child) for child in node[1:])

        def allocation(tree):
            if not usable(tree):
                return None
            if tree[0] == "literal":
                length, price = literal_cost(names[tree[1]], root_point)
                return length + price, [], price
            taken = {}
            groups = []
            cost = [10.0 * len(tree_gates(tree))]
            prices = [0.0]

            def visit(node, parent_point):
                kind = node[0]
                for group in sorted(spares.groups, key=lambda g: distance(spares.groups[g]["place"], parent_point)):
                    if len(spares.free(group, kind)) > taken.get((group, kind), 0):
                        break
                else:
                    return False
                taken[(group, kind)] = taken.get((group, kind), 0) + 1
                groups.append(group)
                point = spares.groups[group]["place"]
                cost[0] += distance(point, parent_point)
                for child in node[1:]:
                    if child[0] == "literal":
                        length, price = literal_cost(names[child[1]], point)
                        cost[0] += length + price
                        prices[0] += price
                    elif not visit(child, point):
                        return False
                return True
            if not visit(tree, root_point):
                return None
            return cost[0], groups, prices[0]
        choice = None
        for tree in trees:
            result = allocation(tree)
            if result is not None and (choice is None or result[0] < choice[0]):
                choice = (result[0], tree, result[1], result[2])
        if choice is None:
            raise NetlistError(f"{register}: the spare groups hold the cells of none of its trees")
        wire, tree, gate_groups, price = choice
        wire -= price
        if new:
            group = flop_group
        elif gate_groups:
            group = gate_groups[0]
        else:
            group = by_distance[0]
        place = spares.groups[group]["place"]
        flop = spares.take(group, "FLOP") if new else None
        cells = [spares.take(g, kind) for g, kind in zip(gate_groups, tree_gates(tree))]
        placed_group[register] = group
        for net, source in own:
            consumers.setdefault(source, []).append(gate_groups[0] if gate_groups else group)

        # literal names to release nets: the candidate whose driver is nearest the group, never a port's net
        def release_net(literal, taps=taps, own=dict(own), place=place, register=register):
            if literal.startswith("~"):
                net, polarity = literal[1:], "-"
            else:
                net, polarity = literal, "+"
            if net in taps:
                candidates = [name for name, sign in taps[net] if sign == polarity and name not in avoided
                              and name in release.driver]
                if not candidates:
                    raise NetlistError(f"{register}: tap {literal} has no net in the release but a port's or one "
                                       f"into a port's driver")
                return min(candidates, key=lambda name: (distance(places.get(release.driver[name][0], ("", 0, 0))[1:],
                                                                  place) + load_cost * fanout.get(name, 0), name))
            if net in own:
                return ("register", own[net])
            raise NetlistError(f"{register}: literal {literal} is neither a tap nor a new register")
        assignments.append({"register": register, "kind": kind, "group": group, "tree": tree, "names": names, "flop": flop,
                            "resolve": release_net, "anchor": flop_anchor if new else anchor,
                            "anchor_of": "its loads" if new and flop_anchor != anchor else "its taps and loads", "place": place, "cells": cells,
                            "gate_groups": gate_groups, "wire": wire})
    return assignments



def ordered(plans):
    """Registers from the outputs back: each after every register whose tree reads it."""
    readers = {register: set() for register, *_ in plans}
    for register, _, _, _, own in plans:
        for _, source in own:
            if source != register:
                readers[source].add(register)
    done, order = set(), []
    while len(order) < len(plans):
        ready = [plan for plan in plans if plan[0] not in done and readers[plan[0]] <= done]
        if not ready:
            raise NetlistError("the new registers read each other in a loop of trees")
        for plan in sorted(ready, key=lambda plan: plan[0]):
            done.add(plan[0])
            order.append(plan)
    return order


def net_name(prefix, name):
    return prefix + "_" + re.sub(r"\W+", "_", name).strip("_")


def buffer_chain(release, instance, pin):
    """The buffers and hold cells in a row in front of a pin, each net with that one load, from the pin back."""
    loads = {}
    for name, (master, pins) in release.instances.items():
        for other, net in pins.items():
            if release.direction(master, other) == "INPUT":
                loads.setdefault(net, []).append((name, other))
    chain = []
    net = release.instances[instance][1][pin]
    while net in release.driver and len(loads.get(net, [])) == 1:
        driver = release.driver[net][0]
        master, pins = release.instances[driver]
        if not master.startswith(("BUF", "HB")) or driver.startswith("spare_"):
            break
        chain.append(driver)
        net = pins["A"]
    return chain


def edits(assignments, release, spares, places, prefix, targets=None):
    """Tcl calls that make each tree on its spare cells, and the lines of the plan."""
    calls, lines = [], []
    flop_of = {entry["register"]: entry["flop"] for entry in assignments}
    wire_of = {entry["register"]: net_name(prefix, entry["register"]) for entry in assignments
               if entry["kind"] == "cut"}
    touched = set()
    counter = [0]
    opened = set()

    def source_net(source):
        if source in wire_of:
            return wire_of[source], f"{wire_of[source]} (the wire {source})"
        flop = flop_of[source]
        net = release.instances[flop][1].get("QN")
        if net is None:
            net = f"{prefix}_{flop}_qn"
            calls.append(f"eco_connect {flop} QN {net}")
        return net, f"{net} (QN of {flop})"

    def literal_net(entry, literal):
        resolved = entry["resolve"](literal)
        if isinstance(resolved, tuple):
            return source_net(resolved[1])
        return resolved, resolved

    def sweep(net, kept_load):
        """The cells that fed a net that lost its last load: inputs to the nearest tie, output open, and so on
        back while a net is left without a load."""
        moved = {tuple(call.split()[1:3]) for call in calls if call.startswith("eco_connect")}
        loads = [(name, pin) for name, (m, p) in release.instances.items() for pin, n in p.items()
                 if n == net and release.direction(m, pin) == "INPUT" and (name, pin) != kept_load
                 and name not in opened and (name, pin) not in moved]
        if loads or net not in release.driver:
            return
        gate, out_pin = release.driver[net]
        gate_master, gate_pins = release.instances[gate]
        if is_register(gate_master) or is_macro(gate_master) or gate.startswith("spare_"):
            return
        tie_group = min(spares.groups, key=lambda g: distance(spares.groups[g]["place"], places[gate][1:]))
        tie = spares.groups[tie_group]["low"]
        inputs = []
        for pin, input_net in sorted(gate_pins.items()):
            if release.direction(gate_master, pin) == "INPUT":
                calls.append(f"eco_connect {gate} {pin} {tie}")
                touched.update([input_net, tie])
                inputs.append(input_net)
        calls.append(f"eco_open {gate} {out_pin}")
        opened.add(gate)
        lines.append(f"    {gate} {gate_master} is left without a load: inputs to {tie} of group {tie_group}, "
                     f"output open")
        for input_net in inputs:
            sweep(input_net, None)

    for entry in assignments:
        group = entry["group"]
        register = entry["register"]
        lines.append(f"{register}: group {group} at ({entry['place'][0]:.1f}, {entry['place'][1]:.1f}) um, "
                     f"{distance(entry['place'], entry['anchor']):.1f} um from {entry['anchor_of']}; "
                     f"{len(entry['cells'])} gates, about {entry['wire']:.0f} um of wire")

        cells = list(zip(entry["cells"], entry["gate_groups"]))

        def build(tree, output):
            kind = tree[0]
            cell, cell_group = cells.pop(0)
            inputs = []
            for pin, child in zip(GATE_PINS[kind], tree[1:]):
                if child[0] == "literal":
                    net, net_text = literal_net(entry, entry["names"][child[1]])
                else:
                    counter[0] += 1
                    net = f"{prefix}_n{counter[0]}"
                    build(child, net)
                    net_text = net
                calls.append(f"eco_connect {cell} {pin} {net}")
                touched.add(net)
                inputs.append(f"{pin}={net_text}")
            calls.append(f"eco_connect {cell} {'Y'} {output}")
            touched.add(output)
            lines.append(f"    {cell} {kind} (group {cell_group}): " + " ".join(inputs) + f" -> {output}")
            touched.add(spares.groups[cell_group]["low"])

        def make(output):
            """The tree's output on the given net, or the net of its one literal for a tree without gates."""
            if entry["tree"][0] == "literal":
                net, net_text = literal_net(entry, entry["names"][entry["tree"][1]])
                lines.append(f"    no gate: {net_text}")
                return net
            build(entry["tree"], output)
            return output

        flop = entry["flop"]
        if flop is not None:
            d_net = make(f"{prefix}_{flop}_d")
            calls.append(f"eco_connect {flop} D {d_net}")
            touched.update([d_net, spares.groups[group]["low"]])
            lines.append(f"    {flop} flip-flop for {register}: D={d_net}, QN={release.instances[flop][1].get('QN')}")
        elif entry["kind"] == "cut":
            if entry["tree"][0] == "literal":
                raise NetlistError(f"{register}: the wire equals another and needs no tree; cut elsewhere")
            make(wire_of[register])
            lines.append(f"    the wire {register} is {wire_of[register]}")
        elif entry["kind"] == "pin":
            instance, pin = register.rsplit("/", 1)
            chain = (targets or {}).get(register, [])
            if chain:
                instance, pin = chain[-1], "A"
            old = release.instances[instance][1][pin]
            counter[0] += 1
            out = make(net_name(prefix, register))
            calls.append(f"eco_connect {instance} {pin} {out}")
            touched.update([old, out])
            if chain:
                lines.append(f"    {register} keeps its cell and its buffers {' '.join(reversed(chain))}: "
                             f"{instance}/{pin}={out}, was {old}")
            else:
                lines.append(f"    {register} keeps its cell: {pin}={out}, was {old}")
            sweep(old, (instance, pin))
        else:
            master, pins = release.registers[register]
            old = pins["D"]
            d_net = f"{prefix}_d_{counter[0] + 1}"
            counter[0] += 1
            d_net = make(d_net)
            calls.append(f"eco_connect {register} D {d_net}")
            touched.update([old, d_net])
            lines.append(f"    {register} keeps its cell: D={d_net}, was {old}")
            sweep(old, (register, "D"))
    return calls, lines, touched


def key(signature):
    return signature.tobytes()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="netlist of the routed release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of cells and memories")
    parser.add_argument("--report", required=True, help="report of the changed registers and their cones")
    parser.add_argument("--taps", required=True, help="tab-separated taps of each changed register")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release, for places")
    parser.add_argument("--edits", required=True, help="Tcl calls of the change, for the layout stage")
    parser.add_argument("--registers", required=True,
                        help="spare flip-flop and the new register it holds, a line each; each dropped register "
                             "with a name of its own")
    parser.add_argument("--prefix", default="eco_2_1", help="prefix of new net names")
    parser.add_argument("--cache", help="file that keeps the searches' results between runs")
    parser.add_argument("--extra", type=int, default=1, help="larger trees searched beyond the smallest")
    parser.add_argument("--depth", type=int, default=3, help="largest number of spare gates for one register")
    parser.add_argument("--cut", nargs="+", default=[], metavar="PATTERN",
                        help="named wires of the patched netlist at which cones are cut, as patterns")
    parser.add_argument("--dropped", nargs="+", default=[], metavar="REGISTER",
                        help="registers of the release that the patched netlist no longer has, left in place")
    parser.add_argument("--near-loads", action="store_true",
                        help="take each new register's flip-flop from the group nearest the cells that read it")
    parser.add_argument("--tap-load-cost", type=float, default=0.0, metavar="UM",
                        help="microns added to a tap's distance for each load its net has, since the whole net is "
                             "routed again")
    parser.add_argument("--x-safe", action="store_true",
                        help="keep only trees that pass no unknown start value of a new register where it can't "
                             "matter, as four-state simulation of the netlist would show")
    parser.add_argument("--keep-pin-buffers", action="store_true",
                        help="feed a changed memory pin through the buffers and hold cells that drive it alone")
    parser.add_argument("--memory-inputs", action="store_true",
                        help="compare the memories' input pins too, and plan a tree into each that changes")
    arguments = parser.parse_args()

    try:
        functions = read_functions(arguments.lib)
        directions = read_directions(arguments.lef)
        variables = {}
        names = set()
        release = Simulation(arguments.release, functions, directions, variables, names)
        patched = Simulation(arguments.patched, functions, directions, variables, names)

        # the release's nets by signature, each with its polarity
        by_signature = {}
        for net in sorted(release.driver):
            signature = release.value(net)
            by_signature.setdefault(key(signature), []).append((net, "+"))
            by_signature.setdefault(key(~signature), []).append((net, "-"))

        changed = []
        same = 0
        for register in sorted(patched.registers):
            if register not in release.registers:
                changed.append((register, "new"))
            elif key(patched.next_state(register)) != key(release.next_state(register)):
                changed.append((register, "changed"))
            else:
                same += 1
        lost = sorted(set(release.registers) - set(patched.registers))
        lost = [name for name in lost if not name.startswith("spare_") and name not in arguments.dropped]
        if lost:
            raise NetlistError(f"registers of the release missing from the patched netlist: {lost[:5]}")
        for name in arguments.dropped:
            if name not in release.registers or name in patched.registers:
                raise NetlistError(f"{name} is not a register that the patched netlist drops")

        # memory input pins whose function changed, by instance and pin
        starts = {register: patched.registers[register][1]["D"] for register, _ in changed}
        pin_lines = []
        if arguments.memory_inputs:
            compared = 0
            for name, (master, pins) in sorted(patched.instances.items()):
                if not is_macro(master):
                    continue
                for pin, net in sorted(pins.items()):
                    if patched.direction(master, pin) != "INPUT":
                        continue
                    release_net = release.instances[name][1].get(pin)
                    if release_net is None:
                        raise NetlistError(f"{name}/{pin} is open in the release")
                    compared += 1
                    if key(patched.value(net)) != key(release.value(release_net)):
                        changed.append((f"{name}/{pin}", "pin"))
                        starts[f"{name}/{pin}"] = net
            pin_lines = [f"memory input pins with the release's function: "
                         f"{compared - sum(kind == 'pin' for _, kind in changed)} of {compared}"]
        if not changed:
            raise NetlistError("no register of the patched netlist differs from the release")

        lines = [f"registers with the release's next state: {same}",
                 f"changed registers: {sum(kind in ('new', 'changed') for _, kind in changed)}"] + pin_lines + [""]
        if arguments.dropped:
            lines[-1:-1] = [f"register of the release that the patched netlist drops: {name}, left in place"
                            for name in arguments.dropped]
        tap_lines = ["register\tkind\tpatched_net\trelease_net\tpolarity"]
        total = 0
        plans = []
        cache = {}
        if arguments.cache and Path(arguments.cache).exists():
            cache = pickle.loads(Path(arguments.cache).read_bytes())
        cut_nets = sorted(net for net in patched.driver if any(fnmatch.fnmatchcase(net, pattern)
                                                                 for pattern in arguments.cut))
        for pattern in arguments.cut:
            if not any(fnmatch.fnmatchcase(net, pattern) for net in cut_nets):
                raise NetlistError(f"no net of the patched netlist matches the cut point {pattern}")
        kinds = {}
        index = 0
        while index < len(changed):
            register, kind = changed[index]
            index += 1
            kinds[register] = kind
            start = starts[register]
            gates = set()
            taps = {}
            own = []
            queue = [start]
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                matches = by_signature.get(key(patched.value(net)))
                if matches:
                    taps[net] = matches
                    continue
                if net in cut_nets and net != start:
                    own.append((net, net))
                    if net not in starts:
                        starts[net] = net
                        changed.append((net, "cut"))
                    continue
                driver = patched.fanin(net)
                if driver is None:
                    source = patched.driver.get(net)
                    if source and source[0] in patched.registers and source[0] not in release.registers:
                        own.append((net, source[0]))
                        continue
                    raise NetlistError(f"{register}: net {net} reaches a source that the release lacks")
                name, cell, inputs = driver
                gates.add((name, cell))
                queue.extend(inputs)
            total += len(gates)
            end = {"cut": "the wire", "pin": "the pin"}.get(kind, "its D pin")
            lines.append(f"{register} ({kind}): {len(gates)} gates between {len(taps)} taps, "
                         f"{len(own)} new registers{' and wires' if arguments.cut else ''} and {end}")
            for name, cell in sorted(gates):
                lines.append(f"    gate {name} {cell}")
            for net, matches in sorted(taps.items()):
                best = sorted(matches, key=lambda item: (item[1] != "+", len(item[0]), item[0]))
                lines.append(f"    tap {net} = " + ", ".join(f"{polarity}{name}" for name, polarity in best[:6])
                             + (f" and {len(best) - 6} more" if len(best) > 6 else ""))
                for name, polarity in best:
                    tap_lines.append(f"{register}\ttap\t{net}\t{name}\t{polarity}")
            for net, source in own:
                lines.append(f"    {'wire' if source == net else 'new register'} {source} on {net}")
                tap_lines.append(f"{register}\tregister\t{net}\t{source}\t+")
            # the cone on spare gates: literals are the taps in each polarity that the release has, and
            # the new registers' inverted outputs, the only output of a spare flip-flop
            literals, names = [], []
            for net, matches in sorted(taps.items()):
                for polarity, sign in (("+", 1), ("-", -1)):
                    if any(item[1] == polarity for item in matches):
                        value = patched.value(net)
                        literals.append(value if sign == 1 else ~value)
                        names.append(("" if sign == 1 else "~") + net)
            for net, source in own:
                literals.append(patched.value(net))
                names.append(net)
            tables, target, mask = truth_tables(literals, patched.value(start))
            cache_key = (tuple(tables), target, mask, arguments.depth, arguments.extra)
            if cache_key in cache:
                size, solutions = cache[cache_key]
            else:
                size, solutions = search(tables, target, mask, arguments.depth, arguments.extra)
                cache[cache_key] = (size, solutions)
            if size is None:
                raise NetlistError(f"{register}: no tree of {arguments.depth} spare gates or fewer gives its cone")
            def fit(tree):
                gates = tree_gates(tree)
                return (len(gates), max(gates.count(kind) for kind in set(gates)) if gates else 0,
                        sum(kind in ("AOI21", "OAI21") for kind in gates), tree_text(tree, names))
            solutions.sort(key=fit)
            if arguments.x_safe:
                unknown = [index for index, name in enumerate(names) if name in {net for net, _ in own}]
                safe = [tree for tree in solutions if x_safe(tree, tables, mask, unknown)]
                if not safe:
                    raise NetlistError(f"{register}: every tree found passes an unknown start value on")
                lines.append(f"    {len(safe)} of {len(solutions)} trees give a known output wherever the new "
                             f"registers' unknown start values don't matter")
                solutions = safe
            lines.append(f"    on spare gates: {size}, for example {tree_text(solutions[0], names)}"
                         f" ({len(solutions)} trees of that size)")
            plans.append((register, solutions, names, taps, own))
            lines.append("")
        lines.insert(2, f"gates of the patched netlist between the taps and the changed registers: {total}")

        if arguments.cache:
            Path(arguments.cache).write_bytes(pickle.dumps(cache))

        # spare cells for each tree, from the output back
        orients = {}
        places = read_places(arguments.def_file, orients)
        spares = Spares(release, places)
        port_nets = {name for name in release.ports}
        ends = {}
        targets = {}
        pins = [register for register, kind in kinds.items() if kind == "pin"]
        if pins:
            masters = {release.instances[register.rsplit("/", 1)[0]][0] for register in pins}
            offsets, sizes = read_pin_offsets(arguments.lef, masters)
            for register in pins:
                instance, pin = register.rsplit("/", 1)
                ends[register] = pin_place(instance, release.instances[instance][0], pin, places, offsets, sizes,
                                           orients)
                if arguments.keep_pin_buffers:
                    targets[register] = buffer_chain(release, instance, pin)
                    if targets[register]:
                        ends[register] = places[targets[register][-1]][1:]
        order = ordered(plans)
        first_place = places[order[0][0]][1:] if order[0][0] in places else (0, 0)
        assignments = assign(order, release, places, spares, port_nets, first_place, kinds, ends, arguments.near_loads,
                             arguments.tap_load_cost)
        calls, plan_lines, touched = edits(assignments, release, spares, places, arguments.prefix, targets)
        gates = sum(1 for call in calls if call.startswith("eco_connect") and call.split()[2] == "Y")
        flops = sum(1 for entry in assignments if entry["flop"])
        lines += ["plan on spare cells", f"spare gates {gates}, spare flip-flops {flops}, "
                  f"nets to route {len(touched)}"] + plan_lines
        # a dropped register keeps its cell and logic but pairs with no register of the patched design
        Path(arguments.registers).write_text("".join(f"{entry['flop']} {entry['register']}\n" for entry in assignments
                                                      if entry["flop"])
                                             + "".join(f"{name} {net_name(arguments.prefix, 'dropped ' + name)}\n"
                                                       for name in arguments.dropped))
        def braced(call):
            return " ".join("{" + word + "}" if index else word for index, word in enumerate(call.split()))
        Path(arguments.edits).write_text("\n".join([braced(call) for call in calls]
                                                  + [braced(f"eco_route {net}") for net in sorted(touched)]) + "\n")
        Path(arguments.report).write_text("\n".join(lines) + "\n")
        Path(arguments.taps).write_text("\n".join(tap_lines) + "\n")
        print("\n".join(lines[:3] + [line for line in lines if line.startswith(("spare gates", "plan"))]))
    except KeyError as error:
        import traceback
        traceback.print_exc()
        print(f"spare_cone: {error} is missing", file=sys.stderr)
        return 1
    except (NetlistError, OSError) as error:
        print(f"spare_cone: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
