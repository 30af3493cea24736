"""Compares the bench cases of release 3.1 to those of release 3.0: bit 54, the list-full flag, is the only change."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from compare_k4_cases import (CASE_SUFFIXES, BadInput, dispatch, expect_profiles, load_module, parse_expect,
                              parse_frames, parse_rows, read_lines, tree_and_cases, window_samples, FOLLOWING)

FLAG_BIT = 54
FULL_GROUPS = 4

# runs changed for release 3.0's open tests: the write timed into the reload and the one-cycle reset
# (reset_pixel_odd), the tie at the fourth place, the weaker group of a beat on the path and the held flag (ranking)
CHANGED_RUNS = "reset_pixel_odd,ranking"


# replay of a script through the after tree's generator, with its model or without

def replay(generator, name, patterns, scenes, script, with_model):
    class Replay(generator.Run):
        def complete_frame(self, frame_index, tag):
            self.completed.append({"frame": frame_index, "tag": tag, "config": self.frame_config,
                                   "profile": len(self.profiles)})
            super().complete_frame(frame_index, tag)

    class FrameRecorder:
        # the bit-54 rule needs the frames and their configurations, not their profiles
        def __init__(self):
            self.complete_frames = 0

        def pixel_reset(self):
            self.complete_frames = 0

        def run_frame(self, frame, config, frame_tag):
            self.complete_frames += 1
            return generator.model.FrameResult([], [], [generator.model.Beat(0, 0, False)] * generator.model.ROWS)

    holder = type("Patterns", (), {})()
    holder.rows = list(patterns.astype(np.uint8))
    run = Replay(name, holder, scenes)
    if not with_model:
        run.engine = FrameRecorder()
    run.completed = []

    lines = [line for line in read_lines(script) if line.strip() and not line.startswith("#")]
    number = 0
    while number < len(lines):
        words = lines[number].split()
        command = words[0]
        if command == "expect_cut" and number + 1 < len(lines):
            words = lines[number + 1].split()
            command = words[0]
        if command in FOLLOWING:
            raise BadInput(f"{script}: {lines[number]!r} follows no command that writes it")
        before = len(run.lines)
        try:
            dispatch(run, command, words)
        except (ValueError, IndexError) as error:
            raise BadInput(f"{script}: unreadable line {lines[number]!r} ({error})")
        except generator.RaceError as error:
            raise BadInput(f"{script}: the replay stops at {lines[number]!r}: {error}")
        written = run.lines[before:]
        if written != lines[number:number + len(written)]:
            raise BadInput(f"{script}: the replay writes {written} where the script has "
                           f"{lines[number:number + len(written)]}")
        number += len(written)
    return run


# groups of each window-row, as release 3.0's comparison counts them

class Groups:
    def __init__(self, model, patterns):
        self.model = model
        self.patterns = patterns
        self.cache = {}

    def full_rows(self, scene, config):
        """Rows with at least FULL_GROUPS groups in an enabled window."""
        key = (scene.tobytes(), config)
        if key not in self.cache:
            samples = window_samples(self.model, self.patterns, scene)
            full = set()
            for row in range(samples.shape[0]):
                for window in range(2):
                    if not config.window_enable >> window & 1:
                        continue
                    groups = self.model.find_groups_fast(samples[row, window], config.positive_threshold[window],
                                                         config.negative_threshold[window])
                    if len(groups) >= FULL_GROUPS:
                        full.add(row)
            self.cache[key] = full
        return self.cache[key]


def check_flag(name, path, entries, run, scenes, groups):
    """Bit 54 of every beat against the groups of its row; returns problems and the flagged beat count."""
    problems = []
    profiles = expect_profiles(path, entries)
    sent = [record for record in run.completed if not run.profiles[record["profile"]].cut]
    if len(profiles) != len(sent):
        raise BadInput(f"{path}: {len(profiles)} profiles, the script sends {len(sent)}")
    flagged = 0
    wrong = []
    for index, ((lines, tag), record) in enumerate(zip(profiles, sent), 1):
        profile = run.profiles[record["profile"]]
        if tag != record["tag"] or len(lines) != len(profile.beats):
            raise BadInput(f"{path}:{lines[0]}: profile {index} (tag {tag}, {len(lines)} beats) is not the "
                           f"script's frame of tag {record['tag']}")
        full = groups.full_rows(scenes[record["frame"]], record["config"])
        for number in lines:
            row = entries[number - 1] >> 68 & 0x3FF
            flag = entries[number - 1] >> FLAG_BIT & 1
            flagged += flag
            if flag != (row in full):
                wrong.append((number, row, flag))
    if wrong:
        number, row, flag = wrong[0]
        problems.append(f"{name}.expect.hex:{number}: bit 54 is {flag} on row {row}, which has "
                        f"{'fewer than' if flag else 'at least'} {FULL_GROUPS} groups in an enabled window "
                        f"({len(wrong)} such beats)")
    return problems, flagged


# one case

def compare_kept(name, before, after, generator, groups, patterns):
    """A run that release 3.1 leaves unchanged: release 3.0's files but for bit 54, and the bit-54 rule."""
    problems = []
    for suffix in (".script", ".frames.hex"):
        if (before / f"{name}{suffix}").read_bytes() != (after / f"{name}{suffix}").read_bytes():
            problems.append(f"{name}{suffix}: not byte-identical, and the run is not listed as changed")
    if problems:
        return problems, f"{name}: frames or script differ, not compared further"

    old = parse_expect(before / f"{name}.expect.hex")
    new = parse_expect(after / f"{name}.expect.hex")
    if len(old) != len(new):
        return [f"{name}.expect.hex: {len(old)} lines before, {len(new)} after"], f"{name}: line counts differ"
    for number, (first, second) in enumerate(zip(old, new), 1):
        if isinstance(first, str) or isinstance(second, str):
            if first != second:
                problems.append(f"{name}.expect.hex:{number}: line {first!r} became {second!r}")
        elif first >> FLAG_BIT & 1:
            problems.append(f"{name}.expect.hex:{number}: release 3.0's beat has bit 54 set")
        elif (first ^ second) & ~(1 << FLAG_BIT):
            problems.append(f"{name}.expect.hex:{number}: bits other than 54 changed ({first:021x} became "
                            f"{second:021x})")

    scenes = parse_frames(after / f"{name}.frames.hex", generator.model.ROWS, len(patterns))
    run = replay(generator, name, patterns, scenes, after / f"{name}.script", with_model=False)
    found, flagged = check_flag(name, after / f"{name}.expect.hex", new, run, scenes, groups)
    problems += found
    beats = sum(1 for entry in new if isinstance(entry, int))
    return problems, f"{name}: kept, {beats} beats, bit 54 set on {flagged}"


