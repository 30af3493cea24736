"""Compares the bench cases of a tree with fewer candidates per window-row to those of a tree with more."""

import argparse
import importlib.util
import re
import sys
from dataclasses import asdict
from pathlib import Path

import numpy as np

WORD = re.compile(r"[0-9a-fA-F]{21}")
ROW_WORD = re.compile(r"[0-9a-fA-F]{16}")
FRAME_WORD = re.compile(r"[0-9a-fA-F]{4}")
TLAST_BIT = 80
CASE_SUFFIXES = (".script", ".frames.hex", ".expect.hex")

# lines that the replay writes after the command before them
FOLLOWING = ("expect_cut", "ring_expect", "ring_expect_none")


class BadInput(Exception):
    pass


def read_lines(path):
    try:
        return path.read_bytes().decode("ascii").splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise BadInput(f"{path}: cannot be read as text ({error})")


def load_module(name, path, replaced=None):
    if not path.is_file():
        raise BadInput(f"{path}: no such file")
    saved = {key: sys.modules.get(key) for key in (replaced or {})}
    sys.modules.update(replaced or {})
    try:
        spec = importlib.util.spec_from_file_location(name, path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
    except Exception as error:
        raise BadInput(f"{path}: cannot be loaded ({type(error).__name__}: {error})")
    finally:
        for key, value in saved.items():
            if value is None:
                sys.modules.pop(key, None)
            else:
                sys.modules[key] = value
    return module


def tree_and_cases(path):
    # a tree folder, or the tests/cases folder of one
    if (path / "model" / "height_model.py").is_file():
        return path, path / "tests" / "cases"
    if (path.parent.parent / "model" / "height_model.py").is_file():
        return path.parent.parent, path
    raise BadInput(f"{path}: neither a tree with model/height_model.py nor the tests/cases folder of one")


# case files

def parse_expect(path):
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


def expect_profiles(path, entries):
    """(line numbers, tag) of each profile, ended by the beat with tlast."""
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


def parse_rows(path, pixels):
    words = []
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if text.startswith("//"):
            continue
        if not ROW_WORD.fullmatch(text):
            raise BadInput(f"{path}:{number}: not a 64-bit pixel word: {line!r}")
        words.append(int(text, 16))
    beats = pixels // 8
    if not words or len(words) % beats:
        raise BadInput(f"{path}: {len(words)} words is not a whole number of {beats}-beat window-rows")
    data = np.array(words, dtype=np.uint64).reshape(-1, beats, 1)
    lanes = (data >> (8 * np.arange(8, dtype=np.uint64))) & np.uint64(0xFF)
    return lanes.reshape(-1, pixels).astype(np.int64)


def parse_frames(path, rows, patterns):
    values = []
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if text.startswith("//"):
            continue
        if not FRAME_WORD.fullmatch(text):
            raise BadInput(f"{path}:{number}: not a 16-bit pattern index: {line!r}")
        values.append(int(text, 16))
    if not values or len(values) % (2 * rows):
        raise BadInput(f"{path}: {len(values)} entries is not a whole number of frames")
    scenes = np.array(values, dtype=np.int64).reshape(-1, rows, 2)
    if scenes.max() >= patterns:
        raise BadInput(f"{path}: pattern {scenes.max()} is beyond the {patterns} of the rows file")
    return list(scenes)


# replay of a script through the generator's frame-level interpreter

class FrameRecorder:
    """Stands in for the model's engine: the replay needs the frames, not their profiles."""

    def __init__(self, model):
        self.model = model
        self.complete_frames = 0

    def pixel_reset(self):
        self.complete_frames = 0

    def run_frame(self, frame, config, frame_tag):
        self.complete_frames += 1
        return self.model.FrameResult([], [], [self.model.Beat(0, 0, False)] * self.model.ROWS)


def replay(generator, name, patterns, scenes, script):
    class Replay(generator.Run):
        def complete_frame(self, frame_index, tag):
            self.completed.append({"frame": frame_index, "tag": tag, "config": self.frame_config,
                                   "order": self.engine.complete_frames, "segment": self.segment,
                                   "profile": len(self.profiles)})
            super().complete_frame(frame_index, tag)

        def pixel_reset(self, cycles):
            super().pixel_reset(cycles)
            self.segment += 1

    holder = type("Patterns", (), {})()
    holder.rows = list(patterns.astype(np.uint8))
    run = Replay(name, holder, scenes)
    run.engine = FrameRecorder(generator.model)
    run.completed = []
    run.segment = 0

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


def dispatch(run, command, words):
    numbers = [int(word) for word in words[1:]] if command in (
        "idle", "ready", "ready_hold", "beats", "pixel_reset", "ring_reset", "ring_reset_burst") else None
    hexes = [int(word, 16) for word in words[1:]] if command.startswith("ring_") and command not in (
        "ring_reset", "ring_reset_burst", "ring_reset_in_packet") else None
    if command == "idle":
        run.idle(*numbers)
    elif command == "ready":
        run.set_ready(*numbers)
    elif command == "ready_hold":
        run.ready_hold(*numbers)
    elif command == "beats":
        run.beats(*numbers)
    elif command == "pixel_reset":
        run.pixel_reset(*numbers)
    elif command == "ring_reset":
        run.ring_reset(*numbers)
    elif command == "ring_reset_burst":
        run.ring_reset_burst(*numbers)
    elif command == "ring_reset_in_packet":
        run.ring_reset_in_packet(int(words[1], 16), int(words[2], 16), int(words[3]))
    elif command == "frame":
        options = dict(zip(words[3::2], (int(word) for word in words[4::2])))
        if set(options) - {"rows", "skip"} or len(words) % 2 == 0:
            raise ValueError("options are rows and skip")
        run.frame(int(words[1]), int(words[2]), rows=options.get("rows"), skip=options.get("skip", 0))
    elif command == "frame_gaps":
        run.frame_gaps(int(words[1]), int(words[2]), int(words[3]))
    elif command == "ring_write":
        run.ring_write(*hexes)
    elif command == "ring_write_refused":
        run.ring_write(*hexes, expect="refused")
    elif command == "ring_write_any":
        run.ring_write(*hexes, expect="any")
    elif command == "ring_commit":
        run.ring_commit()
    elif command == "ring_wait":
        run.ring_wait()
    elif command == "ring_read":
        run.ring_read(hexes[0])
    elif command == "ring_send":
        run.ring_send(*hexes)
    elif command == "wait_output":
        run.wait_output()
    elif command == "end":
        run.end()
    else:
        raise ValueError(f"unknown command {command}")


# candidates and groups of each window-row

def window_samples(model, patterns, scene):
    # the smoother's rows above and below, with copies at the frame edges, give each row its samples
    frame = patterns[scene]
    return model.derivative(model.smooth(frame))


def candidate_tuple(candidate):
    return (candidate.present, candidate.position, candidate.strength, candidate.width)


class Models:
    def __init__(self, before, after, generator):
        self.before = before
        self.after = after
        self.generator = generator
        self.kept = after.CANDIDATES
        self.cache = {}

    def row_figures(self, samples, config, window):
        """(groups before ranking, whether the lists agree) of one window-row."""
        key = (samples.tobytes(), window, config.window_enable >> window & 1, config.positive_threshold[window],
               config.negative_threshold[window])
        if key not in self.cache:
            before_config = self.before.FrameConfig(**asdict(config))
            longer = self.before.window_candidates(samples, before_config, window)
            shorter = self.after.window_candidates(samples, config, window)
            agree = (len(longer) == self.before.CANDIDATES and len(shorter) == self.kept
                     and [candidate_tuple(c) for c in shorter] == [candidate_tuple(c) for c in longer[:self.kept]])
            groups = 0
            if key[2]:
                groups = len(self.after.find_groups_fast(samples, config.positive_threshold[window],
                                                         config.negative_threshold[window]))
            self.cache[key] = (groups, agree)
        return self.cache[key]


def frame_figures(models, samples, config):
    """Most groups in a window-row, window-rows at or above the kept count and above it, disagreeing rows."""
    most = 0
    at_least = 0
    above = 0
    disagree = []
    for row in range(samples.shape[0]):
        for window in range(2):
            groups, agree = models.row_figures(samples[row, window], config, window)
            most = max(most, groups)
            at_least += groups >= models.kept
            above += groups > models.kept
            if not agree:
                disagree.append((row, window))
    return most, at_least, above, disagree


# one case

def compare_case(name, before, after, models, patterns):
    problems = []
    for suffix in (".script", ".frames.hex"):
        if (before / f"{name}{suffix}").read_bytes() != (after / f"{name}{suffix}").read_bytes():
            problems.append(f"{name}{suffix}: not byte-identical")
    if problems:
        return problems, f"{name}: frames or script differ, not compared further"

    model = models.after
    scenes = parse_frames(after / f"{name}.frames.hex", model.ROWS, len(patterns))
    run = replay(models.generator, name, patterns, scenes, after / f"{name}.script")

    # every frame of the file under every configuration that a complete frame of the run used
    configs = list({record["config"]: None for record in run.completed}) or [model.FrameConfig()]
    figures = {}
    for index, scene in enumerate(scenes):
        samples = window_samples(model, patterns, scene)
        for config in configs:
            figures[index, config] = frame_figures(models, samples, config)
            disagree = figures[index, config][3]
            if disagree:
                row, window = disagree[0]
                problems.append(f"{name}: frame {index}: in {len(disagree)} window-rows the {models.kept} candidates "
                                f"are not the first of the {models.before.CANDIDATES}, first at row {row}, "
                                f"window {window}")

    # a profile may change when a frame on its temporal chain has a window-row of kept-count groups
    wide = [figures[record["frame"], record["config"]][0] >= models.kept for record in run.completed]
    allowed = []
    for position, record in enumerate(run.completed):
        chain = [other for other, earlier in zip(wide, run.completed[:position + 1])
                 if earlier["segment"] == record["segment"] and earlier["order"] % 2 == record["order"] % 2]
        allowed.append(any(chain))
    rows_at_least = sum(figures[r["frame"], r["config"]][1] for r in run.completed)
    rows_above = sum(figures[r["frame"], r["config"]][2] for r in run.completed)

    old = parse_expect(before / f"{name}.expect.hex")
    new = parse_expect(after / f"{name}.expect.hex")
    sent = [(record, permitted) for record, permitted in zip(run.completed, allowed)
            if not run.profiles[record["profile"]].cut]
    old_profiles = expect_profiles(before / f"{name}.expect.hex", old)
    new_profiles = expect_profiles(after / f"{name}.expect.hex", new)
    if len(old) != len(new) or [len(lines) for lines, _ in old_profiles] != [len(lines) for lines, _ in new_profiles]:
        problems.append(f"{name}: {len(old)} lines in {len(old_profiles)} profiles before, {len(new)} lines in "
                        f"{len(new_profiles)} profiles after")
        return problems, f"{name}: beat counts differ"
    if len(new_profiles) != len(sent):
        raise BadInput(f"{after / name}.expect.hex: {len(new_profiles)} profiles, the script sends {len(sent)}")

    differing = []
    for index, ((lines, tag), (record, permitted)) in enumerate(zip(new_profiles, sent), 1):
        profile = run.profiles[record["profile"]]
        if tag != record["tag"] or len(lines) != len(profile.beats):
            raise BadInput(f"{after / name}.expect.hex:{lines[0]}: profile {index} (tag {tag}, {len(lines)} beats) "
                           f"is not the script's frame of tag {record['tag']}")
        changed = [number for number in lines if old[number - 1] != new[number - 1]]
        if changed:
            differing.append(index)
            if not permitted:
                problems.append(f"{name}.expect.hex:{changed[0]}: profile {index} (tag {tag}, frame "
                                f"{record['frame']}) changed in {len(changed)} beats, but no frame on its temporal "
                                f"chain has a window-row of {models.kept} or more groups")
    for number, (first, second) in enumerate(zip(old, new), 1):
        if isinstance(first, str) or isinstance(second, str):
            if first != second:
                problems.append(f"{name}.expect.hex:{number}: line {first!r} became {second!r}")

    permitted = [index for index, (_, allowed_here) in enumerate(sent, 1) if allowed_here]
    summary = (f"{name}: {len(sent)} profiles, differing {differing or 'none'}, allowed {permitted or 'none'}; "
               f"window-rows of complete frames with >= {models.kept} groups: {rows_at_least}, "
               f">= {models.kept + 1}: {rows_above}")
    return problems, summary


def compare(before_tree, before_cases, after_tree, after_cases):
    for folder in (before_cases, after_cases):
        if not folder.is_dir():
            raise BadInput(f"{folder}: no such folder")
    before_model = load_module("height_model_before", before_tree / "model" / "height_model.py")
    after_model = load_module("height_model_after", after_tree / "model" / "height_model.py")
    generator = load_module("gen_cases_after", after_tree / "model" / "gen_cases.py", {"height_model": after_model})
    if after_model.CANDIDATES >= before_model.CANDIDATES:
        raise BadInput(f"the after tree keeps {after_model.CANDIDATES} candidates, the before tree "
                       f"{before_model.CANDIDATES}: after must keep fewer")
    models = Models(before_model, after_model, generator)

    def names(folder):
        return {path.name[:-len(suffix)] for path in folder.iterdir() for suffix in CASE_SUFFIXES
                if path.name.endswith(suffix)}

    problems = []
    old_names = names(before_cases)
    new_names = names(after_cases)
    if not old_names:
        raise BadInput(f"{before_cases}: no cases")
    for name in sorted(old_names ^ new_names):
        problems.append(f"{name}: a case of only one of the folders")
    for name in sorted(old_names & new_names):
        for suffix in CASE_SUFFIXES:
            if not (before_cases / f"{name}{suffix}").is_file() or not (after_cases / f"{name}{suffix}").is_file():
                raise BadInput(f"{name}{suffix}: missing")

    if (before_cases / "rows.hex").read_bytes() != (after_cases / "rows.hex").read_bytes():
        problems.append("rows.hex: not byte-identical")
        return problems, []
    patterns = parse_rows(after_cases / "rows.hex", after_model.WINDOW_PIXELS)

    summaries = []
    for name in sorted(old_names & new_names):
        found, summary = compare_case(name, before_cases, after_cases, models, patterns)
        problems += found
        summaries.append(summary)
    return problems, summaries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, type=Path, help="tree with more candidates, or its tests/cases")
    parser.add_argument("--after", required=True, type=Path, help="tree with fewer candidates, or its tests/cases")
    parser.add_argument("--before-cases", type=Path, help="case folder to read instead of the before tree's")
    parser.add_argument("--after-cases", type=Path, help="case folder to read instead of the after tree's")
    arguments = parser.parse_args()

    try:
        before_tree, before_cases = tree_and_cases(arguments.before)
        after_tree, after_cases = tree_and_cases(arguments.after)
        problems, summaries = compare(before_tree, arguments.before_cases or before_cases, after_tree,
                                      arguments.after_cases or after_cases)
    except BadInput as error:
        print(f"BAD INPUT: {error}")
        return 2

    for summary in summaries:
        print(summary)
    if problems:
        for problem in problems:
            print(f"DIFFERENCE {problem}")
        print(f"CASES DIFFER: {len(problems)} difference(s) outside the profiles that the smaller list may change")
        return 1
    print("CASES MATCH: the shorter lists are prefixes of the longer, and only profiles on a chain with a full "
          "window-row changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
