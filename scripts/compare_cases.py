import argparse
import re
import sys
from pathlib import Path

WORD = re.compile(r"[0-9a-fA-F]{21}")
TDATA_BITS = 64
TLAST_BIT = 80
TEMPORAL_OFF_FRAMES = 2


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


# complete frames and pixel resets of a run script

def complete_frames(path):
    """Segments between pixel resets: the script lines and tags of the frames fed whole, and whether
    expect_cut marks the profile of the last of them as cut by the reset that ends the segment."""
    segments = [{"frames": [], "cut": False}]
    cut_marked = False
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command in ("frame", "frame_gaps"):
            if len(words) < 3 or not words[2].isdigit():
                raise BadInput(f"{path}:{number}: unreadable frame command: {line!r}")
            options = dict(zip(words[3::2], words[4::2])) if command == "frame" else {}
            whole = options.get("rows", "1024") == "1024" and options.get("skip", "0") == "0"
            if whole:
                segments[-1]["frames"].append((number, int(words[2])))
        elif command == "expect_cut":
            cut_marked = True
        elif command == "pixel_reset":
            segments[-1]["cut"] = cut_marked
            cut_marked = False
            segments.append({"frames": [], "cut": False})
    if cut_marked:
        raise BadInput(f"{path}: expect_cut without a pixel reset after it")
    return segments


def profiles_of(path, entries):
    """Beat line numbers and frame tag of each profile in an expect file."""
    profiles = []
    lines = []
    for number, entry in enumerate(entries, 1):
        if isinstance(entry, str):
            continue
        lines.append(number)
        if entry >> TLAST_BIT & 1:
            profiles.append((lines, entries[lines[0] - 1] >> 64 & 0xF))
            lines = []
    if lines:
        raise BadInput(f"{path}:{lines[0]}: the last profile has no beat with tlast")
    return profiles


def temporal_off_lines(script, expect, entries):
    """Line numbers of the expect file whose beats belong to the first two complete frames after a reset.

    Profiles come in the order their frames complete, and a pixel reset cuts at most the last one before
    it, so each whole frame of the script is matched to the next profile by its tag."""
    profiles = profiles_of(expect, entries)
    off = set()
    index = 0
    for segment in complete_frames(script):
        frames = segment["frames"]
        if segment["cut"]:
            if not frames:
                raise BadInput(f"{script}: expect_cut before a pixel reset with no complete frame before it")
            frames = frames[:-1]
        for order, (number, tag) in enumerate(frames):
            if index == len(profiles):
                raise BadInput(f"{expect}: no profile for the frame of tag {tag} at {script}:{number}")
            lines, profile_tag = profiles[index]
            if profile_tag != tag:
                raise BadInput(f"{expect}:{lines[0]}: profile {index + 1} has tag {profile_tag}, but the frame "
                               f"it belongs to, at {script}:{number}, has tag {tag}")
            if order < TEMPORAL_OFF_FRAMES:
                off.update(lines)
            index += 1
    if index != len(profiles):
        lines, tag = profiles[index]
        raise BadInput(f"{expect}:{lines[0]}: profile {index + 1} (tag {tag}) belongs to no complete frame")
    return off, len(profiles)


def compare_expect(name, before, after, mask, temporal=None):
    """temporal: (tdata bit of the no-temporal-reference flag, script of the run)"""
    old = parse_expect(before)
    new = parse_expect(after)
    if len(old) != len(new):
        return [f"{name}: {len(old)} lines before, {len(new)} after"], None
    return compare_entries(name, before, old, new, mask, temporal)


