#!/usr/bin/env python3
"""Holds a change's clock figures to the release's: every clock_corners and clock_figures line of the
change's logs must equal the release's, figure for figure, at the precision that the logs print."""

import argparse
import re
import sys
from pathlib import Path

PREFIXES = ("clock_corners:", "clock_figures:")


def figure_lines(paths):
    lines = []
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise SystemExit(f"compare_clocks: {error}")
        found = [line.strip() for line in text.splitlines() if line.startswith(PREFIXES)]
        if not found:
            raise SystemExit(f"compare_clocks: {path} holds no clock figure")
        lines.extend(found)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs="+", required=True, help="logs of the release, in order")
    parser.add_argument("--change", nargs="+", required=True, help="logs of the change, in the same order")
    arguments = parser.parse_args()
    if len(arguments.release) != len(arguments.change):
        print("compare_clocks: give as many logs of the change as of the release", file=sys.stderr)
        return 2
    before = figure_lines(arguments.release)
    after = figure_lines(arguments.change)
    differences = 0
    if len(before) != len(after):
        print(f"compare_clocks: {len(before)} figure lines for the release, {len(after)} for the change")
        differences += 1
    for old, new in zip(before, after):
        if old != new:
            differences += 1
            numbers = [(a, b) for a, b in zip(re.findall(r"-?\d+\.\d+", old), re.findall(r"-?\d+\.\d+", new)) if a != b]
            print(f"compare_clocks: differs: {old}\n                 became:  {new}\n                 figures: {numbers}")
    if differences:
        print(f"compare_clocks: FAIL, {differences} of {len(before)} clock figure lines differ from the release's")
        return 1
    print(f"compare_clocks: PASS, all {len(before)} clock figure lines equal the release's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
