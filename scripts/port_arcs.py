#!/usr/bin/env python3
"""Prints the clock arcs of chosen ports from a block's timing models, at the smallest slew and load, the
larger of the two edges."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from power_analysis import Failure, parse_group, table_values  # noqa: E402

SCALE = {"1ns": 1000.0, "1ps": 1.0}


def arcs(library, ports):
    text = open(library).read()
    unit = re.search(r'time_unit\s*:\s*"?([0-9a-z]+)"?', text)
    if not unit or unit.group(1) not in SCALE:
        raise Failure(f"{library}: no time unit of ns or ps")
    scale = SCALE[unit.group(1)]
    root = parse_group(text, library)
    cells = [group for group in root.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Failure(f"{library}: {len(cells)} cells, not one")
    found = {}
    for pin in cells[0].groups:
        if pin.kind not in ("pin", "bus"):
            continue
        members = [pin] + [child for child in pin.groups if child.kind == "pin"]
        for member in members:
            for name in member.arguments:
                if name not in ports:
                    continue
                for timing in member.children("timing"):
                    kind = timing.attributes.get("timing_type", "combinational")
                    related = timing.attributes.get("related_pin", "")
                    tables = [table for table in timing.groups
                              if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
                    firsts = [table_values(table)[0] for table in tables if table_values(table)]
                    if firsts:
                        found[(name, related, kind)] = max(firsts) * scale
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--ports", nargs="+", required=True)
    options = parser.parse_args()
    status = 0
    for library in options.libraries:
        try:
            found = arcs(library, set(options.ports))
        except (OSError, Failure) as error:
            print(f"port_arcs: {error}")
            return 2
        for port in options.ports:
            entries = [(key, value) for key, value in found.items() if key[0] == port]
            if not entries:
                print(f"port_arcs: {library}: no arc of {port}")
                status = 1
            for (name, related, kind), value in sorted(entries):
                print(f"{os.path.basename(library)} {name} {kind} from {related}: {value:.1f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
