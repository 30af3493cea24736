"""Splices the wiring of the changed nets from the scratch routing into the edited DEF.

The edited DEF holds the change's connections, every other net's wires as they were routed, and no wire
on the changed nets. The scratch DEF holds the same nets, the changed ones routed and the others turned
special. Each changed net's entry of the edited DEF is replaced by its routed entry of the scratch DEF; a
changed net that the scratch DEF lacks, or has without wires, fails.
"""

import argparse
import sys
from pathlib import Path


class SpliceError(Exception):
    pass


def net_entries(lines, path):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- ") and start is None:
            start = number
            name = text.split()[1]
        if start is not None and text.endswith(";"):
            entries[name] = (start, number)
            start = None
    if not inside:
        raise SpliceError(f"{path} has no NETS section")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF with the change's connections")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch routing")
    parser.add_argument("--nets", required=True, help="file of the changed nets' names, one a line")
    parser.add_argument("--output", required=True, help="DEF to write")
    parser.add_argument("--release", required=True, help="routed DEF of the release, for the comparison")
    arguments = parser.parse_args()

    try:
        edited = Path(arguments.edited).read_text().splitlines()
        scratch = Path(arguments.scratch).read_text().splitlines()
        names = [name for name in Path(arguments.nets).read_text().split() if name]
        if not names:
            raise SpliceError(f"{arguments.nets} names no net")
        edited_entries = net_entries(edited, arguments.edited)
        scratch_entries = net_entries(scratch, arguments.scratch)
        replacements = {}
        for name in names:
            def_name = name.replace("[", "\\[").replace("]", "\\]") if name not in edited_entries else name
            if def_name not in edited_entries:
                raise SpliceError(f"changed net {name} is not in the edited DEF")
            if def_name not in scratch_entries:
                raise SpliceError(f"changed net {name} is not among the scratch DEF's nets")
            start, end = scratch_entries[def_name]
            entry = scratch[start:end + 1]
            if not any("ROUTED" in line for line in entry):
                raise SpliceError(f"changed net {name} has no wires in the scratch DEF")
            old_start, old_end = edited_entries[def_name]
            if any("ROUTED" in line for line in edited[old_start:old_end + 1]):
                raise SpliceError(f"changed net {name} still has wires in the edited DEF")
            pins_old = " ".join(edited[old_start:old_end + 1]).split("+")[0].split()
            pins_new = " ".join(entry).split("+")[0].split()
            if sorted(pins_old) != sorted(pins_new):
                raise SpliceError(f"changed net {name} has other pins in the scratch DEF")
            replacements[old_start] = (old_end, entry)
        output = []
        number = 0
        while number < len(edited):
            if number in replacements:
                end, entry = replacements[number]
                output.extend(entry)
                number = end + 1
            else:
                output.append(edited[number])
                number += 1
        Path(arguments.output).write_text("\n".join(output) + "\n")
        print(f"splice_def: {len(replacements)} nets spliced into {arguments.output}")

        # against the release: every section but the nets identical, and only the changed nets differ
        release = Path(arguments.release).read_text().splitlines()
        release_entries = net_entries(release, arguments.release)
        output_entries = net_entries(output, arguments.output)
        def outside_nets(lines):
            start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
            end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
            return [line for line in lines[:start] + lines[end + 1:] if not line.startswith(("#", "DESIGN ", "VERSION"))]
        if outside_nets(release) != outside_nets(output):
            raise SpliceError("a section other than the nets differs from the release's DEF")
        changed_names = {name if name in output_entries else name.replace("[", "\\[").replace("]", "\\]")
                         for name in names}
        differing = []
        for name, (start, end) in output_entries.items():
            entry = output[start:end + 1]
            if name not in release_entries:
                differing.append(name)
                continue
            old_start, old_end = release_entries[name]
            if release[old_start:old_end + 1] != entry:
                differing.append(name)
        removed = sorted(set(release_entries) - set(output_entries))
        unexpected = sorted(set(differing) - changed_names)
        if unexpected:
            raise SpliceError(f"nets that the change does not name differ from the release: {unexpected[:10]}")
        print(f"splice_def: against the release, {len(differing)} nets differ (all of them changed nets), "
              f"{len(removed)} removed ({' '.join(removed)}); components, pins, special nets and rows identical")
    except (OSError, SpliceError) as error:
        print(f"splice_def: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
