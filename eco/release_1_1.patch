diff --git a/design.json b/design.json
index 2d34b6a..dc6967d 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,9 @@
       "+test=backpressure",
       "+test=commits",
       "+test=corners",
-      "+test=ring"
+      "+test=ring",
+      "+test=conflict",
+      "+test=ranking"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 3847b6c..2523953 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -359,6 +359,288 @@ def check_corner_frames(run, first_index, configs):
                           f"fuse tolerance bit {bit}")
 
 
+# lone lines that put the fusion on the conflict boundary
+
+CONFLICT_SIGMA = 1.8
+CONFLICT_LINE0 = (128.0, 90)
+CONFLICT_AMPLITUDES1 = (70, 150)
+CONFLICT_FAR = 700
+
+# fusion tolerance of each frame and the sign of its wavelength-0 height
+CONFLICT_FRAMES = ((0x5A, 1), (0xFF, -1), (0xA5, 1), (0x00, -1), (0x33, 1))
+CONFLICT_ABANDONED = 2
+CONFLICT_HOLD = 2000
+
+
+def line_pixels(center, amplitude):
+    return clipped(gaussian(center, CONFLICT_SIGMA, amplitude))
+
+
+def line_position(center, amplitude):
+    # rows of one pattern smooth to four times its pixels
+    config = model.FrameConfig()
+    samples = model.derivative(4 * line_pixels(center, amplitude))
+    groups = model.find_groups_fast(samples, config.positive_threshold[0], config.negative_threshold[0])
+    return groups[0].position if len(groups) == 1 else None
+
+
+def line_for_position(position, amplitude):
+    """Center in 1/256 pixel of a lone line at this position, nearest position / 64 first."""
+    estimate = 4 * position
+    for quarter in sorted(range(estimate - 512, estimate + 513), key=lambda k: (abs(k - estimate), k)):
+        if line_position(quarter / 256, amplitude) == position:
+            return quarter
+    raise RuntimeError(f"no line lies at position {position}")
+
+
+def conflict_registers(tolerance, sign, position0):
+    # wavelength 0 alone is further from 0 than the tolerance
+    reference0 = position0 - sign * (16 * tolerance + 600)
+    reference1 = reference0 - sign * 37
+    return {**little_endian(0x02, reference0, 2), **little_endian(0x04, reference1, 2), 0x16: tolerance}
+
+
+def scene_conflict(patterns, tolerance, sign, seed):
+    center0, amplitude0 = CONFLICT_LINE0
+    position0 = line_position(center0, amplitude0)
+    registers = conflict_registers(tolerance, sign, position0)
+    config = model.config_from_registers(registers)
+    offset = position0 - config.reference[0] + config.reference[1]
+
+    # h0 - h1 = offset - position1 on rows where both lines are seen
+    def line1(difference, amplitude):
+        quarter = line_for_position(offset - difference, amplitude)
+        return patterns.get(("conflict", 1, quarter, amplitude), lambda g: line_pixels(quarter / 256, amplitude))
+
+    line0 = patterns.get(("conflict", 0, center0, amplitude0), lambda g: line_pixels(center0, amplitude0))
+    limit = 16 * tolerance
+    differences = sorted({limit, limit + 1, -limit, -limit - 1, limit - 1, 1 - limit, 0,
+                          limit + CONFLICT_FAR, -limit - CONFLICT_FAR})
+    kinds = [(line0, difference) for difference in differences]
+    kinds += [(0, -sign * (limit + 1)), (line0, None), (0, None)]
+
+    # blocks of three to eight rows, so the flag changes at irregular rows
+    rng = np.random.default_rng(seed)
+    scene = np.zeros((model.ROWS, 2), dtype=np.int64)
+    top = model.ROWS - 4
+    row = 0
+    block = 0
+    while row < top:
+        end = min(row + int(rng.integers(3, 9)), top)
+        window0, difference = kinds[int(rng.integers(len(kinds)))]
+        scene[row:end, 0] = window0
+        if difference is not None:
+            scene[row:end, 1] = line1(difference, CONFLICT_AMPLITUDES1[block % 2])
+        row = end
+        block += 1
+
+    # row 1023 mixes with row 1022 to fall just outside -16 x FUSE_TOL, and row 1022 with 1021 just inside it
+    scene[top:, 0] = line0
+    scene[top:-1, 1] = line1(30 - limit, amplitude0)
+    scene[-1, 1] = line1(-30 - limit, amplitude0)
+    return scene, registers
+
+
+def beat_fields(beat):
+    data = beat.data
+    return (model.to_signed16(data), model.to_signed16(data >> 16), (data >> 48) & 0x1F, (data >> 56) & 0x1F,
+            (data >> 55) & 1)
+
+
+def conflict_under(beat, tolerance):
+    height0, height1, confidence0, confidence1, _ = beat_fields(beat)
+    return int(confidence0 > 0 and confidence1 > 0 and abs(height0 - height1) > 16 * tolerance)
+
+
+def conflict_cases(beats, tolerance):
+    limit = 16 * tolerance
+    seen = set()
+    for beat in beats:
+        height0, height1, confidence0, confidence1, flag = beat_fields(beat)
+        if confidence0 and confidence1:
+            seen.add(("both", height0 - height1, flag))
+        elif confidence0 and abs(height0) > limit:
+            seen.add(("only 0", flag))
+        elif confidence1 and abs(height1) > limit:
+            seen.add(("only 1", flag))
+        elif not confidence0 and not confidence1:
+            seen.add(("none", flag))
+    return seen
+
+
+def check_conflict_profiles(run, tolerances, hold_row):
+    profiles = [profile for profile in run.profiles if not profile.cut]
+    if len(profiles) != len(tolerances):
+        raise RuntimeError("conflict run: a profile is missing")
+    if [index for index, profile in enumerate(profiles) if profile.abandoned] != [CONFLICT_ABANDONED]:
+        raise RuntimeError(f"conflict run: profile {CONFLICT_ABANDONED} alone must be abandoned")
+    for index, (profile, tolerance) in enumerate(zip(profiles, tolerances)):
+        flags = [beat_fields(beat)[4] for beat in profile.beats]
+        if profile.abandoned:
+            if index != CONFLICT_ABANDONED or flags != [1, 0]:
+                raise RuntimeError(f"conflict run: abandoned profile {index} has flags {flags}, not 1 and 0")
+            continue
+        limit = 16 * tolerance
+        needed = {("both", limit, 0), ("both", limit + 1, 1), ("both", -limit, 0), ("both", -limit - 1, 1),
+                  ("only 0", 0), ("only 1", 0), ("none", 0)}
+        missing = needed - conflict_cases(profile.beats, tolerance)
+        if missing:
+            raise RuntimeError(f"conflict run: profile {index} lacks {sorted(missing, key=str)}")
+
+    # the profile next in line or just before must give other flags, so a wrong copy of FUSE_TOL shows
+    for index, profile in enumerate(profiles):
+        for other in (index - 1, index + 1):
+            if 0 <= other < len(profiles):
+                if all(conflict_under(beat, tolerances[other]) == beat_fields(beat)[4] for beat in profile.beats):
+                    raise RuntimeError(f"conflict run: profile {index} has the flags of profile {other}")
+
+    held = profiles[0].beats[model.ROWS - hold_row]
+    if beat_fields(held)[4] != 1 or held.user >> 4 != hold_row - 1:
+        raise RuntimeError("conflict run: the beat held low by ready is not a conflict")
+
+
+# candidate order: ties, carried groups and full beats in the peak unit
+
+RANKING_LEVEL = 120
+RANKING_BLOCK = 8
+
+
+def level_row(*parts):
+    return clipped(RANKING_LEVEL + sum(parts, np.zeros(model.WINDOW_PIXELS)))
+
+
+def comb_pixels(start, slopes):
+    """Pixels alternating about the level with an envelope that grows and falls by these slopes."""
+    pixels = np.zeros(model.WINDOW_PIXELS)
+    envelope = 0.0
+    for i, slope in enumerate(slopes):
+        envelope += slope
+        pixels[start + i] = (-1) ** (start + i) * envelope
+    return pixels
+
+
+# the seven fast slopes close one group in each pair of beat 6, the weakest in pair 0, and leave none open
+RANKING_COMB = comb_pixels(40, [2] * 8 + list(range(6, 13)) + [-2] * 40)
+
+
+def group_spans(samples, config, window):
+    """(open, close, strength, crossing sum) of each closed group, in close order."""
+    d = [int(v) for v in samples]
+    spans = []
+    opened = None
+    for n, value in enumerate(d):
+        if opened is None:
+            if value > config.positive_threshold[window]:
+                opened, strength, crossings = n, value, 0
+            continue
+        if d[n - 1] >= 0 and value < 0:
+            crossings += 64 * (n - 1) + model.crossing_offset(d[n - 1], value)
+        strength = max(strength, value)
+        if value < -config.negative_threshold[window]:
+            spans.append((opened, n, strength, crossings))
+            opened = None
+    return spans
+
+
+def row_spans(pixels, config, window=0):
+    return group_spans(model.derivative(4 * np.asarray(pixels, dtype=np.int64)), config, window)
+
+
+def line_of_strength(center, target, config):
+    """A faint line whose group has exactly this strength, found by denting one or two pixels."""
+    for tenth in range(130, 170):
+        base = level_row(gaussian(center, 1.8, tenth / 10))
+        for i in range(center - 6, center + 7):
+            for j in range(i, center + 7):
+                for step_i in (-3, -2, -1, 1, 2, 3):
+                    for step_j in (0, -1, 1) if j > i else (0,):
+                        pixels = base.copy()
+                        pixels[i] += step_i
+                        pixels[j] += step_j
+                        spans = row_spans(pixels, config)
+                        if len(spans) == 1 and spans[0][2] == target:
+                            return pixels
+    raise RuntimeError(f"no line of strength {target}")
+
+
+def blocks(scene, window, guide, test):
+    # guide rows hold one line, so the path enters each test block next to it
+    for row in range(0, model.ROWS, 2 * RANKING_BLOCK):
+        scene[row:row + RANKING_BLOCK, window] = guide
+        scene[row + RANKING_BLOCK:row + 2 * RANKING_BLOCK, window] = test
+
+
+def ranking_rows(config):
+    comb = RANKING_COMB
+    weakest = min(row_spans(level_row(comb), config), key=lambda span: span[2])
+    tie = line_of_strength(130, weakest[2], config)
+    double = gaussian(180, 1.8, 60) + gaussian(185, 1.8, 60)
+    rows = {
+        # two faint lines before the comb, so the weakest comb group pushes out the second
+        "faint": level_row(gaussian(14, 1.8, 14.5), gaussian(28, 1.8, 13)) + comb,
+        "faint guide": level_row(gaussian(28, 1.8, 13)),
+        # a strong line before the comb and a later line of the same strength as its weakest group
+        "equal": level_row(gaussian(20, 1.8, 60)) + comb + tie - RANKING_LEVEL,
+        "equal guide": tie,
+        # a group carried across beats 7 and 8 and its copy inside beat 11, equal in strength
+        "carried": level_row(gaussian(63, 1.8, 120), gaussian(93, 1.8, 120)),
+        # three strong lines, then a double line of two crossings whose sum has bit 14 set
+        "fourth": level_row(*(gaussian(c, 1.8, 120) for c in (40, 80, 120)), double),
+        "fourth guide": level_row(double),
+    }
+    return rows
+
+
+def check_ranking_rows(rows, config):
+    comb = row_spans(level_row(RANKING_COMB), config)
+    if len(comb) != 4 or {close // 8 for _, close, _, _ in comb} != {6}:
+        raise RuntimeError("ranking: the comb must close four groups in one beat")
+    weakest = min(range(4), key=lambda i: (comb[i][2], -i))
+    if weakest == 3 or not comb[weakest][2] & 4:
+        raise RuntimeError("ranking: the weakest comb group must close before pair 3, with strength bit 2 set")
+
+    faint = row_spans(rows["faint"], config)
+    if len(faint) != 6 or max(span[2] for span in faint[:2]) >= comb[weakest][2]:
+        raise RuntimeError("ranking: the faint lines must be weaker than every comb group")
+
+    equal = row_spans(rows["equal"], config)
+    if len(equal) != 6 or equal[-1][2] != comb[weakest][2] or equal[0][2] <= comb[weakest][2]:
+        raise RuntimeError("ranking: the late line must tie the weakest comb group")
+
+    carried = row_spans(rows["carried"], config)
+    (open0, close0, strength0, _), (open1, close1, strength1, _) = carried
+    if not (open0 // 8 < close0 // 8 and open1 // 8 == close1 // 8 and strength0 == strength1):
+        raise RuntimeError("ranking: the carried group and its copy do not match")
+    if not strength0 & 0x100 or max(model.derivative(4 * rows["carried"])[8 * (close0 // 8):close0 + 1]) >= strength0:
+        raise RuntimeError("ranking: the carried strength must come from the first beat, with bit 8 set")
+
+    fourth = row_spans(rows["fourth"], config)
+    if len(fourth) != 4 or not fourth[3][3] >> 14 & 1 or min(span[2] for span in fourth[:3]) <= fourth[3][2]:
+        raise RuntimeError("ranking: the double line must be fourth, with crossing-sum bit 14 set")
+    if sum(1 for span in fourth if span[1] // 8 == fourth[3][1] // 8) != 1:
+        raise RuntimeError("ranking: the double line must close alone in its beat")
+
+
+def scenes_ranking(patterns, config):
+    rows = ranking_rows(config)
+    check_ranking_rows(rows, config)
+    index = {name: patterns.get(("ranking", name), lambda g, p=pixels: p) for name, pixels in rows.items()}
+
+    # the guides become the temporal history of the lists two frames later
+    guides = np.zeros((model.ROWS, 2), dtype=np.int64)
+    guides[:, 0] = index["faint guide"]
+    guides[:, 1] = index["equal guide"]
+
+    sums = np.zeros((model.ROWS, 2), dtype=np.int64)
+    sums[:, 0] = index["carried"]
+    blocks(sums, 1, index["fourth guide"], index["fourth"])
+
+    lists = np.zeros((model.ROWS, 2), dtype=np.int64)
+    lists[:, 0] = index["faint"]
+    lists[:, 1] = index["equal"]
+    return guides, sums, lists
+
+
 # frame-level interpreter of a run script
 
 class Profile:
@@ -1126,8 +1408,73 @@ def run_ring(patterns):
     return run
 
 
+def run_conflict(patterns):
+    built = [scene_conflict(patterns, tolerance, sign, 4200 + index)
+             for index, (tolerance, sign) in enumerate(CONFLICT_FRAMES)]
+    run = Run("conflict", patterns, [scene for scene, _ in built])
+    start(run)
+    hold_row = None
+    for index, (_, registers) in enumerate(built):
+        # the later profiles wait with ready low, and the first of them is abandoned
+        if index == CONFLICT_ABANDONED:
+            run.wait_output()
+            run.set_ready(0)
+        for address, value in sorted(registers.items()):
+            run.ring_write(address, value)
+        run.ring_commit()
+        run.ring_wait()
+
+        # ready falls after a beat without the flag, so the next one, with the flag, is held
+        if index == 0:
+            beats = model.process_frame(run.frames[0], model.config_from_registers(run.registers), 1).beats
+            flags = [beat_fields(beat)[4] for beat in beats]
+            hold_row = next(model.ROWS - 1 - i for i in range(24, model.ROWS - 1) if flags[i:i + 2] == [0, 1])
+            run.ready_hold(hold_row, 1, CONFLICT_HOLD)
+        run.frame(index, 1 + index)
+    run.idle(20000)
+    run.set_ready(100)
+    run.wait_output()
+    run.idle(1000)
+    run.ring_read(0x19)
+    run.ring_read(0x1B)
+    run.ring_wait()
+    run.end()
+    check_conflict_profiles(run, [tolerance for tolerance, _ in CONFLICT_FRAMES], hold_row)
+    return run
+
+
+def run_ranking(patterns):
+    # own costs are zero, so only distances and candidate order choose the path
+    registers = {0x12: 0x00}
+    config = model.config_from_registers(registers)
+    run = Run("ranking", patterns, list(scenes_ranking(patterns, config)))
+    start(run)
+    for address, value in sorted(registers.items()):
+        run.ring_write(address, value)
+    run.ring_commit()
+    run.ring_wait()
+    for index in range(3):
+        run.frame(index, 1 + index)
+
+    # a register written without COMMIT must not reach the next frame
+    run.ring_write(0x03, 0x24)
+    run.ring_wait()
+    history = run.engine.history[run.engine.parity]
+    run.frame(1, 4)
+    uncommitted = model.process_frame(run.frames[1], model.config_from_registers(run.registers), 4, history, True)
+    if run.profiles[-1].beats == uncommitted.beats:
+        raise RuntimeError("ranking: the uncommitted reference does not change the profile")
+    run.wait_output()
+    run.idle(1000)
+    run.ring_read(0x03)
+    run.ring_read(0x19)
+    run.ring_wait()
+    run.end()
+    return run
+
+
 RUNS = (run_workload, run_reset_pixel_odd, run_reset_pixel_even, run_reset_ring, run_malformed,
-        run_backpressure, run_commits, run_corners, run_ring)
+        run_backpressure, run_commits, run_corners, run_ring, run_conflict, run_ranking)
 
 
 def main():
diff --git a/model/height_model.py b/model/height_model.py
index 91d498c..5abe32e 100644
--- a/model/height_model.py
+++ b/model/height_model.py
@@ -347,11 +347,13 @@ def output_beat(entry0, entry1, row, frame_tag, config, last):
     (position0, confidence0), (position1, confidence1) = entry0, entry1
     height0 = position0 - config.reference[0] if confidence0 > 0 else 0
     height1 = position1 - config.reference[1] if confidence1 > 0 else 0
+    conflict = 0
     if confidence0 > 0 and confidence1 > 0:
         if abs(height0 - height1) <= 16 * config.fuse_tolerance:
             fused = (height0 + height1) // 2
         else:
             fused = height1 if confidence1 > confidence0 else height0
+            conflict = 1
     elif confidence0 > 0:
         fused = height0
     elif confidence1 > 0:
@@ -359,7 +361,7 @@ def output_beat(entry0, entry1, row, frame_tag, config, last):
     else:
         fused = 0
     data = (height0 & 0xFFFF) | (height1 & 0xFFFF) << 16 | (fused & 0xFFFF) << 32
-    data |= (confidence0 & 0x1F) << 48 | (confidence1 & 0x1F) << 56
+    data |= (confidence0 & 0x1F) << 48 | conflict << 55 | (confidence1 & 0x1F) << 56
     user = (row & 0x3FF) << 4 | (frame_tag & 0xF)
     return Beat(data, user, bool(last))
 
diff --git a/rtl/output_stream.sv b/rtl/output_stream.sv
index 94f1821..5735244 100644
--- a/rtl/output_stream.sv
+++ b/rtl/output_stream.sv
@@ -68,6 +68,7 @@ module output_stream
 
   // beat queue
   beat_t [FIFO_DEPTH-1:0] queue;
+  logic [FIFO_DEPTH-1:0]  queue_conflict;
   logic [1:0]             queue_read_pointer;
   logic [1:0]             queue_write_pointer;
   logic [2:0]             queue_count;
@@ -267,11 +268,15 @@ module output_stream
 
   logic [15:0] difference_magnitude;
   logic        within_tolerance;
+  logic        fused_conflict;
   beat_t       fused_beat;
 
   assign difference_magnitude = stage3_forward[16] ? stage3_backward[15:0] : stage3_forward[15:0];
   assign within_tolerance = difference_magnitude <= {4'd0, current_tolerance, 4'd0};
 
+  // both heights valid but too far apart: the fused height is the more confident one
+  assign fused_conflict = (stage3_confidence[0] != 5'd0) && (stage3_confidence[1] != 5'd0) && !within_tolerance;
+
   always_comb begin
     fused_beat.row = stage3_row;
     fused_beat.confidence0 = stage3_confidence[0];
@@ -299,6 +304,7 @@ module output_stream
   always_ff @(posedge gated_clk) begin
     if (stage3_valid && !profile_end) begin
       queue[queue_write_pointer] <= fused_beat;
+      queue_conflict[queue_write_pointer] <= fused_conflict;
     end
   end
 
@@ -327,7 +333,7 @@ module output_stream
       m_axis_tuser <= '0;
     end else if (load_beat) begin
       m_axis_tvalid <= 1'b1;
-      m_axis_tdata <= {3'd0, queue_head.confidence1, 3'd0, queue_head.confidence0,
+      m_axis_tdata <= {3'd0, queue_head.confidence1, queue_conflict[queue_read_pointer], 2'd0, queue_head.confidence0,
                        queue_head.fused, queue_head.height1, queue_head.height0};
       m_axis_tlast <= load_last;
       m_axis_tuser <= {queue_head.row, current_frame_tag};
diff --git a/tests/test_model.py b/tests/test_model.py
index 6c88574..1159f36 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -125,3 +125,75 @@ def test_corner_patterns_reach_the_derivative_limit_and_threshold_bit_one():
     assert high0 & 2 and not (high1 - 1) & 2
     assert low0 & 0x40
     assert low0 < high0
+
+
+
+def conflict_bit(beat):
+    return (beat.data >> 55) & 1
+
+
+def release_word(height0, height1, fused, confidence0, confidence1):
+    return ((height0 & 0xFFFF) | (height1 & 0xFFFF) << 16 | (fused & 0xFFFF) << 32
+            | confidence0 << 48 | confidence1 << 56)
+
+
+def test_conflict_flag_at_the_tolerance_boundary():
+    for tolerance in (0, 1, 0x5A, 255):
+        config = model.FrameConfig(reference=(0x1000, 0x1000), fuse_tolerance=tolerance)
+        limit = 16 * tolerance
+        for sign in (1, -1):
+            inside = model.output_beat((0x1000 + sign * limit, 3), (0x1000, 9), 7, 2, config, False)
+            outside = model.output_beat((0x1000 + sign * (limit + 1), 3), (0x1000, 9), 7, 2, config, False)
+            assert conflict_bit(inside) == 0, (tolerance, sign)
+            assert conflict_bit(outside) == 1, (tolerance, sign)
+
+            # inside the tolerance the mean, outside it the more confident height, and no other bit moves
+            assert inside.data == release_word(sign * limit, 0, (sign * limit) // 2, 3, 9)
+            assert outside.data == release_word(sign * (limit + 1), 0, 0, 3, 9) | 1 << 55
+
+
+def test_conflict_flag_with_negative_heights():
+    config = model.FrameConfig(reference=(0x3000, 0x3000), fuse_tolerance=255)
+
+    # h0 - h1 = -4080 and -4081
+    beat = model.output_beat((0x3000 - 4080, 5), (0x3000, 5), 0, 0, config, True)
+    assert beat.data == release_word(-4080, 0, -2040, 5, 5)
+    beat = model.output_beat((0x3000 - 4081, 5), (0x3000, 5), 0, 0, config, True)
+    assert beat.data == release_word(-4081, 0, -4081, 5, 5) | 1 << 55
+
+    # h0 - h1 = +4080 and +4081 from a negative h1
+    beat = model.output_beat((0x3000, 6), (0x3000 - 4080, 2), 0, 0, config, True)
+    assert beat.data == release_word(0, -4080, -2040, 6, 2)
+    beat = model.output_beat((0x3000, 6), (0x3000 - 4081, 2), 0, 0, config, True)
+    assert beat.data == release_word(0, -4081, 0, 6, 2) | 1 << 55
+
+
+def test_no_conflict_without_both_confidences():
+    for tolerance in (0, 255):
+        config = model.FrameConfig(reference=(0x0000, 0x3FFF), fuse_tolerance=tolerance)
+
+        # the heights that are present lie far outside the tolerance
+        only0 = model.output_beat((0x3FFF, 31), (0x0000, 0), 3, 1, config, False)
+        only1 = model.output_beat((0x3FFF, 0), (0x0000, 31), 3, 1, config, False)
+        neither = model.output_beat((0x3FFF, 0), (0x0000, 0), 3, 1, config, False)
+        assert only0.data == release_word(0x3FFF, 0, 0x3FFF, 31, 0)
+        assert only1.data == release_word(0, -0x3FFF, -0x3FFF, 0, 31)
+        assert neither.data == 0
+
+        both = model.output_beat((0x3FFF, 1), (0x0000, 1), 3, 1, config, False)
+        assert both.data == release_word(0x3FFF, -0x3FFF, 0x3FFF, 1, 1) | 1 << 55
+
+
+def test_conflict_flag_in_the_expect_word():
+    config = model.FrameConfig(fuse_tolerance=0)
+    beat = model.output_beat((0x2001, 4), (0x2000, 7), 1023, 9, config, False)
+    word = beat.expect_word()
+    assert word >> 81 == 0
+    assert (word >> 53) & 0x7 == 0x4
+    assert (word >> 61) & 0x7 == 0
+    assert (word >> 64) & 0xFFFF == (1023 << 4) | 9
+
+    # an abandoned profile keeps the flag of its prefetched beat
+    short = model.abandoned([beat, model.output_beat((0x2000, 4), (0x2000, 7), 1022, 9, config, False)])
+    assert conflict_bit(short[0]) == 1 and conflict_bit(short[1]) == 0
+    assert short[1].last
