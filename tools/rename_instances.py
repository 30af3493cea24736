"""Renames instances of a gate netlist: each line of the map gives an instance name and its new name."""

import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def main():
    if len(sys.argv) != 4:
        print("usage: rename_instances.py MAP NETLIST OUTPUT", file=sys.stderr)
        return 2
    renames = {}
    for number, line in enumerate(open(sys.argv[1]), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            print(f"rename_instances: {sys.argv[1]}:{number}: not two names", file=sys.stderr)
            return 2
        renames[words[0]] = words[1]
    if not renames:
        print(f"rename_instances: {sys.argv[1]} names no instance", file=sys.stderr)
        return 2
    text = open(sys.argv[2]).read()
    for old, new in renames.items():
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(escaped(old).rstrip()) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(new) + match.group(2).lstrip(), text)
        if count != 1:
            print(f"rename_instances: instance {old} found {count} times", file=sys.stderr)
            return 1
    open(sys.argv[3], "w").write(text)
    print(f"rename_instances: {len(renames)} instances renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
