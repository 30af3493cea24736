import argparse
import re
import sys
from pathlib import Path

WORD = re.compile(r"[0-9a-fA-F]{21}")
TDATA_BITS = 64


class BadInput(Exception):
    pass


def read_lines(path):
    try:
        return path.read_bytes().decode("ascii").splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise BadInput(f"{path}: cannot be read as text ({error})")


def parse_expect(path):
    # comment lines stay text, beat lines become integers
    entries = []
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if text.startswith("//"):
            entries.append(text)
        elif WORD.fullmatch(text):
            entries.append(int(text, 16))
        else:
            raise BadInput(f"{path}:{number}: not an 84-bit expect line: {line!r}")
    return entries


def flag_count(entries, mask):
    return sum(1 for entry in entries if isinstance(entry, int) and entry & mask)


def compare_expect(name, before, after, mask):
    old = parse_expect(before)
    new = parse_expect(after)
    beats = sum(1 for entry in new if isinstance(entry, int))
    if len(old) != len(new):
        return [f"{name}: {len(old)} lines before, {len(new)} after"], None
    problems = []
    changed = 0
    for number, (first, second) in enumerate(zip(old, new), 1):
        if isinstance(first, str) or isinstance(second, str):
            if first != second:
                problems.append(f"{name}:{number}: line {first!r} became {second!r}")
            continue
        difference = first ^ second
        if difference & ~mask:
            bits = [bit for bit in range(84) if (difference & ~mask) >> bit & 1]
            problems.append(f"{name}:{number}: bits {bits} changed outside the allowed tdata bits")
        elif difference:
            changed += 1
    summary = f"{name}: {beats} lines, {changed} with a changed flag, {flag_count(new, mask)} flag-1 beats"
    return problems, summary


def compare_rows(name, before, after):
    old = read_lines(before)
    new = read_lines(after)
    if new[:len(old)] != old:
        return [f"{name}: the lines of before are not the first lines of after"], None
    return [], f"{name}: {len(old)} lines, {len(new) - len(old)} appended"


def compare_same(name, before, after):
    if before.read_bytes() != after.read_bytes():
        return [f"{name}: not byte-identical"], None
    return [], f"{name}: {len(read_lines(after))} lines, identical"


def parse_bits(text):
    try:
        bits = [int(item) for item in text.split(",")]
    except ValueError:
        raise BadInput(f"--bits {text!r}: give tdata bit numbers separated by commas")
    if not bits or any(bit < 0 or bit >= TDATA_BITS for bit in bits):
        raise BadInput(f"--bits {text!r}: tdata bits are 0 to {TDATA_BITS - 1}")
    mask = 0
    for bit in bits:
        mask |= 1 << bit
    return mask


def compare(before, after, mask):
    for folder in (before, after):
        if not folder.is_dir():
            raise BadInput(f"{folder}: no such folder")
    old_files = sorted(path.relative_to(before) for path in before.rglob("*") if path.is_file())
    new_files = sorted(path.relative_to(after) for path in after.rglob("*") if path.is_file())
    if not old_files:
        raise BadInput(f"{before}: no files")

    problems = []
    summaries = []
    total = 0
    for name in old_files:
        if not (after / name).is_file():
            problems.append(f"{name}: missing from {after}")
            continue
        if name.name.endswith(".expect.hex"):
            found, summary = compare_expect(name, before / name, after / name, mask)
        elif name.name == "rows.hex":
            found, summary = compare_rows(name, before / name, after / name)
        else:
            found, summary = compare_same(name, before / name, after / name)
        problems += found
        if summary:
            summaries.append(summary)

    # files only in after are new runs, read so a bad line still stops the comparison
    for name in sorted(set(new_files) - set(old_files)):
        if name.name.endswith(".expect.hex"):
            entries = parse_expect(after / name)
            beats = sum(1 for entry in entries if isinstance(entry, int))
            summaries.append(f"{name}: new, {beats} lines, {flag_count(entries, mask)} flag-1 beats")
        else:
            summaries.append(f"{name}: new, {len(read_lines(after / name))} lines")

    for name in new_files:
        if name.name.endswith(".expect.hex"):
            total += flag_count(parse_expect(after / name), mask)
    return problems, summaries, total


def main():
    parser = argparse.ArgumentParser(description="compare two folders of bench cases")
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--bits", required=True, help="tdata bits that may change, e.g. 55 or 53,55")
    arguments = parser.parse_args()

    try:
        mask = parse_bits(arguments.bits)
        problems, summaries, total = compare(arguments.before, arguments.after, mask)
    except BadInput as error:
        print(f"BAD INPUT: {error}")
        return 2

    for summary in summaries:
        print(summary)
    print(f"flag-1 beats in all expect files of {arguments.after}: {total}")
    if problems:
        for problem in problems:
            print(f"DIFFERENCE {problem}")
        print(f"CASES DIFFER: {len(problems)} difference(s) outside tdata bits {arguments.bits}")
        return 1
    print(f"CASES MATCH: only tdata bits {arguments.bits} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
