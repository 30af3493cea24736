module path_cost_unit
  import height_engine_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_enable,
  input  logic                                  candidate_valid,
  input  stream_info_t                          candidate_info,
  input  logic [K-1:0]                          candidate_present,
  input  logic [K-1:0][POSITION_WIDTH-1:0]      candidate_position,
  input  logic [K-1:0][STRENGTH_WIDTH-1:0]      candidate_strength,
  input  logic [K-1:0][GROUP_WIDTH-1:0]         candidate_width,
  input  frame_config_t                         frame_config,
  output logic                                  history_read_enable,
  output logic                                  history_read_half,
  output logic [9:0]                            history_read_row,
  input  logic [SLOT_WIDTH-1:0]                 history_read_data,
  output logic                                  slot_write_valid,
  output logic [9:0]                            slot_write_point,
  output logic                                  slot_write_window,
  output logic                                  slot_write_parity,
  output logic [K-1:0][SLOT_WIDTH-1:0]          slot_write_data,
  output logic                                  frame_done,
  output logic [1:0][POINTER_WIDTH-1:0]         final_pointer,
  output logic                                  frame_parity,
  output frame_config_t                         path_config,
  output logic [3:0]                            path_frame_tag
);

  function automatic logic [15:0] saturate(input logic [17:0] value);
    saturate = (value[17:16] != 2'b00) ? 16'hffff : value[15:0];
  endfunction

  // min(|difference| >> 4, 255) from both differences and the borrow of the first
  function automatic logic [7:0] scaled_distance(input logic [14:0] forward, input logic [13:0] backward);
    logic [9:0] magnitude;
    magnitude = forward[14] ? backward[13:4] : forward[13:4];
    scaled_distance = (magnitude[9:8] != 2'b00) ? 8'hff : magnitude[7:0];
  endfunction

  // clock gate
  logic gate_enable;
  logic gated_clk;
  logic pipeline_busy;

  assign gate_enable = reset || candidate_valid || pipeline_busy;

  clock_gate cost_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // row capture
  logic                              capture_valid;
  logic [9:0]                        row_point;
  logic                              row_window;
  logic                              row_last;
  logic [K-1:0]                      row_present;
  logic [K-1:0][POSITION_WIDTH-1:0]  row_position;
  logic [K-1:0][STRENGTH_WIDTH-1:0]  row_strength;
  logic [K-1:0][GROUP_WIDTH-1:0]     row_width;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= candidate_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (candidate_valid) begin
      row_point <= candidate_info.point;
      row_window <= candidate_info.window;
      row_last <= candidate_info.last;
      row_present <= candidate_present;
      row_position <= candidate_position;
      row_strength <= candidate_strength;
      row_width <= candidate_width;
    end
  end

  // frame state
  logic [1:0] completed_frames;
  logic       temporal_on;
  logic       parity;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      path_config <= CONFIG_RESET;
      path_frame_tag <= '0;
      temporal_on <= 1'b0;
    end else if (candidate_valid && candidate_info.first) begin
      path_config <= frame_config;
      path_frame_tag <= candidate_info.frame_tag;
      temporal_on <= completed_frames[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      parity <= 1'b0;
      completed_frames <= 2'd0;
    end else if (frame_done) begin
      parity <= !parity;
      completed_frames <= completed_frames[1] ? 2'd2 : completed_frames + 2'd1;
    end
  end

  assign frame_parity = parity;

  // temporal reference of the frame before last
  logic                      history_valid;
  logic [POSITION_WIDTH-1:0] history_position;
  logic                      history_present;

  assign history_read_enable = capture_valid && temporal_on;
  assign history_read_half = parity;
  assign history_read_row = row_point;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= capture_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (history_valid) begin
      if (row_window) begin
        history_position <= history_read_data[32:19];
        history_present <= temporal_on && (history_read_data[37:33] != '0);
      end else begin
        history_position <= history_read_data[13:0];
        history_present <= temporal_on && (history_read_data[18:14] != '0);
      end
    end
  end

  // one candidate per cycle
  logic                     sequence_active;
  logic [POINTER_WIDTH-1:0] sequence_index;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sequence_active <= 1'b0;
      sequence_index <= '0;
    end else if (history_valid) begin
      sequence_active <= 1'b1;
      sequence_index <= '0;
    end else if (sequence_active) begin
      sequence_active <= (sequence_index != POINTER_WIDTH'(K - 1));
      sequence_index <= sequence_index + 1'b1;
    end
  end

  // previous row of each wavelength
  logic [1:0][K-1:0][COST_WIDTH-1:0]      previous_cost;
  logic [1:0][K-1:0][POSITION_WIDTH-1:0]  previous_position;
  logic [1:0][K-1:0]                      previous_present;
  logic [K-1:0][COST_WIDTH-1:0]           row_previous_cost;
  logic [K-1:0][POSITION_WIDTH-1:0]       row_previous_position;
  logic [K-1:0]                           row_previous_present;

  // the wavelength's previous row is copied once so that row_window fans out to one mux
  always_ff @(posedge gated_clk) begin
    if (history_valid) begin
      row_previous_cost <= previous_cost[row_window];
      row_previous_position <= previous_position[row_window];
      row_previous_present <= previous_present[row_window];
    end
  end

  // stage 1: position differences
  logic                             stage1_valid;
  logic [POINTER_WIDTH-1:0]         stage1_index;
  logic                             stage1_present;
  logic [7:0]                       stage1_own_code;
  logic [K-1:0][14:0]               stage1_forward;
  logic [K-1:0][13:0]               stage1_backward;
  logic [K-1:0]                     stage1_spatial_gate;
  logic [14:0]                      stage1_temporal_forward;
  logic [13:0]                      stage1_temporal_backward;
  logic                             stage1_temporal_gate;
  logic [POSITION_WIDTH-1:0]        selected_position;
  logic                             selected_present;
  logic [7:0]                       selected_strength;

  always_comb begin
    selected_position = '0;
    selected_present = 1'b0;
    selected_strength = '0;
    for (int k = 0; k < K; k++) begin
      if (sequence_index == POINTER_WIDTH'(k)) begin
        selected_position = row_position[k];
        selected_present = row_present[k];
        selected_strength = row_strength[k][STRENGTH_WIDTH-1:STRENGTH_WIDTH-8];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= sequence_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sequence_active) begin
      stage1_index <= sequence_index;
      stage1_present <= selected_present;
      stage1_own_code <= ~selected_strength;
      for (int i = 0; i < K; i++) begin
        stage1_forward[i] <= {1'b0, selected_position} - {1'b0, row_previous_position[i]};
        stage1_backward[i] <= row_previous_position[i] - selected_position;
        stage1_spatial_gate[i] <= row_previous_present[i] && selected_present;
      end
      stage1_temporal_forward <= {1'b0, selected_position} - {1'b0, history_position};
      stage1_temporal_backward <= history_position - selected_position;
      stage1_temporal_gate <= history_present && selected_present;
    end
  end

  // stage 2: scaled distances
  logic                     stage2_valid;
  logic [POINTER_WIDTH-1:0] stage2_index;
  logic                     stage2_present;
  logic [7:0]               stage2_own_code;
  logic [K-1:0][7:0]        stage2_distance;
  logic [7:0]               stage2_temporal_distance;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage1_valid) begin
      stage2_index <= stage1_index;
      stage2_present <= stage1_present;
      stage2_own_code <= stage1_own_code;
      for (int i = 0; i < K; i++) begin
        stage2_distance[i] <= stage1_spatial_gate[i] ? scaled_distance(stage1_forward[i], stage1_backward[i]) : 8'd0;
      end
      stage2_temporal_distance <= stage1_temporal_gate ? scaled_distance(stage1_temporal_forward, stage1_temporal_backward) : 8'd0;
    end
  end

  // stage 3: weighted costs
  logic                         stage3_valid;
  logic [POINTER_WIDTH-1:0]     stage3_index;
  logic [K-1:0][COST_WIDTH-1:0] stage3_spatial;
  logic [COST_WIDTH-1:0]        stage3_temporal;
  logic [COST_WIDTH-1:0]        stage3_own;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage2_valid) begin
      stage3_index <= stage2_index;
      for (int i = 0; i < K; i++) begin
        stage3_spatial[i] <= path_config.weight_spatial * stage2_distance[i];
      end
      stage3_temporal <= path_config.weight_temporal * stage2_temporal_distance;
      stage3_own <= stage2_present ? path_config.weight_strength * stage2_own_code : {path_config.weight_gap, 8'd0};
    end
  end

  // stage 4: predecessor sums
  logic                         stage4_valid;
  logic [POINTER_WIDTH-1:0]     stage4_index;
  logic [K-1:0][COST_WIDTH-1:0] stage4_sum;
  logic [COST_WIDTH:0]          stage4_own_temporal;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage3_valid) begin
      stage4_index <= stage3_index;
      for (int i = 0; i < K; i++) begin
        stage4_sum[i] <= saturate({2'b00, row_previous_cost[i]} + {2'b00, stage3_spatial[i]});
      end
      stage4_own_temporal <= {1'b0, stage3_own} + {1'b0, stage3_temporal};
    end
  end

  // stage 5: pairwise comparison
  logic                         stage5_valid;
  logic [POINTER_WIDTH-1:0]     stage5_index;
  logic [K-1:0][COST_WIDTH-1:0] stage5_sum;
  logic [COST_WIDTH:0]          stage5_own_temporal;
  logic [K-1:0][K-1:0]          stage5_not_above;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage4_valid) begin
      stage5_index <= stage4_index;
      stage5_sum <= stage4_sum;
      stage5_own_temporal <= stage4_own_temporal;
      for (int a = 0; a < K; a++) begin
        for (int b = 0; b < K; b++) begin
          stage5_not_above[a][b] <= stage4_sum[a] <= stage4_sum[b];
        end
      end
    end
  end

  // stage 6: least predecessor, lowest index on a tie
  logic                         stage6_valid;
  logic [POINTER_WIDTH-1:0]     stage6_index;
  logic [COST_WIDTH-1:0]        stage6_minimum;
  logic [POINTER_WIDTH-1:0]     stage6_pointer;
  logic [COST_WIDTH:0]          stage6_own_temporal;
  logic [K-1:0]                 predecessor_wins;
  logic [COST_WIDTH-1:0]        predecessor_minimum;
  logic [POINTER_WIDTH-1:0]     predecessor_pointer;

  always_comb begin
    for (int j = 0; j < K; j++) begin
      predecessor_wins[j] = 1'b1;
      for (int i = 0; i < K; i++) begin
        if (i < j) begin
          predecessor_wins[j] = predecessor_wins[j] && !stage5_not_above[i][j];
        end else if (i > j) begin
          predecessor_wins[j] = predecessor_wins[j] && stage5_not_above[j][i];
        end
      end
    end
  end

  always_comb begin
    predecessor_minimum = '0;
    predecessor_pointer = '0;
    for (int j = 0; j < K; j++) begin
      if (predecessor_wins[j]) begin
        predecessor_minimum = predecessor_minimum | stage5_sum[j];
        predecessor_pointer = predecessor_pointer | POINTER_WIDTH'(j);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage5_valid) begin
      stage6_index <= stage5_index;
      stage6_own_temporal <= stage5_own_temporal;
      if (row_point == 10'd0) begin
        stage6_minimum <= '0;
        stage6_pointer <= '0;
      end else begin
        stage6_minimum <= predecessor_minimum;
        stage6_pointer <= predecessor_pointer;
      end
    end
  end

  // totals of the row
  logic [K-1:0][COST_WIDTH-1:0]    row_total;
  logic [K-1:0][POINTER_WIDTH-1:0] row_pointer;
  logic                            renormalize_valid;

  always_ff @(posedge gated_clk) begin
    if (stage6_valid) begin
      row_total[stage6_index] <= saturate({2'b00, stage6_minimum} + {1'b0, stage6_own_temporal});
      row_pointer[stage6_index] <= stage6_pointer;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      renormalize_valid <= 1'b0;
    end else begin
      renormalize_valid <= stage6_valid && (stage6_index == POINTER_WIDTH'(K - 1));
    end
  end

  // renormalization compare
  logic                 compare_valid;
  logic [K-1:0][K-1:0]  total_not_above;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= renormalize_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (renormalize_valid) begin
      for (int a = 0; a < K; a++) begin
        for (int b = 0; b < K; b++) begin
          total_not_above[a][b] <= row_total[a] <= row_total[b];
        end
      end
    end
  end

  logic [K-1:0]             total_wins;
  logic [COST_WIDTH-1:0]    total_minimum;
  logic [POINTER_WIDTH-1:0] total_pointer;
  logic [COST_WIDTH-1:0]    row_minimum;

  always_comb begin
    for (int j = 0; j < K; j++) begin
      total_wins[j] = 1'b1;
      for (int i = 0; i < K; i++) begin
        if (i < j) begin
          total_wins[j] = total_wins[j] && !total_not_above[i][j];
        end else if (i > j) begin
          total_wins[j] = total_wins[j] && total_not_above[j][i];
        end
      end
    end
  end

  always_comb begin
    total_minimum = '0;
    total_pointer = '0;
    for (int j = 0; j < K; j++) begin
      if (total_wins[j]) begin
        total_minimum = total_minimum | row_total[j];
        total_pointer = total_pointer | POINTER_WIDTH'(j);
      end
    end
  end

  // slot words
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slot_write_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      slot_write_valid <= compare_valid;
      frame_done <= compare_valid && row_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (compare_valid) begin
      slot_write_point <= row_point;
      slot_write_window <= row_window;
      slot_write_parity <= parity;
      row_minimum <= total_minimum;
      for (int k = 0; k < K; k++) begin
        slot_write_data[k][38] <= 1'b0;
        slot_write_data[k][37:35] <= row_pointer[k];
        slot_write_data[k][34] <= row_present[k];
        if (!row_present[k]) begin
          slot_write_data[k][33:0] <= '0;
        end else begin
          slot_write_data[k][33:26] <= row_width[k][8] ? 8'hff : row_width[k][7:0];
          slot_write_data[k][25:14] <= (row_strength[k][19:18] != 2'b00) ? 12'hfff : row_strength[k][17:6];
          slot_write_data[k][13:0] <= row_position[k];
        end
      end
      if (row_point == 10'd1023) begin
        final_pointer[row_window] <= total_pointer;
      end
    end
  end

  // renormalized costs become the previous row
  always_ff @(posedge gated_clk) begin
    if (slot_write_valid) begin
      for (int k = 0; k < K; k++) begin
        previous_cost[row_window][k] <= row_total[k] - row_minimum;
      end
      previous_position[row_window] <= row_position;
      previous_present[row_window] <= row_present;
    end
  end

  assign pipeline_busy = capture_valid || history_valid || sequence_active || stage1_valid || stage2_valid
                      || stage3_valid || stage4_valid || stage5_valid || stage6_valid || renormalize_valid
                      || compare_valid || slot_write_valid;

endmodule
