"""Bit-exact frame-level reference model of the height engine.

The arithmetic follows the block specification : row
smoother, derivative filter, peak unit, path cost, slot words, backtrack,
height history and output beats.  Engine keeps the state that links frames
(complete-frame parity, history halves, temporal enable) between pixel resets.
"""

import re
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np


def package_candidates():
    # K is set once, in the RTL package, so the model reads it from there
    package = Path(__file__).resolve().parent.parent / "rtl" / "height_engine_pkg.sv"
    found = re.search(r"localparam\s+int\s+K\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise RuntimeError(f"no K in {package}")
    return int(found[1])


CANDIDATES = package_candidates()
ROWS = 1024
WINDOW_PIXELS = 256
BEATS_PER_WINDOW_ROW = 32

DERIVATIVE_TAPS = (86, -142, -193, -126, 0, 126, 193, 142, -86)
COST_LIMIT = 65535
STRENGTH_FULL = (1 << 20) - 1

REGISTER_RESET = {
    0x00: 0x48,
    0x01: 0x03,
    0x02: 0x00, 0x03: 0x20,
    0x04: 0x00, 0x05: 0x20,
    0x06: 0x00, 0x07: 0x40, 0x08: 0x00,
    0x09: 0x00, 0x0A: 0x40, 0x0B: 0x00,
    0x0C: 0x00, 0x0D: 0x40, 0x0E: 0x00,
    0x0F: 0x00, 0x10: 0x40, 0x11: 0x00,
    0x12: 16,
    0x13: 8,
    0x14: 4,
    0x15: 64,
    0x16: 8,
}

# writable bits of each read-write register
REGISTER_MASK = {
    0x01: 0x03,
    0x02: 0xFF, 0x03: 0x3F,
    0x04: 0xFF, 0x05: 0x3F,
    0x06: 0xFF, 0x07: 0xFF, 0x08: 0x0F,
    0x09: 0xFF, 0x0A: 0xFF, 0x0B: 0x0F,
    0x0C: 0xFF, 0x0D: 0xFF, 0x0E: 0x0F,
    0x0F: 0xFF, 0x10: 0xFF, 0x11: 0x0F,
    0x12: 0xFF, 0x13: 0xFF, 0x14: 0xFF, 0x15: 0xFF, 0x16: 0xFF,
}


@dataclass(frozen=True)
class FrameConfig:
    window_enable: int = 0x3
    reference: tuple = (0x2000, 0x2000)
    positive_threshold: tuple = (0x04000, 0x04000)
    negative_threshold: tuple = (0x04000, 0x04000)
    weight_strength: int = 16
    weight_spatial: int = 8
    weight_temporal: int = 4
    weight_gap: int = 64
    fuse_tolerance: int = 8


def config_from_registers(registers):
    """Frame configuration held by a set of ring registers (address -> byte)."""
    value = dict(REGISTER_RESET)
    value.update(registers)

    def little(address, count):
        total = 0
        for i in range(count):
            total |= value[address + i] << (8 * i)
        return total

    return FrameConfig(
        window_enable=value[0x01] & 0x3,
        reference=(little(0x02, 2) & 0x3FFF, little(0x04, 2) & 0x3FFF),
        positive_threshold=(little(0x06, 3) & 0xFFFFF, little(0x0C, 3) & 0xFFFFF),
        negative_threshold=(little(0x09, 3) & 0xFFFFF, little(0x0F, 3) & 0xFFFFF),
        weight_strength=value[0x12],
        weight_spatial=value[0x13],
        weight_temporal=value[0x14],
        weight_gap=value[0x15],
        fuse_tolerance=value[0x16],
    )


def sat16(value):
    return value if value < COST_LIMIT else COST_LIMIT


# row smoother and derivative

def smooth(frame):
    """[1 2 1] across rows with copies of rows 0 and 1023; frame is (rows, 2, 256)."""
    x = np.asarray(frame, dtype=np.int64)
    above = np.concatenate((x[:1], x[:-1]), axis=0)
    below = np.concatenate((x[1:], x[-1:]), axis=0)
    return above + 2 * x + below


def derivative(samples):
    """9-tap first derivative along the last axis with edge copies (signed, 21 bits)."""
    s = np.asarray(samples, dtype=np.int64)
    width = s.shape[-1]
    padded = np.concatenate(
        (np.repeat(s[..., :1], 4, axis=-1), s, np.repeat(s[..., -1:], 4, axis=-1)), axis=-1)
    result = np.zeros_like(s)
    for tap, coefficient in enumerate(DERIVATIVE_TAPS):
        if coefficient:
            result += coefficient * padded[..., tap:tap + width]
    return result


# peak unit

@dataclass(frozen=True)
class Group:
    strength: int
    crossing_sum: int
    crossing_count: int
    width: int

    @property
    def position(self):
        return self.crossing_sum // self.crossing_count


def crossing_offset(previous, current):
    """Crossing between sample n-1 (previous >= 0) and n (current < 0), in 1/64 pixel from n-1."""
    return (64 * previous) // (previous - current)


def find_groups(samples, positive_threshold, negative_threshold):
    """Closed groups of one window-row, in the order they close."""
    d = [int(v) for v in samples]
    groups = []
    is_open = False
    start = strength = crossing_sum = crossing_count = 0
    for n, value in enumerate(d):
        if not is_open:
            if value > positive_threshold:
                is_open = True
                start = n
                strength = value
                crossing_sum = 0
                crossing_count = 0
            continue
        previous = d[n - 1]
        if previous >= 0 and value < 0:
            crossing_sum += 64 * (n - 1) + crossing_offset(previous, value)
            crossing_count += 1
        if value > strength:
            strength = value
        if value < -negative_threshold:
            groups.append(Group(strength, crossing_sum, crossing_count, n - start + 1))
            is_open = False
    return groups


def find_groups_fast(samples, positive_threshold, negative_threshold):
    """Same result as find_groups, searching with numpy between events."""
    d = np.asarray(samples, dtype=np.int64)
    rising = np.flatnonzero(d > positive_threshold)
    if rising.size == 0:
        return []
    falling = np.flatnonzero(d < -negative_threshold)
    crossing = np.flatnonzero((d[:-1] >= 0) & (d[1:] < 0)) + 1
    groups = []
    start_index = 0
    while True:
        following = rising[np.searchsorted(rising, start_index):]
        if following.size == 0:
            break
        start = int(following[0])
        closing = falling[np.searchsorted(falling, start, side="right"):]
        if closing.size == 0:
            break
        close = int(closing[0])
        inside = crossing[(crossing > start) & (crossing <= close)]
        crossing_sum = 0
        for n in inside:
            n = int(n)
            crossing_sum += 64 * (n - 1) + crossing_offset(int(d[n - 1]), int(d[n]))
        strength = int(d[start:close + 1].max())
        groups.append(Group(strength, crossing_sum, int(inside.size), close - start + 1))
        start_index = close + 1
    return groups


def rank_groups(groups, candidates=CANDIDATES):
    """Top-K by strength; on equal strength the group that closed first ranks higher."""
    ordered = sorted(range(len(groups)), key=lambda i: (-groups[i].strength, i))
    return [groups[i] for i in ordered[:candidates]]


@dataclass(frozen=True)
class Candidate:
    present: bool = False
    position: int = 0
    strength: int = 0
    width: int = 0


EMPTY = Candidate()


def window_candidates(samples, config, window, candidates=CANDIDATES):
    if not (config.window_enable >> window) & 1:
        return [EMPTY] * candidates
    groups = find_groups_fast(samples, config.positive_threshold[window],
                              config.negative_threshold[window])
    ranked = [Candidate(True, g.position, g.strength, g.width) for g in rank_groups(groups, candidates)]
    return ranked + [EMPTY] * (candidates - len(ranked))


# path cost

def own_cost(candidate, config):
    if candidate.present:
        return config.weight_strength * ((STRENGTH_FULL - candidate.strength) >> 12)
    return config.weight_gap * 256


def distance_cost(weight, first, second):
    return weight * min(abs(first - second) >> 4, 255)


def path_cost(rows, config, history=None, temporal_on=False):
    """Dynamic program of one wavelength; rows[r] is the candidate list of point r.

    history is a list of (position, confidence) per row of the frame two complete
    frames before.  Returns the backpointers per row and the final pointer.
    """
    count = len(rows[0])
    backpointers = []
    costs = None
    previous = None
    for r, row in enumerate(rows):
        own = [own_cost(c, config) for c in row]
        temporal = [0] * count
        if temporal_on and history is not None:
            history_position, history_confidence = history[r]
            if history_confidence > 0:
                temporal = [distance_cost(config.weight_temporal, c.position, history_position)
                            if c.present else 0 for c in row]
        if r == 0:
            total = [sat16(sat16(own[j]) + temporal[j]) for j in range(count)]
            pointers = [0] * count
        else:
            total = []
            pointers = []
            for j, current in enumerate(row):
                best = None
                best_index = 0
                for i, earlier in enumerate(previous):
                    spatial = 0
                    if earlier.present and current.present:
                        spatial = distance_cost(config.weight_spatial, current.position, earlier.position)
                    value = sat16(costs[i] + spatial)
                    if best is None or value < best:
                        best = value
                        best_index = i
                total.append(sat16(sat16(best + own[j]) + temporal[j]))
                pointers.append(best_index)
        least = min(total)
        costs = [t - least for t in total]
        backpointers.append(pointers)
        previous = row
    final = costs.index(0)
    return backpointers, final


# slot word, backtrack, history and output

def strength_code(strength):
    return min(strength >> 6, 4095)


def slot_word(candidate, backpointer):
    if not candidate.present:
        return backpointer << 35
    word = candidate.position & 0x3FFF
    word |= strength_code(candidate.strength) << 14
    word |= min(candidate.width, 255) << 26
    word |= 1 << 34
    word |= backpointer << 35
    return word


def slot_address(row, window, parity):
    linear = 2 * row + window
    return linear if parity == 0 else 2047 - linear


def unpack_slot(word):
    return {
        "position": word & 0x3FFF,
        "code": (word >> 14) & 0xFFF,
        "width": (word >> 26) & 0xFF,
        "present": (word >> 34) & 1,
        "backpointer": (word >> 35) & 0x7,
    }


def height_entry(word):
    fields = unpack_slot(word)
    if not fields["present"]:
        return 0, 0
    return fields["position"], max(1, fields["code"] >> 7)


def backtrack(slot_words, final_pointer):
    """slot_words[r][k] of one wavelength; returns (position, confidence) per row."""
    heights = [None] * len(slot_words)
    pointer = final_pointer
    for r in range(len(slot_words) - 1, -1, -1):
        chosen = slot_words[r][pointer]
        heights[r] = height_entry(chosen)
        pointer = unpack_slot(chosen)["backpointer"]
    return heights


def history_word(entry0, entry1):
    (position0, confidence0), (position1, confidence1) = entry0, entry1
    return position0 | confidence0 << 14 | position1 << 19 | confidence1 << 33


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def output_beat(entry0, entry1, row, frame_tag, config, last):
    (position0, confidence0), (position1, confidence1) = entry0, entry1
    height0 = position0 - config.reference[0] if confidence0 > 0 else 0
    height1 = position1 - config.reference[1] if confidence1 > 0 else 0
    if confidence0 > 0 and confidence1 > 0:
        if abs(height0 - height1) <= 16 * config.fuse_tolerance:
            fused = (height0 + height1) // 2
        else:
            fused = height1 if confidence1 > confidence0 else height0
    elif confidence0 > 0:
        fused = height0
    elif confidence1 > 0:
        fused = height1
    else:
        fused = 0
    data = (height0 & 0xFFFF) | (height1 & 0xFFFF) << 16 | (fused & 0xFFFF) << 32
    data |= (confidence0 & 0x1F) << 48 | (confidence1 & 0x1F) << 56
    user = (row & 0x3FF) << 4 | (frame_tag & 0xF)
    return Beat(data, user, bool(last))


@dataclass(frozen=True)
class Beat:
    data: int
    user: int
    last: bool

    def expect_word(self):
        return self.data | self.user << 64 | int(self.last) << 80


@dataclass
class FrameResult:
    candidates: list
    heights: list
    beats: list


def frame_candidates(frame, config, candidates=CANDIDATES):
    d = derivative(smooth(frame))
    return [[window_candidates(d[r, w], config, w, candidates) for r in range(d.shape[0])]
            for w in range(2)]


def process_frame(frame, config, frame_tag, history=None, temporal_on=False,
                  candidates=CANDIDATES):
    """Profile of one complete frame.

    frame: (1024, 2, 256) pixels.  history: per row a pair of (position, confidence)
    entries (one per wavelength) of the frame two complete frames before.
    """
    per_window = frame_candidates(frame, config, candidates)
    heights = []
    for w in range(2):
        window_history = None if history is None else [entry[w] for entry in history]
        pointers, final = path_cost(per_window[w], config, window_history, temporal_on)
        words = [[slot_word(c, pointers[r][k]) for k, c in enumerate(per_window[w][r])]
                 for r in range(len(per_window[w]))]
        heights.append(backtrack(words, final))
    rows = len(heights[0])
    entries = [(heights[0][r], heights[1][r]) for r in range(rows)]
    beats = [output_beat(entries[r][0], entries[r][1], r, frame_tag, config, r == 0)
             for r in range(rows - 1, -1, -1)]
    return FrameResult(per_window, entries, beats)


def abandoned(beats):
    """Profile abandoned while its first beat is offered: rows 1023 and 1022, tlast on 1022."""
    return [beats[0], replace(beats[1], last=True)]


@dataclass
class Engine:
    """Frame-level state of the pixel domain between pixel resets."""
    candidates: int = CANDIDATES
    complete_frames: int = 0
    history: list = field(default_factory=lambda: [None, None])

    def pixel_reset(self):
        self.complete_frames = 0

    @property
    def parity(self):
        return self.complete_frames & 1

    def run_frame(self, frame, config, frame_tag):
        temporal_on = self.complete_frames >= 2
        half = self.parity
        result = process_frame(frame, config, frame_tag, self.history[half], temporal_on,
                               self.candidates)
        self.history[half] = result.heights
        self.complete_frames += 1
        return result
