diff --git a/model/gen_cases.py b/model/gen_cases.py
index c432120..66b8770 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -42,6 +42,10 @@ CLOCK_PERIODS = {clock["port"]: clock["period_ns"] for clock in DESIGN["clocks"]
 RING_CYCLE = round(CLOCK_PERIODS["ring_clk"] / CLOCK_PERIODS["clk"])
 RELOAD_WRITE_IDLE = {16: (37, 52), 20: (46, 65)}[RING_CYCLE]
 
+# the last candidate of row 1023, window 1, is in the path cost's third stage this many cycles after a frame's
+# last beat, so a one-cycle pixel reset then leaves its stage-4 valid without a reset as the only stage running
+LAST_CANDIDATE_CYCLES = 102
+
 
 class RaceError(Exception):
     pass
@@ -653,6 +657,59 @@ def scenes_ranking(patterns, config):
     return guides, sums, lists
 
 
+# a tie at the fourth place of the list, and a weaker group closing in the beat of a stronger one, each on the path
+
+TIE_STRONG = (20, 45, 70)
+TIE_PATH = 130
+TIE_OTHER = 170
+PAIR_PATH = 96
+PAIR_OTHER = 102
+TIE_HOLD = 2000
+
+
+def tie_rows():
+    path = gaussian(TIE_PATH, 1.8, 120)
+    strong = sum(gaussian(c, 1.8, 200) for c in TIE_STRONG)
+    pair_path = gaussian(PAIR_PATH, 0.9, 130)
+    return {
+        # three stronger lines, then the path's line and a later copy of it, equal in strength
+        "tie": clipped(strong + path + gaussian(TIE_OTHER, 1.8, 120)),
+        "tie guide": clipped(path),
+        # the path's line closes in the beat of a stronger line, so it is the beat's second group
+        "pair": clipped(pair_path + gaussian(PAIR_OTHER, 0.9, 230)),
+        "pair guide": clipped(pair_path),
+    }
+
+
+def check_tie_rows(rows, config):
+    tie = row_spans(rows["tie"], config)
+    if len(tie) != 5 or tie[3][2] != tie[4][2] or min(span[2] for span in tie[:3]) <= tie[3][2]:
+        raise RuntimeError("ranking: the path's line must tie the last group at the fourth place")
+    pair = row_spans(rows["pair"], config, 1)
+    if len(pair) != 2 or pair[0][1] // 8 != pair[1][1] // 8 or pair[0][2] >= pair[1][2]:
+        raise RuntimeError("ranking: the path's line must close in the beat of a stronger group")
+
+
+def scene_ties(patterns, config):
+    rows = tie_rows()
+    check_tie_rows(rows, config)
+    index = {name: patterns.get(("ties", name), lambda g, p=pixels: p) for name, pixels in rows.items()}
+    scene = np.zeros((model.ROWS, 2), dtype=np.int64)
+    blocks(scene, 0, index["tie guide"], index["tie"])
+    blocks(scene, 1, index["pair guide"], index["pair"])
+    return scene
+
+
+def check_tie_paths(scene, result):
+    # rows inside a test block, whose neighbours smooth to the same line
+    inside = [r for r in range(1, model.ROWS - 1) if len(set(scene[r - 1:r + 2, 0])) == 1 and r // RANKING_BLOCK % 2]
+    for r in inside:
+        fourth = result.candidates[0][r][3]
+        weaker = result.candidates[1][r][1]
+        if result.heights[r][0][0] != fourth.position or result.heights[r][1][0] != weaker.position:
+            raise RuntimeError(f"ranking: the path leaves the tied or the weaker line at row {r}")
+
+
 # profiles chosen without the temporal cost: the first two complete frames after a reset
 
 TEMPORAL_HOLD = 2000
@@ -1249,14 +1306,27 @@ def run_reset_pixel_odd(patterns):
     run.ring_write(0x02, 0x40)
     run.ring_wait()
     run.frame(1, 2, rows=10)
+
+    # a write in the first ring cycle in which the reload is wanted is accepted, and the reload takes it
+    run.ring_write(0x04, 0x30)
+    run.idle(sum(RELOAD_WRITE_IDLE) // 2)
     run.pixel_reset(20)
-    run.ring_write(0x12, run.registers[0x12], expect="any")
+    if run.registers[0x04] != 0x30:
+        raise RuntimeError("reset_pixel_odd: the write is not timed into the reload")
     run.beats(0, 0, 32, 3)
     run.idle(1000)
     run.frame(1, 4)
     run.frame(2, 5)
     run.frame(2, 6)
     run.wait_output()
+
+    # a one-cycle reset while the last candidate of a frame is in the path cost, and a frame after it
+    run.frame(0, 7)
+    run.idle(LAST_CANDIDATE_CYCLES)
+    run.pixel_reset(1)
+    run.idle(1000)
+    run.frame(1, 8)
+    run.wait_output()
     run.ring_wait()
     run.end()
     return run
@@ -1697,7 +1767,7 @@ def run_ranking(patterns):
     # own costs are zero, so only distances and candidate order choose the path
     registers = {0x12: 0x00}
     config = model.config_from_registers(registers)
-    run = Run("ranking", patterns, list(scenes_ranking(patterns, config)))
+    run = Run("ranking", patterns, list(scenes_ranking(patterns, config)) + [scene_ties(patterns, config)])
     start(run)
     for address, value in sorted(registers.items()):
         run.ring_write(address, value)
@@ -1714,6 +1784,22 @@ def run_ranking(patterns):
     uncommitted = model.process_frame(run.frames[1], model.config_from_registers(run.registers), 4, history, True)
     if run.profiles[-1].beats == uncommitted.beats:
         raise RuntimeError("ranking: the uncommitted reference does not change the profile")
+
+    # without the temporal cost only distances choose the path, which stays on the tied and the weaker line
+    run.ring_write(0x14, 0x00)
+    run.ring_commit()
+    run.ring_wait()
+    expected = model.process_frame(run.frames[3], model.config_from_registers(run.registers), 5,
+                                   run.engine.history[run.engine.parity], run.engine.complete_frames >= 2)
+    check_tie_paths(run.scenes[3], expected)
+
+    # ready falls after a beat, so the next one is held while the queue head has the other list-full flag
+    flags = [beat.data >> 54 & 1 for beat in expected.beats]
+    held = next(i for i in range(24, model.ROWS - 1) if flags[i] != flags[i + 1])
+    run.ready_hold(model.ROWS - held, 5, TIE_HOLD)
+    run.frame(3, 5)
+    if run.profiles[-1].beats != expected.beats:
+        raise RuntimeError("ranking: the tie frame's profile is not the one checked")
     run.wait_output()
     run.idle(1000)
     run.ring_read(0x03)
diff --git a/model/height_model.py b/model/height_model.py
index c5f9dd0..95fa51b 100644
--- a/model/height_model.py
+++ b/model/height_model.py
@@ -350,7 +350,7 @@ def to_signed16(value):
     return value - 0x10000 if value & 0x8000 else value
 
 
-def output_beat(entry0, entry1, row, frame_tag, config, last, no_temporal=False):
+def output_beat(entry0, entry1, row, frame_tag, config, last, no_temporal=False, list_full=False):
     (position0, confidence0), (position1, confidence1) = entry0, entry1
     height0 = position0 - config.reference[0] if confidence0 > 0 else 0
     height1 = position1 - config.reference[1] if confidence1 > 0 else 0
@@ -368,7 +368,8 @@ def output_beat(entry0, entry1, row, frame_tag, config, last, no_temporal=False)
     else:
         fused = 0
     data = (height0 & 0xFFFF) | (height1 & 0xFFFF) << 16 | (fused & 0xFFFF) << 32
-    data |= (confidence0 & 0x1F) << 48 | int(no_temporal) << 53 | conflict << 55 | (confidence1 & 0x1F) << 56
+    data |= (confidence0 & 0x1F) << 48 | int(no_temporal) << 53 | int(list_full) << 54 | conflict << 55
+    data |= (confidence1 & 0x1F) << 56
     user = (row & 0x3FF) << 4 | (frame_tag & 0xF)
     return Beat(data, user, bool(last))
 
@@ -396,6 +397,11 @@ def frame_candidates(frame, config, candidates=CANDIDATES):
             for w in range(2)]
 
 
+def full_lists(per_window):
+    """Per row, whether either window-row kept a candidate in its last slot."""
+    return [any(per_window[w][r][-1].present for w in range(2)) for r in range(len(per_window[0]))]
+
+
 def process_frame(frame, config, frame_tag, history=None, temporal_on=False,
                   candidates=CANDIDATES):
     """Profile of one complete frame.
@@ -413,8 +419,9 @@ def process_frame(frame, config, frame_tag, history=None, temporal_on=False,
         heights.append(backtrack(words, final))
     rows = len(heights[0])
     entries = [(heights[0][r], heights[1][r]) for r in range(rows)]
+    full = full_lists(per_window)
     # every beat of a path chosen without the temporal cost carries the no-temporal-reference flag
-    beats = [output_beat(entries[r][0], entries[r][1], r, frame_tag, config, r == 0, not temporal_on)
+    beats = [output_beat(entries[r][0], entries[r][1], r, frame_tag, config, r == 0, not temporal_on, full[r])
              for r in range(rows - 1, -1, -1)]
     return FrameResult(per_window, entries, beats)
 
diff --git a/rtl/backtrack_unit.sv b/rtl/backtrack_unit.sv
index 79487f6..71bda27 100644
--- a/rtl/backtrack_unit.sv
+++ b/rtl/backtrack_unit.sv
@@ -20,6 +20,7 @@ module backtrack_unit
   output logic                                  history_write_request,
   output logic [9:0]                            history_write_row,
   output logic [SLOT_WIDTH-1:0]                 history_write_data,
+  output logic                                  history_write_full,
   input  logic                                  history_write_grant,
   output logic                                  profile_start,
   output frame_config_t                         profile_config,
@@ -176,6 +177,31 @@ module backtrack_unit
     end
   end
 
+  // Release 3.1: the list-full flag. Candidates fill a window-row's slots in rank order, so its list is full
+  // when the last slot's present bit is set. Wavelength 0's flag is held from its read to wavelength 1's read
+  // of the same row, where the history word's bit 38 loads the OR of both with the rest of the word. Both
+  // registers are clocked by the ungated clock and held by their own load conditions, as spare flip-flops
+  // hold them; neither has a reset, since no port shows a value written before the first read.
+  logic list_full0;
+
+  always_ff @(posedge clk) begin
+    if (data_valid && !data_window) begin
+      list_full0 <= slot_read_data[K-1][34];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (data_valid && data_window) begin
+      history_write_full <= list_full0 || slot_read_data[K-1][34];
+    end
+  end
+
+  // The history no longer reads bit 38 of the word register, but a metal-only change can't remove its cell,
+  // so a kept wire holds the register in the netlist and the layout's copy pairs with it.
+  (* keep *) logic history_word_bit38;
+
+  assign history_word_bit38 = history_write_data[SLOT_WIDTH-1];
+
   always_ff @(posedge gated_clk) begin
     if (reset) begin
       profile_rows_written <= '0;
diff --git a/rtl/height_engine.sv b/rtl/height_engine.sv
index dc25c62..f51c97f 100644
--- a/rtl/height_engine.sv
+++ b/rtl/height_engine.sv
@@ -254,6 +254,7 @@ module height_engine
   logic                  history_write_request;
   logic [9:0]            history_write_row;
   logic [SLOT_WIDTH-1:0] history_write_data;
+  logic                  history_write_full;
   logic                  history_write_grant;
   logic                  profile_start;
   frame_config_t         profile_config;
@@ -281,6 +282,7 @@ module height_engine
     .history_write_request (history_write_request),
     .history_write_row     (history_write_row),
     .history_write_data    (history_write_data),
+    .history_write_full    (history_write_full),
     .history_write_grant   (history_write_grant),
     .profile_start         (profile_start),
     .profile_config        (profile_config),
@@ -303,7 +305,7 @@ module height_engine
     .backtrack_write_request (history_write_request),
     .backtrack_write_half    (backtrack_parity),
     .backtrack_write_row     (history_write_row),
-    .backtrack_write_data    (history_write_data),
+    .backtrack_write_data    ({history_write_full, history_write_data[SLOT_WIDTH-2:0]}),
     .backtrack_write_grant   (history_write_grant),
     .output_read_request     (output_read_request),
     .output_read_half        (output_read_half),
diff --git a/rtl/output_stream.sv b/rtl/output_stream.sv
index c76c498..3f3ebdf 100644
--- a/rtl/output_stream.sv
+++ b/rtl/output_stream.sv
@@ -72,6 +72,10 @@ module output_stream
   // beat queue
   beat_t [FIFO_DEPTH-1:0] queue;
   logic [FIFO_DEPTH-1:0]  queue_conflict;
+  logic [FIFO_DEPTH-1:0]  queue_list_full;
+  (* keep *) logic                  queue_head_list_full;
+  (* keep *) logic [FIFO_DEPTH-1:0] queue_list_full_load;
+  (* keep *) logic [FIFO_DEPTH-1:0] queue_list_full_read;
   logic [1:0]             queue_read_pointer;
   logic [1:0]             queue_write_pointer;
   logic [2:0]             queue_count;
@@ -316,6 +320,46 @@ module output_stream
     end
   end
 
+  // Release 3.1: the list-full flag of each row, history bit 38, through the three pipeline stages and the
+  // beat queue with its row. The registers are clocked by the ungated clock and held by their own load
+  // conditions, as spare flip-flops hold them. The stage valids move one stage every cycle, so the second
+  // and third stages load every cycle: at each stage valid they hold the flag of that stage's row, which is
+  // all that the beats show. None has a reset, since a flag reaches a beat only through a queue entry written
+  // after the reset. The third stage holds the complement, so that the inverted output of its spare flip-flop
+  // gives the flag to the queue entries.
+  logic stage1_list_full;
+  logic stage2_list_full;
+  logic stage3_list_not_full;
+
+  always_ff @(posedge clk) begin
+    if (data_valid) begin
+      stage1_list_full <= history_read_data[38];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    stage2_list_full <= stage1_list_full;
+    stage3_list_not_full <= !stage2_list_full;
+  end
+
+  // Each entry loads with its row's beat. The load selects, each entry's read term and the head selection
+  // are named and kept through synthesis, so that a metal-only change can cut the flag's cones at them.
+  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_queue_list_full
+    assign queue_list_full_load[e] = stage3_valid && !profile_end && (queue_write_pointer == 2'(e));
+
+    always_ff @(posedge clk) begin
+      if (queue_list_full_load[e]) begin
+        queue_list_full[e] <= !stage3_list_not_full;
+      end
+    end
+  end
+
+  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_queue_list_full_read
+    assign queue_list_full_read[e] = queue_list_full[e] && (queue_read_pointer == 2'(e));
+  end
+
+  assign queue_head_list_full = |queue_list_full_read;
+
   // beat queue
   always_ff @(posedge gated_clk) begin
     if (stage3_valid && !profile_end) begin
@@ -349,7 +393,7 @@ module output_stream
       m_axis_tuser <= '0;
     end else if (load_beat) begin
       m_axis_tvalid <= 1'b1;
-      m_axis_tdata <= {3'd0, queue_head.confidence1, queue_conflict[queue_read_pointer], 1'b0,
+      m_axis_tdata <= {3'd0, queue_head.confidence1, queue_conflict[queue_read_pointer], queue_head_list_full,
                        !current_temporal_on, queue_head.confidence0,
                        queue_head.fused, queue_head.height1, queue_head.height0};
       m_axis_tlast <= load_last;
diff --git a/tests/test_model.py b/tests/test_model.py
index 3b0e085..cd15006 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,4 +1,5 @@
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 import numpy as np
@@ -353,3 +354,139 @@ def test_path_through_the_last_slot_backtracks_to_it():
     heights = model.backtrack(words, final)
     assert [position for position, _ in heights] == [0x1000 + 16 * r for r in range(16)]
     assert all(confidence > 0 for _, confidence in heights)
+
+
+def list_full_bit(beat):
+    return (beat.data >> 54) & 1
+
+
+def test_list_full_flag_is_bit_54_alone():
+    config = model.FrameConfig()
+    for entry0, entry1 in (((0x2040, 3), (0x2060, 9)), ((0x2001, 4), (0x3000, 7)), ((0, 0), (0, 0))):
+        for no_temporal in (False, True):
+            plain = model.output_beat(entry0, entry1, 9, 0x5, config, False, no_temporal)
+            flagged = model.output_beat(entry0, entry1, 9, 0x5, config, False, no_temporal, list_full=True)
+            assert list_full_bit(plain) == 0
+            assert flagged.data == plain.data | 1 << 54
+            assert flagged.expect_word() ^ plain.expect_word() == 1 << 54
+
+
+def lines_row(count, first=30):
+    # narrow groups of falling strength 40 samples apart; a count of 0 gives a dark row
+    d = np.zeros(model.WINDOW_PIXELS, dtype=np.int64)
+    for index in range(count):
+        start = first + 40 * index
+        strength = 90000 - 4000 * index
+        d[start:start + 3] = (strength, 5, -strength)
+    return d
+
+
+def samples_frame(counts):
+    """Derivative samples (rows, 2, pixels) whose window-rows hold these numbers of groups."""
+    samples = np.zeros((len(counts), 2, model.WINDOW_PIXELS), dtype=np.int64)
+    for r, pair in enumerate(counts):
+        for w in range(2):
+            samples[r, w] = lines_row(pair[w])
+    return samples
+
+
+def test_full_lists_follow_the_last_slot_of_either_window():
+    config = model.FrameConfig()
+    counts = [(0, 0), (3, 3), (4, 0), (0, 4), (4, 4), (5, 2), (2, 6), (model.CANDIDATES - 1, 1)]
+    samples = samples_frame(counts)
+    per_window = [[model.window_candidates(samples[r, w], config, w) for r in range(len(counts))] for w in range(2)]
+    expected = [max(pair) >= model.CANDIDATES for pair in counts]
+    assert model.full_lists(per_window) == expected
+    assert expected == [False, False, True, True, True, True, True, False]
+
+    # a disabled window keeps no candidate, so its groups never fill a list
+    for enable, wanted in ((0x1, [False, False, True, False, True, True, False, False]),
+                           (0x2, [False, False, False, True, True, False, True, False]),
+                           (0x0, [False] * len(counts))):
+        disabled = replace(config, window_enable=enable)
+        per_window = [[model.window_candidates(samples[r, w], disabled, w) for r in range(len(counts))]
+                      for w in range(2)]
+        assert model.full_lists(per_window) == wanted, enable
+
+
+def pixel_lines(centers, amplitude=200.0):
+    axis = np.arange(model.WINDOW_PIXELS)
+    pixels = sum(amplitude * np.exp(-0.5 * ((axis - c) / 1.8) ** 2) for c in centers)
+    return np.rint(pixels).astype(np.int64)
+
+
+def test_flag_on_the_beats_of_rows_with_a_full_list():
+    config = model.FrameConfig()
+    frame = np.zeros((model.ROWS, 2, model.WINDOW_PIXELS), dtype=np.int64)
+    frame[:, 0] = pixel_lines((60,))
+    frame[:, 1] = pixel_lines((120,))
+    frame[100:110, 0] = pixel_lines((30, 60, 90, 150))
+    frame[400:405, 1] = pixel_lines((40, 80, 120, 160, 200))
+    frame[700:703, 1] = pixel_lines((40, 80, 120))
+    result = model.process_frame(frame, config, 6)
+
+    groups = [[len(model.find_groups_fast(samples, config.positive_threshold[w], config.negative_threshold[w]))
+               for w, samples in enumerate(pair)] for pair in model.derivative(model.smooth(frame))]
+    full_rows = {r for r, pair in enumerate(groups) if max(pair) >= model.CANDIDATES}
+    assert 100 in full_rows and 404 in full_rows and 702 not in full_rows
+    flagged = {beat.user >> 4 for beat in result.beats if list_full_bit(beat)}
+    assert flagged == full_rows
+
+    # the flag is the only difference to the beats built without it
+    for beat, (r, entries) in zip(result.beats, reversed(list(enumerate(result.heights)))):
+        plain = model.output_beat(entries[0], entries[1], r, 6, config, r == 0, True)
+        assert beat.data == plain.data | list_full_bit(beat) << 54
+        assert (beat.user, beat.last) == (plain.user, plain.last)
+
+
+def test_abandoned_profile_keeps_the_flag_of_each_row():
+    config = model.FrameConfig()
+    for full0, full1 in ((True, False), (False, True), (True, True), (False, False)):
+        beats = [model.output_beat((0x2100, 4), (0x2100, 4), r, 6, config, r == 0, False,
+                                   full0 if r == 1023 else full1 if r == 1022 else not full1)
+                 for r in range(1023, -1, -1)]
+        short = model.abandoned(beats)
+        assert [list_full_bit(beat) for beat in short] == [int(full0), int(full1)]
+        assert short[1].last and short[1].user >> 4 == 1022
+
+
+def timed_write_run(idle, before=640):
+    sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
+    import gen_cases
+
+    patterns = gen_cases.Patterns()
+    run = gen_cases.Run("timed", patterns, [])
+    gen_cases.start(run)
+    run.idle(5000)
+    run.ring_read(0x00)
+    run.ring_wait()
+    run.idle(before)
+    run.ring_write(0x04, 0x30)
+    run.idle(idle)
+    return gen_cases, run
+
+
+def test_write_timed_into_the_reload_is_accepted_inside_its_window():
+    gen_cases, _ = timed_write_run(0)
+    first, last = gen_cases.RELOAD_WRITE_IDLE
+    for idle in (first, last):
+        _, run = timed_write_run(idle)
+        run.pixel_reset(20)
+        assert run.registers[0x04] == 0x30
+        assert run.lines[-3:] == ["ring_write 04 30", f"idle {idle}", "pixel_reset 20"]
+        run.idle(1000)
+        assert run.shadow.reference[1] == 0x2030
+
+    # a queue time past a ring-cycle boundary moves the window by as many cycles
+    _, run = timed_write_run(first - 3, before=640 + 3)
+    run.pixel_reset(20)
+    assert run.registers[0x04] == 0x30
+
+    # outside the window the write meets the reload's handshake, and the generator refuses the script
+    for idle in (first - 1, last + 1):
+        _, run = timed_write_run(idle)
+        try:
+            run.pixel_reset(20)
+        except gen_cases.RaceError:
+            continue
+        raise AssertionError(f"a write {idle} cycles before the reset was taken as timed")
