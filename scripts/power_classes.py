#!/usr/bin/env python3
"""Standard-cell power of two sign-off runs by class and threshold voltage, the first scaled to the second's
clock: internal and switching power with the clock frequency, leakage as it is."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from power_analysis import Failure, flavour_of, is_memory, is_physical, read_power  # noqa: E402

CLASSES = ("clock network", "scan flip-flops", "hold cells", "buffers and inverters", "other logic", "spare cells")
CLOCK_NETWORK = re.compile(r"^(clkbuf_|memory_clock|clkload)")
SPARE = re.compile(r"^spare_\d+_\d+$")


def class_of(name, master):
    if SPARE.match(name):
        return "spare cells"
    if CLOCK_NETWORK.match(name) or master.startswith("ICG"):
        return "clock network"
    if master.startswith(("SDF", "DFF")):
        return "scan flip-flops"
    if master.startswith("HB"):
        return "hold cells"
    if master.startswith(("BUF", "INV")):
        return "buffers and inverters"
    return "other logic"


def summary(path, scale):
    rows = defaultdict(lambda: {"cells": defaultdict(int), "dynamic": 0.0, "leakage": 0.0})
    for name, cell in read_power(path).items():
        master = cell["master"]
        if is_physical(master) or is_memory(master):
            continue
        row = rows[class_of(name, master)]
        row["cells"][flavour_of(master)] += 1
        row["dynamic"] += (cell["internal"] + cell["switching"]) * scale
        row["leakage"] += cell["leakage"]
    if not rows:
        raise Failure(f"{path}: no standard cell")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="power per instance of the first run (TSV)")
    parser.add_argument("--before-scale", type=float, required=True,
                        help="ratio of the second run's clock frequency to the first's")
    parser.add_argument("--after", required=True, help="power per instance of the second run (TSV)")
    options = parser.parse_args()
    try:
        before = summary(options.before, options.before_scale)
        after = summary(options.after, 1.0)
    except (OSError, Failure) as error:
        print(f"power_classes: {error}")
        return 2

    def cells(row):
        return " / ".join(str(row["cells"].get(flavour, 0)) for flavour in ("R", "L", "SL"))

    print("class | cells R / L / SL, first | mW, first scaled | cells R / L / SL, second | mW, second")
    totals = [0.0, 0.0]
    for name in CLASSES:
        first = before.get(name)
        second = after.get(name)
        first_mw = (first["dynamic"] + first["leakage"]) * 1e3 if first else 0.0
        second_mw = (second["dynamic"] + second["leakage"]) * 1e3 if second else 0.0
        totals[0] += first_mw
        totals[1] += second_mw
        print(f"{name} | {cells(first) if first else '0'} | {first_mw:.3f} | "
              f"{cells(second) if second else '0'} | {second_mw:.3f}")
    print(f"standard cells | | {totals[0]:.3f} | | {totals[1]:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
