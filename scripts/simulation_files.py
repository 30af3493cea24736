#!/usr/bin/env python3
"""Writes the file list of a simulation: the design as RTL or as a netlist, the models and a testbench."""

import argparse
import glob
import json
import os
import sys

CLOCK_GATE_MODEL = "tb/models/ICGx1_ASAP7_75t_L.v"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, for the RTL")
    source.add_argument("--netlist", help="a netlist with RVT cell names")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    files = []
    macros = ["fakeram7_2048x39", "fakeregfile_64x64"]
    if options.design:
        with open(options.design) as design_file:
            design = json.load(design_file)
        files += design["files"]
        macros = design.get("macros", macros)
    else:
        # kit cell models; dff.v and the Verilator stand-ins repeat the flip-flops, so they stay out
        models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
        kit = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*_RVT_*.v")))
        if len(kit) != 5:
            print("simulation_files: expected five cell model files in %s, found %d" % (models, len(kit)))
            return 2
        files += kit + [os.path.join(models, "empty.v"), os.path.abspath(options.netlist)]
    files += [CLOCK_GATE_MODEL] + ["macros/%s.v" % name for name in macros] + [options.bench]

    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print("simulation_files: missing %s" % ", ".join(missing))
        return 2
    with open(options.output, "w") as output:
        output.write("".join("%s\n" % path for path in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
