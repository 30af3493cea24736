#!/usr/bin/env python3
"""Counts the spare groups of a routed DEF, holds each to the planned mix and ties, and measures how far a
logic cell can lie from the nearest group."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"spare_(\d+)_(\d+)$")
OUTSIDE_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")


def settings_value(path, name):
    text = open(path).read()
    found = re.search(r"^set %s (\{[^}]*\}|\S+)" % name, text, re.MULTILINE)
    if not found:
        raise KeyError("%s sets no %s" % (path, name))
    return found.group(1).strip("{}").split()


def read_def(path):
    units = 1000
    components = {}
    nets = defaultdict(list)
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                name, master = statement[1], statement[2]
                location = None
                for status in ("PLACED", "FIXED", "FIRM"):
                    if status in statement:
                        at = statement.index(status)
                        location = (int(statement[at + 2]) / units, int(statement[at + 3]) / units)
                components[name] = (master, location)
            elif section == "NETS" and statement[0] == "-":
                name = statement[1]
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    nets[name].append((statement[index + 1], statement[index + 2]))
                    index += 4
            statement = []
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, help="settings file with spare_mix and spare_pitch")
    parser.add_argument("--chains", required=True, help="scan chain file of the stitch")
    parser.add_argument("--limit", type=float, required=True,
                        help="largest distance in um from a logic cell to the nearest group, outside the keep-outs")
    parser.add_argument("--halo", type=float, required=True, help="halo around each macro in um")
    parser.add_argument("--channel", type=float, required=True,
                        help="gap in um up to which the space between two macros is a channel")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    options = parser.parse_args()

    try:
        mix = settings_value(options.settings, "spare_mix")
        pitch = float(settings_value(options.settings, "spare_pitch")[0])
        components, nets = read_def(options.def_path)
        sizes = {}
        for path in options.macro_lef:
            macro = None
            for line in open(path):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
        chained = set()
        for line in open(options.chains):
            chained.update(name.replace("\\", "") for name in line.split()[2:])
    except (OSError, KeyError, ValueError, IndexError) as error:
        print("spare_report: %s" % error)
        return 2

    groups = defaultdict(dict)
    for name, (master, location) in components.items():
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][int(match.group(2))] = (name, master, location)
    faults = []
    if not groups:
        faults.append("no spare cells in the layout")

    # pins of each spare cell: net by pin
    pins = defaultdict(dict)
    for net, members in nets.items():
        for instance, pin in members:
            if SPARE.match(instance):
                pins[instance][pin] = net

    centres = []
    masters = Counter()
    for group, cells in sorted(groups.items()):
        listed = [cells[index][1] if index in cells else None for index in range(max(len(mix), max(cells) + 1))]
        if listed != mix:
            faults.append("group %d holds %s, not the planned mix" % (group, listed))
            continue
        low = "spare_%d_low" % group
        for name, master, location in cells.values():
            masters[master] += 1
            connected = pins[name]
            if master.startswith("TIELO"):
                if connected.get("L") != low:
                    faults.append("%s does not drive %s" % (name, low))
            elif master.startswith("TIEHI"):
                if connected:
                    faults.append("%s output is not open" % name)
            elif master.startswith("SDF"):
                if connected.get("D") != low:
                    faults.append("%s D is not tied" % name)
                for pin in ("CLK", "SE", "SI", "QN"):
                    if pin not in connected or connected[pin] == low:
                        faults.append("%s %s is not connected for the chain" % (name, pin))
                if name not in chained:
                    faults.append("%s is on no scan chain" % name)
            else:
                inputs = [pin for pin in connected if pin != "Y"]
                if "Y" in connected:
                    faults.append("%s output is not open" % name)
                if not inputs or any(connected[pin] != low for pin in inputs):
                    faults.append("%s has an input off %s" % (name, low))
        xs = [location[0] for _, _, location in cells.values()]
        ys = [location[1] for _, _, location in cells.values()]
        centres.append(((min(xs) + max(xs)) / 2, sum(ys) / len(ys)))

    boxes = []
    for name, (master, location) in components.items():
        if master in sizes and location:
            width, height = sizes[master]
            boxes.append((location[0], location[1], location[0] + width, location[1] + height))
    halo = options.halo
    keepouts = [(xl - halo, yl - halo, xh + halo, yh + halo) for xl, yl, xh, yh in boxes]
    for xl, yl, xh, yh in boxes:
        for other_xl, other_yl, other_xh, other_yh in boxes:
            if 0 < other_xl - xh <= options.channel and other_yl < yh and other_yh > yl:
                keepouts.append((xh, max(yl, other_yl) - halo, other_xl, min(yh, other_yh) + halo))
            if 0 < other_yl - yh <= options.channel and other_xl < xh and other_xh > xl:
                keepouts.append((max(xl, other_xl) - halo, yh, min(xh, other_xh) + halo, other_yl))
    if not keepouts:
        faults.append("no macro of the LEFs given is placed")
    logic = []
    kept_out = []
    for name, (master, location) in components.items():
        if location and not SPARE.match(name) and not OUTSIDE_LOGIC.match(master) and "ASAP7" in master:
            x, y = location
            inside = any(xl <= x <= xh and yl <= y <= yh for xl, yl, xh, yh in keepouts)
            (kept_out if inside else logic).append(location)

    def largest_distance(cells):
        farthest = 0.0
        farthest_at = None
        if not centres:
            return farthest, farthest_at
        for x, y in cells:
            nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            if nearest > farthest:
                farthest, farthest_at = nearest, (x, y)
        return farthest, farthest_at

    farthest, farthest_at = largest_distance(logic)
    kept_farthest, kept_at = largest_distance(kept_out)

    spare_count = sum(masters.values())
    print("spare_report: %d groups, %d spare cells, %.2f%% of %d logic cells" %
          (len(groups), spare_count, 100.0 * spare_count / max(1, len(logic) + len(kept_out)),
           len(logic) + len(kept_out)))
    for master, count in sorted(masters.items()):
        print("spare_report:   %-24s %d" % (master, count))
    if farthest_at:
        print("spare_report: largest distance from a logic cell to a group %.1f um, at %.1f %.1f (limit %.1f)" %
              (farthest, farthest_at[0], farthest_at[1], options.limit))
    if kept_at:
        print("spare_report: %d logic cells in channels between macros, where no group stands, the farthest %.1f um"
              " from a group" % (len(kept_out), kept_farthest))
    if farthest > options.limit:
        faults.append("a logic cell lies %.1f um from the nearest group" % farthest)
    for fault in faults[:20]:
        print("spare_report: FAULT %s" % fault)
    if faults:
        print("spare_report: FAIL, %d faults" % len(faults))
        return 1
    print("spare_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
