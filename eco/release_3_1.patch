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
index 79487f6..7a6d228 100644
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
@@ -176,6 +177,25 @@ module backtrack_unit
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
index c76c498..d6d4ff1 100644
--- a/rtl/output_stream.sv
+++ b/rtl/output_stream.sv
@@ -72,6 +72,9 @@ module output_stream
   // beat queue
   beat_t [FIFO_DEPTH-1:0] queue;
   logic [FIFO_DEPTH-1:0]  queue_conflict;
+  logic [FIFO_DEPTH-1:0]  queue_list_full;
+  logic                   queue_head_list_full;
+  logic [FIFO_DEPTH-1:0]  queue_list_full_load;
   logic [1:0]             queue_read_pointer;
   logic [1:0]             queue_write_pointer;
   logic [2:0]             queue_count;
@@ -316,6 +319,41 @@ module output_stream
     end
   end
 
+  // Release 3.1: the list-full flag of each row, history bit 38, through the three pipeline stages and the
+  // beat queue with its row. The registers are clocked by the ungated clock and held by their own load
+  // conditions, as spare flip-flops hold them. The stage valids move one stage every cycle, so the second
+  // and third stages load every cycle: at each stage valid they hold the flag of that stage's row, which is
+  // all that the beats show. None has a reset, since a flag reaches a beat only through a queue entry written
+  // after the reset.
+  logic stage1_list_full;
+  logic stage2_list_full;
+  logic stage3_list_full;
+
+  always_ff @(posedge clk) begin
+    if (data_valid) begin
+      stage1_list_full <= history_read_data[38];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    stage2_list_full <= stage1_list_full;
+    stage3_list_full <= stage2_list_full;
+  end
+
+  // each entry loads with its row's beat; the load selects and the head selection are named, so that a
+  // metal-only change can cut the flag's cones at them
+  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_queue_list_full
+    assign queue_list_full_load[e] = stage3_valid && !profile_end && (queue_write_pointer == 2'(e));
+
+    always_ff @(posedge clk) begin
+      if (queue_list_full_load[e]) begin
+        queue_list_full[e] <= stage3_list_full;
+      end
+    end
+  end
+
+  assign queue_head_list_full = queue_list_full[queue_read_pointer];
+
   // beat queue
   always_ff @(posedge gated_clk) begin
     if (stage3_valid && !profile_end) begin
@@ -349,7 +387,7 @@ module output_stream
       m_axis_tuser <= '0;
     end else if (load_beat) begin
       m_axis_tvalid <= 1'b1;
-      m_axis_tdata <= {3'd0, queue_head.confidence1, queue_conflict[queue_read_pointer], 1'b0,
+      m_axis_tdata <= {3'd0, queue_head.confidence1, queue_conflict[queue_read_pointer], queue_head_list_full,
                        !current_temporal_on, queue_head.confidence0,
                        queue_head.fused, queue_head.height1, queue_head.height0};
       m_axis_tlast <= load_last;
diff --git a/tests/test_model.py b/tests/test_model.py
index 3b0e085..e630159 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,4 +1,5 @@
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 import numpy as np
@@ -353,3 +354,97 @@ def test_path_through_the_last_slot_backtracks_to_it():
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
