#!/usr/bin/env python3
"""Share of SLVT cells among the standard-cell instances of a DEF or a netlist."""

import argparse
import re
import sys
from collections import Counter

SPECIFICATION_LIMIT_PCT = 28.0
KIT_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def def_masters(path):
    with open(path) as def_file:
        inside = False
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return
            elif inside and words[0] == "-" and len(words) > 2:
                yield words[2]


def netlist_masters(path):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a DEF or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=SPECIFICATION_LIMIT_PCT, help="highest SLVT share in percent")
    options = parser.parse_args()

    try:
        masters = list(def_masters(options.layout) if options.layout.endswith(".def")
                       else netlist_masters(options.layout))
    except OSError as error:
        print("vt_mix: cannot read %s (%s)" % (options.layout, error.strerror))
        return 2

    flavours = Counter()
    physical = 0
    other = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            other[master] += 1
        elif PHYSICAL_ONLY.match(match.group(1)):
            physical += 1
        else:
            flavours[match.group(2)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print("vt_mix: no standard cells in %s" % options.layout)
        return 2

    print("vt_mix: %s" % options.layout)
    for flavour in ("R", "L", "SL"):
        print("%-6s %7d  %6.2f%%" % (FLAVOURS[flavour], flavours[flavour], 100.0 * flavours[flavour] / cells))
    print("cells  %7d  (left out: %d taps and fill, %d macros)" % (cells, physical, sum(other.values())))
    share = 100.0 * flavours["SL"] / cells
    passed = share <= options.limit
    print("FIGURE slvt_share_pct %.2f limit %.2f %s" % (share, options.limit, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
