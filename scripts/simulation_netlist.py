#!/usr/bin/env python3
"""Copies a netlist for simulation with the kit's RVT cell models.

The LVT and SLVT cells behave like their RVT namesakes, so their names are mapped to RVT. The clock gate
keeps its own name because it has a model of its own.
"""

import argparse
import re
import sys

CELL = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)(\s)")
OWN_MODELS = {"ICGx1_ASAP7_75t_L"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    mapped = 0
    kept = 0
    with open(options.netlist) as source, open(options.output, "w") as target:
        for line in source:
            match = CELL.match(line)
            if match:
                name = "%s_ASAP7_75t_%s" % (match.group(2), match.group(3))
                if name in OWN_MODELS:
                    kept += 1
                elif match.group(3) != "R":
                    line = "%s%s_ASAP7_75t_R%s" % (match.group(1), match.group(2), line[match.end(3):])
                    mapped += 1
            target.write(line)
    print("simulation_netlist: %d cells mapped to RVT models, %d with their own model" % (mapped, kept))
    return 0


if __name__ == "__main__":
    sys.exit(main())
