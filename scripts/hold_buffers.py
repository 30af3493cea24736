#!/usr/bin/env python3
"""Counts the cells that the clock trees and hold repair added to a layout, and classes the hold buffers.

Reads the DEF of a stage and, optionally, the DEF of the stage before the repair that is being judged
(--before), and the LEF files for cell areas. A hold buffer is an instance named holdN, as the repair names
them. Each one is classed by the pins that it ends on, followed through further hold buffers:

  scan-in      the scan input (SI) of a scan flip-flop, or a scan_out port
  memory       a pin of a memory macro
  crossing     the first stage of a two-flop synchronizer, or a register behind a qualified crossing
  input port   a register that a primary input drives, directly or through its port buffer
  functional   any other register or output port
  mixed        pins of more than one class

Prints one line for each class and a total, and with --csv writes the same. Exits 2 when a file cannot be read
or holds no component, so that an empty or broken input never reads as zero buffers.
"""

import argparse
import collections
import csv
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^input\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|memory_clock)")
CROSSING_SINK = re.compile(r"^crossing\.(\w+_sync\.first_stage|shadow_config|status_(abandoned|errors|frames))")


def unescape(name):
    return name.replace("\\", "")


def parse_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = words[1]
                elif name and words[0] == "SIZE" and name not in sizes:
                    sizes[name] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def parse_def(path):
    """Components (name -> master) and nets (name -> list of (instance or PIN, pin))."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                components[unescape(words[1])] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    nets[current] = []
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if current is not None:
                    # the connections come before the first '+'; wiring follows it
                    connections, plus, _ = stripped.partition("+")
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                        if inst == "PIN":
                            nets[current].append(("PIN", unescape(pin)))
                        else:
                            nets[current].append((unescape(inst), pin))
                    if plus or stripped.endswith(";"):
                        current = None
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--before", help="DEF of the stage before the repair, to split the buffers by stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--csv")
    options = parser.parse_args()

    try:
        sizes, classes = parse_lef_sizes(options.lef)
        components, nets = parse_def(options.def_path)
        before = parse_def(options.before)[0] if options.before else None
    except OSError as error:
        print("hold_buffers: cannot read %s" % error.filename)
        return 2
    if not components or not nets:
        print("hold_buffers: %s holds no components or nets" % options.def_path)
        return 2
    unknown = sorted({master for master in components.values() if master not in sizes})
    if unknown:
        print("hold_buffers: no LEF size for %s" % ", ".join(unknown[:5]))
        return 2

    # net of each instance pin; input and output pins of the buffers (A and Y)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    holds = sorted(name for name in components if HOLD_NAME.match(name))

    def sinks(buffer, seen):
        net = pin_net.get((buffer, "Y"))
        found = []
        if net is None:
            return found
        for inst, pin in nets[net]:
            if inst == buffer:
                continue
            if inst in seen:
                continue
            if HOLD_NAME.match(inst):
                seen.add(inst)
                found.extend(sinks(inst, seen))
            else:
                found.append((inst, pin))
        return found

    def source(buffer):
        seen = set()
        while True:
            net = pin_net.get((buffer, "A"))
            if net is None:
                return None
            driver = None
            for inst, pin in nets[net]:
                if inst == "PIN" or (inst != buffer and pin in ("Y", "QN", "Q", "CON", "SN")
                                     or (inst in components and classes.get(components[inst]) == "BLOCK"
                                         and pin.startswith("rd_out"))):
                    driver = (inst, pin)
            if driver is None:
                return None
            if HOLD_NAME.match(driver[0]) and driver[0] not in seen:
                seen.add(driver[0])
                buffer = driver[0]
                continue
            return driver

    def sink_class(inst, pin, driver):
        if inst == "PIN":
            return "scan-in" if pin.startswith("scan_out") else "functional"
        master = components.get(inst, "")
        if classes.get(master) == "BLOCK":
            return "memory"
        if pin == "SI":
            return "scan-in"
        if CROSSING_SINK.match(inst):
            return "crossing"
        if driver and (driver[0] == "PIN" or PORT_BUFFER.match(driver[0])):
            return "input port"
        return "functional"

    rows = collections.OrderedDict()
    for name in ("scan-in", "memory", "crossing", "input port", "functional", "mixed"):
        rows[name] = {"buffers": 0, "area": 0.0, "earlier": 0, "masters": collections.Counter()}
    for buffer in holds:
        driver = source(buffer)
        kinds = {sink_class(inst, pin, driver) for inst, pin in sinks(buffer, {buffer})}
        kind = kinds.pop() if len(kinds) == 1 else "mixed"
        row = rows[kind]
        row["buffers"] += 1
        row["area"] += sizes[components[buffer]]
        row["masters"][components[buffer]] += 1
        if before is not None and buffer in before:
            row["earlier"] += 1

    cells = [name for name, master in components.items()
             if classes.get(master) == "CORE" and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    clock_cells = [name for name in cells if CLOCK_NAME.match(name)]
    label = (options.label + ": ") if options.label else ""
    print("%sstandard cells %d (taps and fillers excluded), clock-tree cells %d (%.1f um2), hold buffers %d (%.1f um2)"
          % (label, len(cells), len(clock_cells), sum(sizes[components[name]] for name in clock_cells),
             len(holds), sum(sizes[components[name]] for name in holds)))
    header = "%-11s %8s %10s" % ("class", "buffers", "area_um2")
    if before is not None:
        header += " %10s %10s" % ("earlier", "this stage")
    print(header + "  masters")
    total = {"buffers": 0, "area": 0.0, "earlier": 0}
    for kind, row in rows.items():
        line = "%-11s %8d %10.1f" % (kind, row["buffers"], row["area"])
        if before is not None:
            line += " %10d %10d" % (row["earlier"], row["buffers"] - row["earlier"])
        masters = ", ".join("%s %d" % (master.replace("_ASAP7_75t", ""), count)
                            for master, count in row["masters"].most_common(4))
        print(line + "  " + masters)
        for key in total:
            total[key] += row[key]
    line = "%-11s %8d %10.1f" % ("total", total["buffers"], total["area"])
    if before is not None:
        line += " %10d %10d" % (total["earlier"], total["buffers"] - total["earlier"])
    print(line)
    if options.csv:
        with open(options.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["class", "buffers", "area_um2", "earlier_stage"])
            for kind, row in rows.items():
                writer.writerow([kind, row["buffers"], "%.2f" % row["area"], row["earlier"]])
    return 0


if __name__ == "__main__":
    sys.exit(main())
