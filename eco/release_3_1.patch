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
