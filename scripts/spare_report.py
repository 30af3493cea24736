#!/usr/bin/env python3
"""Counts the spare groups of a routed DEF, holds each to the planned mix and ties, and measures how far a
logic cell can lie from the nearest group. With --release, it compares a metal-only change against the
release's DEF instead: the spares used, the mix left in each group, the ties of the unused spares and the
masters and places of every cell."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"spare_(\d+)_(\d+)$")
CELL_TYPE = re.compile(r"^(.*?)x(p?\d+)_")
OUTSIDE_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")


def settings_value(path, name):
    text = open(path).read()
    found = re.search(r"^set %s (\{[^}]*\}|\S+)" % name, text, re.MULTILINE)
    if not found:
        raise KeyError("%s sets no %s" % (path, name))
    return found.group(1).strip("{}").split()


def read_def(path, places=None):
    units = 1000
    components = {}
    places = {} if places is None else places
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
                        places[name] = (status, statement[at + 2], statement[at + 3], statement[at + 5])
                components[name] = (master, location)
            elif section == "NETS" and statement[0] == "-":
                name = statement[1]
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    nets[name].append((statement[index + 1], statement[index + 2]))
                    index += 4
            statement = []
    return components, nets


def cell_type(master):
    found = CELL_TYPE.match(master)
    return found.group(1) if found else master


def cell_kind(master):
    if master.startswith(("TIELO", "TIEHI")):
        return "tie"
    if master.startswith(("SDF", "DFF")):
        return "flip-flop"
    if master.startswith("HB"):
        return "hold cell"
    return "gate"


def spare_pins(nets):
    pins = defaultdict(dict)
    for net, members in nets.items():
        for instance, pin in members:
            if SPARE.match(instance):
                pins[instance][pin] = net
    return pins


def connection(after, before, pin):
    return "%s (was %s)" % ("on " + after[pin] if pin in after else "open",
                            "on " + before[pin] if pin in before else "open")


def compare_release(options):
    try:
        release_places = {}
        change_places = {}
        release, release_nets = read_def(options.release, release_places)
        change, change_nets = read_def(options.def_path, change_places)
    except (OSError, ValueError, IndexError) as error:
        print("spare_report: %s" % error)
        return 2
    faults = []
    spares = sorted((name for name in release if SPARE.match(name)),
                    key=lambda name: tuple(int(part) for part in SPARE.match(name).groups()))
    if not spares:
        faults.append("no spare cells in the release's layout")

    # masters and places of every cell, spare or not
    for name in sorted(set(release) | set(change)):
        if name not in change:
            faults.append("%s of the release is missing" % name)
        elif name not in release:
            faults.append("%s is not in the release" % name)
        elif release[name][0] != change[name][0]:
            faults.append("%s changed master from %s to %s" % (name, release[name][0], change[name][0]))
        elif release_places.get(name) != change_places.get(name):
            faults.append("%s changed place from %s to %s" %
                          (name, " ".join(release_places.get(name, ("unplaced",))),
                           " ".join(change_places.get(name, ("unplaced",)))))
    spares = [name for name in spares if name in change]

    # used or still tied
    release_pins = spare_pins(release_nets)
    change_pins = spare_pins(change_nets)
    used = defaultdict(list)
    left = defaultdict(list)
    counts = Counter()
    outputs = ("Y", "L", "H", "QN", "Q")
    for name in spares:
        group = int(SPARE.match(name).group(1))
        master = release[name][0]
        kind = cell_kind(master)
        low = "spare_%d_low" % group
        before = release_pins[name]
        after = change_pins[name]
        changed = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))

        # loads gained on the outputs; a tie whose own pins are unchanged is not used, whatever its net gains
        gained = set()
        for pin in outputs:
            if pin in after and (changed or kind != "tie"):
                gained |= set(change_nets[after[pin]]) - set(release_nets.get(before.get(pin), [])) - {(name, pin)}
        if not gained:
            left[group].append(cell_type(master))
            if changed:
                faults.append("%s is unused and no longer tied as in the release: %s" %
                              (name, ", ".join("%s %s" % (pin, connection(after, before, pin)) for pin in changed)))
            elif master.startswith("TIELO") and after.get("L") != low:
                faults.append("%s does not drive %s" % (name, low))
            elif master.startswith("TIEHI") and after:
                faults.append("%s output is not open" % name)
            elif kind == "flip-flop" and after.get("D") != low:
                faults.append("%s D is not tied" % name)
            elif kind in ("gate", "hold cell"):
                inputs = [pin for pin in after if pin not in outputs]
                if any(pin in after for pin in outputs):
                    faults.append("%s output is not open" % name)
                if not inputs or any(after[pin] != low for pin in inputs):
                    faults.append("%s has an input off %s" % (name, low))
            continue

        # a used flip-flop stays on its clock and scan chain
        if kind == "flip-flop":
            for pin in ("CLK", "SE", "SI", "QN"):
                if after.get(pin) != before.get(pin):
                    faults.append("%s %s %s" % (name, pin, connection(after, before, pin)))
            lost = set(release_nets.get(before.get("QN"), [])) - set(change_nets.get(after.get("QN"), []))
            if lost:
                faults.append("%s QN no longer drives %s" % (name, " ".join("%s %s" % load for load in sorted(lost))))
        used[group].append((cell_type(master), name))
        counts[kind] += 1

    # loads that a change put on a group's tie
    extra_ties = []
    for group in sorted({int(SPARE.match(name).group(1)) for name in spares}):
        low = "spare_%d_low" % group
        added = sorted(set(change_nets.get(low, [])) - set(release_nets.get(low, [])))
        others = sorted({instance for instance, _ in added if not SPARE.match(instance)})
        if others:
            extra_ties.append("%s also ties %s" % (low, " ".join(others)))

    print("spare_report: %s against the release's %s" % (options.def_path, options.release))
    print("spare_report: %d spare cells, %d gates, %d flip-flops, %d hold cells and %d ties used" %
          (len(spares), counts["gate"], counts["flip-flop"], counts["hold cell"], counts["tie"]))
    for group in sorted(set(used) | set(left)):
        print("spare_report:   group %d used %s, left %s" %
              (group, " ".join("%s %s" % cell for cell in used[group]) or "none",
               " ".join(left[group]) or "none"))
    remaining = Counter(kind for kinds in left.values() for kind in kinds)
    print("spare_report: left in every group together: %s" %
          " ".join("%s %d" % (kind, count) for kind, count in sorted(remaining.items())))
    for line in extra_ties:
        print("spare_report: %s" % line)
    for option, kind in ((options.planned_gates, "gate"), (options.planned_flip_flops, "flip-flop")):
        if option is not None and counts[kind] != option:
            faults.append("%d %ss used, %d planned" % (counts[kind], kind, option))
    for fault in faults[:20]:
        print("spare_report: FAULT %s" % fault)
    if faults:
        print("spare_report: FAIL, %d faults" % len(faults))
        return 1
    print("spare_report: PASS, every unused spare tied as in the release, no cell changed master or place")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--release", metavar="DEF", help="DEF of the release that --def changes by metal only")
    parser.add_argument("--planned-gates", type=int, help="spare gates that the change is planned to use")
    parser.add_argument("--planned-flip-flops", type=int, help="spare flip-flops that the change is planned to use")
    parser.add_argument("--settings", help="settings file with spare_mix and spare_pitch")
    parser.add_argument("--chains", help="scan chain file of the stitch")
    parser.add_argument("--limit", type=float,
                        help="largest distance in um from a logic cell to the nearest group, outside the keep-outs")
    parser.add_argument("--halo", type=float, help="halo around each macro in um")
    parser.add_argument("--channel", type=float,
                        help="gap in um up to which the space between two macros is a channel")
    parser.add_argument("--macro-lef", nargs="+")
    options = parser.parse_args()
    if options.release:
        return compare_release(options)
    missing = [name for name in ("settings", "chains", "limit", "halo", "channel", "macro_lef")
               if getattr(options, name) is None]
    if missing:
        parser.error("without --release, these are required: %s" %
                     ", ".join("--" + name.replace("_", "-") for name in missing))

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

    pins = spare_pins(nets)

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
