diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0a54d36..c432120 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -653,6 +653,34 @@ def scenes_ranking(patterns, config):
     return guides, sums, lists
 
 
+# profiles chosen without the temporal cost: the first two complete frames after a reset
+
+TEMPORAL_HOLD = 2000
+
+# tag, beats, abandoned and the no-temporal-reference flag of each profile sent, in order
+TEMPORAL_PROFILES = ((1, 1024, False, 1), (2, 1024, False, 1), (3, 1024, False, 0),
+                     (5, 1024, False, 1), (6, 2, True, 1), (7, 1024, False, 0), (8, 1024, False, 0))
+TEMPORAL_CUT = 4
+
+
+def no_temporal_bit(beat):
+    return (beat.data >> 53) & 1
+
+
+def check_temporal_profiles(run, first):
+    sent = [profile for profile in run.profiles[first:] if not profile.cut]
+    cut = [profile.beats[0].user & 0xF for profile in run.profiles[first:] if profile.cut]
+    if cut != [TEMPORAL_CUT]:
+        raise RuntimeError(f"crossing run, temporal frames: the pixel reset cuts the profiles of tags {cut}")
+    found = [(profile.beats[0].user & 0xF, len(profile.beats), profile.abandoned,
+              sorted({no_temporal_bit(beat) for beat in profile.beats})) for profile in sent]
+    wanted = [(tag, beats, abandoned, [flag]) for tag, beats, abandoned, flag in TEMPORAL_PROFILES]
+    if found != wanted:
+        raise RuntimeError(f"crossing run, temporal frames: profiles {found}, not {wanted}")
+    if sent[1].hold != TEMPORAL_HOLD:
+        raise RuntimeError("crossing run, temporal frames: the hold is not on the second profile")
+
+
 # frame-level interpreter of a run script
 
 class Profile:
@@ -1375,9 +1403,47 @@ def crossing_reload_resets(run):
         run.ring_read(0x18)
 
 
+def crossing_temporal(run):
+    # the bank's reset values again for the frames
+    run.ring_commit()
+    run.ring_wait()
+    first = len(run.profiles)
+    run.frame(0, 1)
+    run.wait_output()
+
+    # the last beat of the second profile without a reference is held while the first with one is selected
+    run.set_ready(0)
+    run.ready_hold(1, 2, TEMPORAL_HOLD)
+    run.frame(1, 2)
+    run.frame(2, 3)
+    run.set_ready(100)
+
+    # a pixel reset inside the profile of a frame with a reference
+    run.frame(3, 4)
+    run.idle(600)
+    run.pixel_reset(3)
+    run.idle(1000)
+
+    # the second profile after the reset is abandoned, and the two behind it have a reference
+    run.frame(0, 5)
+    run.wait_output()
+    run.set_ready(0)
+    run.frame(1, 6)
+    run.frame(2, 7)
+    run.frame(3, 8)
+    run.idle(20000)
+    run.set_ready(100)
+    run.wait_output()
+    run.idle(1000)
+    run.ring_read(0x19)
+    run.ring_read(0x1B)
+    run.ring_wait()
+    check_temporal_profiles(run, first)
+
+
 def run_crossing(patterns):
-    # the workload's scene, so no pattern is added to the rows file
-    run = Run("crossing", patterns, [scene_workload(patterns, 0)])
+    # the workload's scenes, so no pattern is added to the rows file
+    run = Run("crossing", patterns, [scene_workload(patterns, seed) for seed in range(4)])
     start(run)
     crossing_bank_resets(run)
     crossing_reload_commit(run)
@@ -1387,6 +1453,9 @@ def run_crossing(patterns):
     crossing_reload_resets(run)
     run.ring_write(0x15, model.REGISTER_RESET[0x15])
     run.ring_wait()
+
+    # profiles chosen without the temporal cost, after the last reset
+    crossing_temporal(run)
     run.end()
     return run
 
diff --git a/model/height_model.py b/model/height_model.py
index 5abe32e..1ce9b37 100644
--- a/model/height_model.py
+++ b/model/height_model.py
@@ -343,7 +343,7 @@ def to_signed16(value):
     return value - 0x10000 if value & 0x8000 else value
 
 