def compare_entries(name, before, old, new, mask, temporal):
    beats = sum(1 for entry in new if isinstance(entry, int))
    off = set()
    flag = 0
    if temporal:
        flag = 1 << temporal[0]
        off, _ = temporal_off_lines(temporal[1], before, old)
    problems = []
    changed = 0
    for number, (first, second) in enumerate(zip(old, new), 1):
        if isinstance(first, str) or isinstance(second, str):
            if first != second:
                problems.append(f"{name}:{number}: line {first!r} became {second!r}")
            continue
        allowed = mask | (flag if number in off else 0)
        difference = first ^ second
        if difference & ~allowed:
            bits = [bit for bit in range(84) if (difference & ~allowed) >> bit & 1]
            where = " of a temporal-on frame's profile" if flag & difference & ~allowed else ""
            problems.append(f"{name}:{number}: bits {bits} changed outside the allowed tdata bits{where}")
        elif number in off and not second & flag:
            problems.append(f"{name}:{number}: bit {temporal[0]} is 0 in the profile of a temporal-off frame")
        elif difference:
            changed += 1
    summary = f"{name}: {beats} lines, {changed} with a changed flag, {flag_count(new, mask | flag)} flag-1 beats"
    if temporal:
        summary += f", {len(off)} in temporal-off profiles"
    return problems, summary


def check_new_expect(name, path, flag_bit, script):
    # a run that release 2.0 lacks: the flag is set exactly on the beats of temporal-off profiles
    entries = parse_expect(path)
    off, profiles = temporal_off_lines(script, path, entries)
    problems = []
    for number, entry in enumerate(entries, 1):
        if isinstance(entry, int) and bool(entry >> flag_bit & 1) != (number in off):
            state = "temporal-off" if number in off else "temporal-on"
            problems.append(f"{name}:{number}: bit {flag_bit} is {entry >> flag_bit & 1} in the profile of a "
                            f"{state} frame")
    return problems, f"{len(off)} beats in temporal-off profiles of {profiles}"


def compare_extended(name, before, after, mask, flag_bit):
    """A run that the later release lengthens: the earlier script up to its end line, its frames and its
    expected beats come first, and are compared as those of a kept run. The beats added are checked as a new
    run's, against the segments of the later script."""
    problems = []
    summaries = []
    old_script = read_lines(before / f"{name}.script")
    new_script = read_lines(after / f"{name}.script")
    if not old_script or new_script[:len(old_script) - 1] != old_script[:-1] or new_script[-1:] != old_script[-1:]:
        problems.append(f"{name}.script: the earlier script up to its last line is not where the later one starts, "
                        f"or the last lines differ")
    old_frames = read_lines(before / f"{name}.frames.hex")
    new_frames = read_lines(after / f"{name}.frames.hex")
    if new_frames[:len(old_frames)] != old_frames:
        problems.append(f"{name}.frames.hex: the earlier frames are not the first of the later ones")
    if problems:
        return problems, [f"{name}: lengthened, script or frames differ, not compared further"]
    summaries.append(f"{name}: lengthened, {len(new_script) - len(old_script)} script lines and "
                     f"{len(new_frames) - len(old_frames)} frame lines added")

    expect = f"{name}.expect.hex"
    old = parse_expect(before / expect)
    new = parse_expect(after / expect)
    if len(new) < len(old):
        return problems + [f"{expect}: {len(old)} lines before, {len(new)} after"], summaries
    temporal = None if flag_bit is None else (flag_bit, before / f"{name}.script")
    found, summary = compare_entries(expect, before / expect, old, new[:len(old)], mask, temporal)
    problems += found
    if summary:
        summaries.append(summary)
    added = [number for number in range(len(old) + 1, len(new) + 1) if isinstance(new[number - 1], int)]
    if len(added) != len(new) - len(old):
        problems.append(f"{expect}: a comment line among the beats added")
    summary = f"{expect}: {len(added)} beats added"
    if flag_bit is not None:
        off, _ = temporal_off_lines(after / f"{name}.script", after / expect, new)
        wrong = [number for number in added if bool(new[number - 1] >> flag_bit & 1) != (number in off)]
        if wrong:
            problems.append(f"{expect}:{wrong[0]}: bit {flag_bit} is {new[wrong[0] - 1] >> flag_bit & 1} in a "
                            f"{'temporal-off' if wrong[0] in off else 'temporal-on'} profile added "
                            f"({len(wrong)} such beats)")
        summary += f", {len(off & set(added))} in temporal-off profiles"
    summaries.append(summary)
    return problems, summaries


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