def compare_changed(name, after, generator, groups, patterns):
    """A run changed for release 3.1's tests: the model's beats for its script, and the bit-54 rule."""
    problems = []
    path = after / f"{name}.expect.hex"
    entries = parse_expect(path)
    scenes = parse_frames(after / f"{name}.frames.hex", generator.model.ROWS, len(patterns))
    run = replay(generator, name, patterns, scenes, after / f"{name}.script", with_model=True)
    modelled = [beat.expect_word() for beat in run.expected_beats()]
    written = [entry for entry in entries if isinstance(entry, int)]
    if modelled != written:
        first = next((i for i, (a, b) in enumerate(zip(modelled, written)) if a != b), min(len(modelled), len(written)))
        problems.append(f"{name}.expect.hex: beat {first + 1} differs from the model's for the script "
                        f"({len(written)} beats written, {len(modelled)} modelled)")
    found, flagged = check_flag(name, path, entries, run, scenes, groups)
    problems += found
    return problems, f"{name}: changed, {len(written)} beats, bit 54 set on {flagged}"


def compare(before_tree, before_cases, after_tree, after_cases, changed):
    for folder in (before_cases, after_cases):
        if not folder.is_dir():
            raise BadInput(f"{folder}: no such folder")
    before_model = load_module("height_model_before", before_tree / "model" / "height_model.py")
    after_model = load_module("height_model_after", after_tree / "model" / "height_model.py")
    generator = load_module("gen_cases_after", after_tree / "model" / "gen_cases.py", {"height_model": after_model})
    if before_model.CANDIDATES != FULL_GROUPS or after_model.CANDIDATES != FULL_GROUPS:
        raise BadInput(f"both trees must keep {FULL_GROUPS} candidates, they keep {before_model.CANDIDATES} and "
                       f"{after_model.CANDIDATES}")

    def names(folder):
        return {path.name[:-len(suffix)] for path in folder.iterdir() for suffix in CASE_SUFFIXES
                if path.name.endswith(suffix)}

    problems = []
    old_names = names(before_cases)
    new_names = names(after_cases)
    if not old_names:
        raise BadInput(f"{before_cases}: no cases")
    unknown = sorted(changed - (old_names | new_names))
    if unknown:
        raise BadInput(f"{', '.join(unknown)}: listed as changed, but a case of neither folder")
    for name in sorted((old_names ^ new_names) - changed):
        problems.append(f"{name}: a case of only one of the folders, and not listed as changed")
    for name in sorted(new_names):
        for suffix in CASE_SUFFIXES:
            if not (after_cases / f"{name}{suffix}").is_file():
                raise BadInput(f"{after_cases / name}{suffix}: missing")
    for name in sorted(old_names - changed):
        for suffix in CASE_SUFFIXES:
            if not (before_cases / f"{name}{suffix}").is_file():
                raise BadInput(f"{before_cases / name}{suffix}: missing")

    # new patterns are only appended, so the frames of a kept run show the same pixels
    old_rows = parse_rows(before_cases / "rows.hex", after_model.WINDOW_PIXELS)
    patterns = parse_rows(after_cases / "rows.hex", after_model.WINDOW_PIXELS)
    if len(patterns) < len(old_rows) or not np.array_equal(patterns[:len(old_rows)], old_rows):
        problems.append(f"rows.hex: release 3.0's {len(old_rows)} patterns are not the first of the "
                        f"{len(patterns)} after")
        return problems, []

    groups = Groups(after_model, patterns)
    summaries = []
    for name in sorted(new_names):
        if name in changed:
            found, summary = compare_changed(name, after_cases, generator, groups, patterns)
        elif name in old_names:
            found, summary = compare_kept(name, before_cases, after_cases, generator, groups, patterns)
        else:
            continue
        problems += found
        summaries.append(summary)
    return problems, summaries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, type=Path, help="release 3.0's tree, or its tests/cases")
    parser.add_argument("--after", required=True, type=Path, help="release 3.1's tree, or its tests/cases")
    parser.add_argument("--after-cases", type=Path, help="case folder to read instead of the after tree's")
    parser.add_argument("--changed", default=CHANGED_RUNS,
                        help=f"comma-separated runs that release 3.1 changed or merged (default {CHANGED_RUNS})")
    arguments = parser.parse_args()
    changed = {name for name in arguments.changed.split(",") if name}

    try:
        before_tree, before_cases = tree_and_cases(arguments.before)
        after_tree, after_cases = tree_and_cases(arguments.after)
        problems, summaries = compare(before_tree, before_cases, after_tree, arguments.after_cases or after_cases,
                                      changed)
    except BadInput as error:
        print(f"BAD INPUT: {error}")
        return 2

    for summary in summaries:
        print(summary)
    if problems:
        for problem in problems:
            print(f"DIFFERENCE {problem}")
        print(f"CASES DIFFER: {len(problems)} difference(s) from release 3.0's cases and the bit-54 rule")
        return 1
    print("CASES MATCH: kept runs differ from release 3.0's only in bit 54, changed runs follow the model, and bit "
          "54 marks exactly the rows with a full list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