-def output_beat(entry0, entry1, row, frame_tag, config, last):
+def output_beat(entry0, entry1, row, frame_tag, config, last, no_temporal=False):
     (position0, confidence0), (position1, confidence1) = entry0, entry1
     height0 = position0 - config.reference[0] if confidence0 > 0 else 0
     height1 = position1 - config.reference[1] if confidence1 > 0 else 0
@@ -361,7 +361,7 @@ def output_beat(entry0, entry1, row, frame_tag, config, last):
     else:
         fused = 0
     data = (height0 & 0xFFFF) | (height1 & 0xFFFF) << 16 | (fused & 0xFFFF) << 32
-    data |= (confidence0 & 0x1F) << 48 | conflict << 55 | (confidence1 & 0x1F) << 56
+    data |= (confidence0 & 0x1F) << 48 | int(no_temporal) << 53 | conflict << 55 | (confidence1 & 0x1F) << 56
     user = (row & 0x3FF) << 4 | (frame_tag & 0xF)
     return Beat(data, user, bool(last))
 
@@ -406,7 +406,8 @@ def process_frame(frame, config, frame_tag, history=None, temporal_on=False,
         heights.append(backtrack(words, final))
     rows = len(heights[0])
     entries = [(heights[0][r], heights[1][r]) for r in range(rows)]
-    beats = [output_beat(entries[r][0], entries[r][1], r, frame_tag, config, r == 0)
+    # every beat of a path chosen without the temporal cost carries the no-temporal-reference flag
+    beats = [output_beat(entries[r][0], entries[r][1], r, frame_tag, config, r == 0, not temporal_on)
              for r in range(rows - 1, -1, -1)]
     return FrameResult(per_window, entries, beats)
 
diff --git a/rtl/backtrack_unit.sv b/rtl/backtrack_unit.sv
index 9501d74..106b7c4 100644
--- a/rtl/backtrack_unit.sv
+++ b/rtl/backtrack_unit.sv
@@ -9,6 +9,7 @@ module backtrack_unit
   input  logic                                  frame_parity,
   input  frame_config_t                         path_config,
   input  logic [3:0]                            path_frame_tag,
+  input  logic                                  path_temporal_on,
   output logic                                  backtrack_busy,
   output logic                                  backtrack_parity,
   output logic                                  slot_read_request,
@@ -23,6 +24,7 @@ module backtrack_unit
   output logic                                  profile_start,
   output frame_config_t                         profile_config,
   output logic [3:0]                            profile_frame_tag,
+  output logic                                  profile_temporal_on,
   output logic [10:0]                           profile_rows_written
 );
 
@@ -68,6 +70,15 @@ module backtrack_unit
     end
   end
 
+  // Release 2.1: the frame's temporal cost state, copied at backtrack start like its configuration. The
+  // copies of the flag from here to the output alternate in polarity, so that each one loads from the
+  // inverted output of the one before; each is clocked by the ungated clock and held by its own condition.
+  always_ff @(posedge clk) begin
+    if (frame_done && !backtrack_busy) begin
+      profile_temporal_on <= path_temporal_on;
+    end
+  end
+
   // slot reads, rows descending and window 0 first
   always_ff @(posedge gated_clk) begin
     if (reset) begin
diff --git a/rtl/height_engine.sv b/rtl/height_engine.sv
index 4144921..dc25c62 100644
--- a/rtl/height_engine.sv
+++ b/rtl/height_engine.sv
@@ -194,6 +194,7 @@ module height_engine
   logic                                 frame_parity;
   frame_config_t                        path_config;
   logic [3:0]                           path_frame_tag;
+  logic                                 path_temporal_on;
 
   path_cost_unit path_cost (
     .clk                 (clk),
@@ -219,7 +220,8 @@ module height_engine
     .final_pointer       (final_pointer),
     .frame_parity        (frame_parity),
     .path_config         (path_config),
-    .path_frame_tag      (path_frame_tag)
+    .path_frame_tag      (path_frame_tag),
+    .path_temporal_on    (path_temporal_on)
   );
 
   // slot memories
@@ -256,6 +258,7 @@ module height_engine
   logic                  profile_start;
   frame_config_t         profile_config;
   logic [3:0]            profile_frame_tag;
+  logic                  profile_temporal_on;
   logic [10:0]           profile_rows_written;
 
   backtrack_unit backtrack (
@@ -267,6 +270,7 @@ module height_engine
     .frame_parity          (frame_parity),
     .path_config           (path_config),
     .path_frame_tag        (path_frame_tag),
+    .path_temporal_on      (path_temporal_on),
     .backtrack_busy        (backtrack_busy),
     .backtrack_parity      (backtrack_parity),
     .slot_read_request     (slot_read_request),
@@ -281,6 +285,7 @@ module height_engine
     .profile_start         (profile_start),
     .profile_config        (profile_config),
     .profile_frame_tag     (profile_frame_tag),
+    .profile_temporal_on   (profile_temporal_on),
     .profile_rows_written  (profile_rows_written)
   );
 
@@ -317,6 +322,7 @@ module height_engine
     .backtrack_parity     (backtrack_parity),
     .profile_config       (profile_config),
     .profile_frame_tag    (profile_frame_tag),
+    .profile_temporal_on  (profile_temporal_on),
     .profile_rows_written (profile_rows_written),
     .history_read_request (output_read_request),
     .history_read_half    (output_read_half),
diff --git a/rtl/output_stream.sv b/rtl/output_stream.sv
index 5735244..c76c498 100644
--- a/rtl/output_stream.sv
+++ b/rtl/output_stream.sv
@@ -9,6 +9,7 @@ module output_stream
   input  logic                  backtrack_parity,
   input  frame_config_t         profile_config,
   input  logic [3:0]            profile_frame_tag,
+  input  logic                  profile_temporal_on,
   input  logic [10:0]           profile_rows_written,
   output logic                  history_read_request,
   output logic                  history_read_half,
@@ -53,6 +54,7 @@ module output_stream
   logic [1:0][3:0]                      job_frame_tag;
   logic [1:0][1:0][POSITION_WIDTH-1:0]  job_reference;
   logic [1:0][7:0]                      job_tolerance;
+  logic [1:0]                           job_no_temporal;
   logic                                 newest_half;
 
   // profile being sent
@@ -61,6 +63,7 @@ module output_stream
   logic [3:0]                    current_frame_tag;
   logic [1:0][POSITION_WIDTH-1:0] current_reference;
   logic [7:0]                    current_tolerance;
+  logic                          current_temporal_on;
   logic [9:0]                    read_row;
   logic                          reads_finished;
   logic                          loaded_any;
@@ -167,6 +170,19 @@ module output_stream
     end
   end
 
+  // release 2.1: the no-temporal-reference flag of each waiting profile and of the profile being sent
+  always_ff @(posedge clk) begin
+    if (profile_start) begin
+      job_no_temporal[backtrack_parity] <= !profile_temporal_on;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (select_job) begin
+      current_temporal_on <= !job_no_temporal[select_half];
+    end
+  end
+
   always_ff @(posedge gated_clk) begin
     if (select_job) begin
       current_frame_tag <= job_frame_tag[select_half];
@@ -333,7 +349,8 @@ module output_stream
       m_axis_tuser <= '0;
     end else if (load_beat) begin
       m_axis_tvalid <= 1'b1;
-      m_axis_tdata <= {3'd0, queue_head.confidence1, queue_conflict[queue_read_pointer], 2'd0, queue_head.confidence0,
+      m_axis_tdata <= {3'd0, queue_head.confidence1, queue_conflict[queue_read_pointer], 1'b0,
+                       !current_temporal_on, queue_head.confidence0,
                        queue_head.fused, queue_head.height1, queue_head.height0};
       m_axis_tlast <= load_last;
       m_axis_tuser <= {queue_head.row, current_frame_tag};
diff --git a/rtl/path_cost_unit.sv b/rtl/path_cost_unit.sv
index b09ab13..b87ae7b 100644
--- a/rtl/path_cost_unit.sv
+++ b/rtl/path_cost_unit.sv
@@ -24,7 +24,8 @@ module path_cost_unit
   output logic [1:0][POINTER_WIDTH-1:0]         final_pointer,
   output logic                                  frame_parity,
   output frame_config_t                         path_config,
-  output logic [3:0]                            path_frame_tag
+  output logic [3:0]                            path_frame_tag,
+  output logic                                  path_temporal_on
 );
 
   function automatic logic [15:0] saturate(input logic [17:0] value);
@@ -111,6 +112,9 @@ module path_cost_unit
 
   assign frame_parity = parity;
 
+  // the frame's temporal cost on or off, copied with its configuration by the backtrack
+  assign path_temporal_on = temporal_on;
+
   // temporal reference of the frame before last
   logic                      history_valid;
   logic [POSITION_WIDTH-1:0] history_position;
diff --git a/tests/test_model.py b/tests/test_model.py
index 1159f36..256399e 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -197,3 +197,64 @@ def test_conflict_flag_in_the_expect_word():
     short = model.abandoned([beat, model.output_beat((0x2000, 4), (0x2000, 7), 1022, 9, config, False)])
     assert conflict_bit(short[0]) == 1 and conflict_bit(short[1]) == 0
     assert short[1].last
+
+
+def no_temporal_bit(beat):
+    return (beat.data >> 53) & 1
+
+
+def line_frame():
+    pixels = np.rint(200 * np.exp(-0.5 * ((np.arange(model.WINDOW_PIXELS) - 120.5) / 1.8) ** 2))
+    return np.tile(pixels.astype(np.int64), (model.ROWS, 2, 1))
+
+
+def test_no_temporal_flag_is_bit_53_alone():
+    config = model.FrameConfig()
+    for entry0, entry1 in (((0x2040, 3), (0x2060, 9)), ((0x2001, 4), (0x3000, 7)), ((0, 0), (0, 0))):
+        plain = model.output_beat(entry0, entry1, 5, 0xA, config, False)
+        flagged = model.output_beat(entry0, entry1, 5, 0xA, config, True, no_temporal=True)
+        assert no_temporal_bit(plain) == 0
+        assert flagged.data == plain.data | 1 << 53
+        assert flagged.user == plain.user
+        assert flagged.expect_word() ^ plain.expect_word() == 1 << 53 | 1 << 80
+
+
+def test_flag_on_every_beat_of_a_path_chosen_without_the_temporal_cost():
+    config = model.FrameConfig()
+    frame = line_frame()
+    first = model.process_frame(frame, config, 3)
+    assert {no_temporal_bit(beat) for beat in first.beats} == {1}
+    assert len(first.beats) == model.ROWS
+
+    # the frame before last is the same frame, so its temporal term keeps the path and only the flag moves
+    later = model.process_frame(frame, config, 3, first.heights, True)
+    assert {no_temporal_bit(beat) for beat in later.beats} == {0}
+    assert [beat.data | 1 << 53 for beat in later.beats] == [beat.data for beat in first.beats]
+    assert [(beat.user, beat.last) for beat in later.beats] == [(beat.user, beat.last) for beat in first.beats]
+
+
+def test_flag_on_the_first_two_complete_frames_after_each_reset():
+    config = model.FrameConfig()
+    frame = np.zeros((model.ROWS, 2, model.WINDOW_PIXELS), dtype=np.int64)
+    engine = model.Engine()
+    flags = []
+    for step in ("frame", "frame", "frame", "frame", "reset", "frame", "frame", "frame", "reset", "frame", "reset",
+                 "frame", "frame", "frame"):
+        if step == "reset":
+            engine.pixel_reset()
+            continue
+        beats = engine.run_frame(frame, config, len(flags)).beats
+        found = {no_temporal_bit(beat) for beat in beats}
+        assert len(found) == 1
+        flags.append(found.pop())
+    assert flags == [1, 1, 0, 0, 1, 1, 0, 1, 1, 1, 0]
+
+
+def test_abandoned_profile_keeps_the_flag_on_both_beats():
+    config = model.FrameConfig()
+    for no_temporal in (False, True):
+        beats = [model.output_beat((0x2100, 4), (0x2100, 4), r, 6, config, r == 0, no_temporal)
+                 for r in range(1023, -1, -1)]
+        short = model.abandoned(beats)
+        assert [no_temporal_bit(beat) for beat in short] == [int(no_temporal)] * 2
+        assert short[1].last and short[1].user >> 4 == 1022
