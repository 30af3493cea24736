import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import height_model as model


def test_ramp_derivative_is_1188_per_unit_slope():
    samples = np.arange(256)
    d = model.derivative(samples)
    assert (d[4:252] == 1188).all()

    # a pixel ramp that is the same on every row smooths to four times its slope
    frame = np.tile(np.arange(256), (1024, 2, 1))
    d = model.derivative(model.smooth(frame))
    assert d[500, 1, 100] == 4 * 1188


def test_derivative_edge_copies():
    samples = np.arange(256)
    d = model.derivative(samples)
    # sample 0 sees copies of s[0] = 0 on its left
    assert d[0] == 126 * 1 + 193 * 2 + 142 * 3 - 86 * 4
    assert d[255] == 86 * 251 - 142 * 252 - 193 * 253 - 126 * 254 + (126 + 193 + 142 - 86) * 255


def test_crossing_three_minus_one_is_48_of_64():
    assert model.crossing_offset(3, -1) == 48

    d = np.zeros(256, dtype=np.int64)
    d[9] = 20000
    d[10] = 3
    d[11] = -1
    d[12] = -20000
    groups = model.find_groups(d, 0x4000, 0x4000)
    assert groups == model.find_groups_fast(d, 0x4000, 0x4000)
    assert len(groups) == 1
    assert groups[0].position == 64 * 10 + 48
    assert groups[0].width == 12 - 9 + 1
    assert groups[0].strength == 20000


def test_equal_strength_ranks_first_closed_first():
    d = np.zeros(256, dtype=np.int64)
    d[20:23] = (30000, 5, -30000)
    d[60:63] = (50000, 7, -50000)
    d[100:103] = (30000, 9, -30000)
    groups = model.find_groups_fast(d, 0x4000, 0x4000)
    ranked = model.rank_groups(groups)
    assert [g.position // 64 for g in ranked] == [61, 21, 101]


def test_costs_saturate_at_65535():
    config = model.FrameConfig(weight_strength=255, weight_spatial=255, weight_temporal=255,
                               weight_gap=255)
    row0 = [model.Candidate(True, 0, 0, 5), model.EMPTY]
    row1 = [model.Candidate(True, 16 * 300, 0, 5), model.Candidate(True, 0, 0, 5)]
    history = [(0, 0), (16 * 600, 4)]

    # row 0 totals 65025 and 65280; in row 1 the temporal term takes both totals past
    # 65535 (130305 and 130050), so they saturate, tie, and the lowest index wins
    pointers, final = model.path_cost([row0, row1], config, history, temporal_on=True)
    assert pointers[1] == [1, 0]
    assert final == 0

    # without the temporal term the totals are 65280 and 65025
    pointers, final = model.path_cost([row0, row1], config, history, temporal_on=False)
    assert final == 1
    assert model.sat16(70000) == 65535


def test_slot_word_saturates_code_and_width():
    word = model.slot_word(model.Candidate(True, 0x1234, 557940, 256), 3)
    fields = model.unpack_slot(word)
    assert fields == {"position": 0x1234, "code": 4095, "width": 255, "present": 1, "backpointer": 3}
    assert model.height_entry(word) == (0x1234, 31)
    assert model.height_entry(model.slot_word(model.Candidate(True, 7, 100, 2), 0)) == (7, 1)
    assert model.slot_address(0, 0, 1) == 2047
    assert model.slot_address(1023, 1, 0) == 2047


def test_fusion_and_beat_layout():
    config = model.FrameConfig()
    beat = model.output_beat((0x2000 + 64, 3), (0x2000 + 96, 9), 5, 0xA, config, False)
    assert beat.data & 0xFFFF == 64
    assert (beat.data >> 16) & 0xFFFF == 96
    assert (beat.data >> 32) & 0xFFFF == 80
    assert (beat.data >> 48) & 0xFF == 3
    assert (beat.data >> 56) & 0xFF == 9
    assert beat.user == (5 << 4) | 0xA

    # the mean rounds towards minus infinity
    beat = model.output_beat((0x2000 - 3, 1), (0x2000, 1), 0, 0, config, True)
    assert (beat.data >> 32) & 0xFFFF == 0xFFFE

    # outside the tolerance of 128 the more confident height wins
    beat = model.output_beat((0x2000, 2), (0x2000 + 200, 5), 0, 0, config, True)
    assert (beat.data >> 32) & 0xFFFF == 200


def test_abandon_keeps_offered_beat_and_ends_on_prefetched_row():
    beats = [model.output_beat((0x2100, 4), (0x2100, 4), r, 3, model.FrameConfig(), r == 0)
             for r in range(1023, -1, -1)]
    short = model.abandoned(beats)
    assert len(short) == 2
    assert short[0] == beats[0]
    assert short[1].data == beats[1].data
    assert short[1].user >> 4 == 1022
    assert short[1].last and not short[0].last


def test_corner_patterns_reach_the_derivative_limit_and_threshold_bit_one():
    sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
    import gen_cases

    pixels = gen_cases.clipped(gen_cases.strongest_edge(100, 77))
    assert model.derivative(4 * pixels).max() == 557940

    # a derivative of pixels at three times their value is not held to multiples of four
    high0, low0 = gen_cases.threshold_samples(0)
    high1, _ = gen_cases.threshold_samples(1)
    assert high0 & 2 and not (high1 - 1) & 2
    assert low0 & 0x40
    assert low0 < high0
