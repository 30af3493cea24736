"""Writes the design description of the patched copy with its paths seen from the project's root."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("output", help="design description to write")
    arguments = parser.parse_args()

    folder = arguments.copy.rstrip("/")
    try:
        design = json.loads(Path(folder, "design.json").read_text())
    except (OSError, ValueError) as error:
        print(f"design_json: {error}", file=sys.stderr)
        return 2

    def moved(path):
        if not Path(folder, path).exists():
            raise FileNotFoundError(f"{folder}/{path} is missing")
        return f"{folder}/{path}"

    try:
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
        bench = design["bench"]
        bench["files"] = [moved(path) for path in bench["files"]]
        bench["inc"] = [moved(path) for path in bench["inc"]]
        bench["data"] = [moved(path) for path in bench["data"]]
        cases = [path for path in bench["data"] if path.endswith("tests/cases")]
        if len(cases) != 1:
            raise KeyError("one case folder under bench data")
        bench["plusargs"] = [f"{entry} +cases={cases[0]}" for entry in bench["plusargs"]]
        design["spec"] = moved(design["spec"])
        design["model"] = moved(design["model"])
        design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    except (KeyError, FileNotFoundError) as error:
        print(f"design_json: {error}", file=sys.stderr)
        return 1
    Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