def compare(before, after, mask, flag_bit=None, extended=()):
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
    for run in extended:
        if not all((folder / f"{run}{suffix}").is_file() for folder in (before, after)
                   for suffix in (".script", ".frames.hex", ".expect.hex")):
            raise BadInput(f"--extended {run}: the run's files are not in both folders")
        found, added = compare_extended(run, before, after, mask, flag_bit)
        problems += found
        summaries += added
    for name in old_files:
        if not (after / name).is_file():
            problems.append(f"{name}: missing from {after}")
            continue
        if any(name.name == f"{run}{suffix}" for run in extended for suffix in (".script", ".frames.hex",
                                                                             ".expect.hex")):
            continue
        if name.name.endswith(".expect.hex"):
            temporal = None
            if flag_bit is not None:
                temporal = (flag_bit, before / name.with_name(name.name.replace(".expect.hex", ".script")))
            found, summary = compare_expect(name, before / name, after / name, mask, temporal)
        elif name.name == "rows.hex":
            found, summary = compare_rows(name, before / name, after / name)
        else:
            found, summary = compare_same(name, before / name, after / name)
        problems += found
        if summary:
            summaries.append(summary)

    # files only in after are new runs, read so a bad line still stops the comparison
    flag = 0 if flag_bit is None else 1 << flag_bit
    for name in sorted(set(new_files) - set(old_files)):
        if name.name.endswith(".expect.hex"):
            entries = parse_expect(after / name)
            beats = sum(1 for entry in entries if isinstance(entry, int))
            summary = f"{name}: new, {beats} lines, {flag_count(entries, mask | flag)} flag-1 beats"
            if flag_bit is not None:
                script = after / name.with_name(name.name.replace(".expect.hex", ".script"))
                found, placed = check_new_expect(name, after / name, flag_bit, script)
                problems += found
                summary += f", {placed}"
            summaries.append(summary)
        else:
            summaries.append(f"{name}: new, {len(read_lines(after / name))} lines")

    for name in new_files:
        if name.name.endswith(".expect.hex"):
            total += flag_count(parse_expect(after / name), mask | flag)
    return problems, summaries, total


def main():
    parser = argparse.ArgumentParser(description="compare two folders of bench cases")
    parser.add_argument("--before", required=True, type=Path)
    parser.add_argument("--after", required=True, type=Path)
    parser.add_argument("--bits", help="tdata bits that may change, e.g. 55 or 53,55")
    parser.add_argument("--no-temporal-bit", type=int, metavar="BIT",
                        help="tdata bit of the no-temporal-reference flag: it may change only in the profiles "
                             "of the first two complete frames after each pixel reset, and is 1 on their beats")
    parser.add_argument("--extended", action="append", default=[], metavar="RUN",
                        help="a run that the later release lengthens: the earlier files come first in the later "
                             "ones, and the beats added are checked as a new run's")
    arguments = parser.parse_args()
    if arguments.bits is None and arguments.no_temporal_bit is None:
        parser.error("give --bits, --no-temporal-bit or both")

    flag_bit = arguments.no_temporal_bit
    allowed = ",".join(text for text in (arguments.bits, None if flag_bit is None else
                                         f"{flag_bit} (temporal-off profiles)") if text)
    try:
        mask = parse_bits(arguments.bits) if arguments.bits is not None else 0
        if flag_bit is not None:
            if not 0 <= flag_bit < TDATA_BITS or mask >> flag_bit & 1:
                raise BadInput(f"--no-temporal-bit {flag_bit}: a tdata bit 0 to {TDATA_BITS - 1} not in --bits")
        problems, summaries, total = compare(arguments.before, arguments.after, mask, flag_bit,
                                             arguments.extended)
    except BadInput as error:
        print(f"BAD INPUT: {error}")
        return 2

    for summary in summaries:
        print(summary)
    print(f"flag-1 beats in all expect files of {arguments.after}: {total}")
    if problems:
        for problem in problems:
            print(f"DIFFERENCE {problem}")
        print(f"CASES DIFFER: {len(problems)} difference(s) outside tdata bits {allowed}")
        return 1
    print(f"CASES MATCH: only tdata bits {allowed} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
