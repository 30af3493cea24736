module backtrack_unit
  import height_engine_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_enable,
  input  logic                                  frame_done,
  input  logic [1:0][POINTER_WIDTH-1:0]         final_pointer,
  input  logic                                  frame_parity,
  input  frame_config_t                         path_config,
  input  logic [3:0]                            path_frame_tag,
  output logic                                  backtrack_busy,
  output logic                                  backtrack_parity,
  output logic                                  slot_read_request,
  output logic [9:0]                            slot_read_point,
  output logic                                  slot_read_window,
  input  logic                                  slot_read_grant,
  input  logic [K-1:0][SLOT_WIDTH-1:0]          slot_read_data,
  output logic                                  history_write_request,
  output logic [9:0]                            history_write_row,
  output logic [SLOT_WIDTH-1:0]                 history_write_data,
  input  logic                                  history_write_grant,
  output logic                                  profile_start,
  output frame_config_t                         profile_config,
  output logic [3:0]                            profile_frame_tag,
  output logic [10:0]                           profile_rows_written
);

  // clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = reset || frame_done || backtrack_busy || profile_start;

  clock_gate backtrack_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // start from the final pointers and the frame's configuration
  logic [11:0] read_sequence;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      backtrack_busy <= 1'b0;
      profile_start <= 1'b0;
    end else begin
      profile_start <= frame_done && !backtrack_busy;
      if (frame_done && !backtrack_busy) begin
        backtrack_busy <= 1'b1;
      end else if (profile_rows_written[10]) begin
        backtrack_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      backtrack_parity <= 1'b0;
      profile_config <= CONFIG_RESET;
      profile_frame_tag <= '0;
    end else if (frame_done && !backtrack_busy) begin
      backtrack_parity <= frame_parity;
      profile_config <= path_config;
      profile_frame_tag <= path_frame_tag;
    end
  end

  // slot reads, rows descending and window 0 first
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_sequence <= '0;
    end else if (frame_done && !backtrack_busy) begin
      read_sequence <= '0;
    end else if (slot_read_grant) begin
      read_sequence <= read_sequence + 1'b1;
    end
  end

  assign slot_read_request = backtrack_busy && !read_sequence[11];
  assign slot_read_point = ~read_sequence[10:1];
  assign slot_read_window = read_sequence[0];

  // chosen candidate, the read data exists only in the cycle after the grant
  logic                     data_valid;
  logic [9:0]               data_point;
  logic                     data_window;
  logic [1:0][POINTER_WIDTH-1:0] pointer;
  logic [SLOT_WIDTH-1:0]    chosen;
  logic [POINTER_WIDTH-1:0] chosen_pointer;
  logic [POSITION_WIDTH-1:0] chosen_position;
  logic [4:0]               chosen_confidence;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= slot_read_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_read_grant) begin
      data_point <= slot_read_point;
      data_window <= slot_read_window;
    end
  end

  always_comb begin
    chosen = '0;
    for (int k = 0; k < K; k++) begin
      if (pointer[data_window] == POINTER_WIDTH'(k)) begin
        chosen = slot_read_data[k];
      end
    end
  end

  assign chosen_pointer = chosen[37:35];

  // confidence max(1, code >> 7)
  always_comb begin
    if (!chosen[34]) begin
      chosen_position = '0;
      chosen_confidence = '0;
    end else begin
      chosen_position = chosen[13:0];
      chosen_confidence = (chosen[25:21] == 5'd0) ? 5'd1 : chosen[25:21];
    end
  end

  // each wavelength's pointer is used again two reads later
  always_ff @(posedge gated_clk) begin
    if (frame_done && !backtrack_busy) begin
      pointer <= final_pointer;
    end else if (data_valid) begin
      pointer[data_window] <= chosen_pointer;
    end
  end

  // history words
  logic [18:0] height_window0;

  always_ff @(posedge gated_clk) begin
    if (data_valid && !data_window) begin
      height_window0 <= {chosen_confidence, chosen_position};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      history_write_request <= 1'b0;
    end else if (data_valid && data_window) begin
      history_write_request <= 1'b1;
    end else if (history_write_grant) begin
      history_write_request <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (data_valid && data_window) begin
      history_write_row <= data_point;
      history_write_data <= {1'b0, chosen_confidence, chosen_position, height_window0};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      profile_rows_written <= '0;
    end else if (frame_done && !backtrack_busy) begin
      profile_rows_written <= '0;
    end else if (history_write_grant) begin
      profile_rows_written <= profile_rows_written + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset) begin
      frame_overlap: assert (!(frame_done && backtrack_busy))
        else $error("frame completed while the backtrack of the frame before is still running");
      history_word_lost: assert (!(data_valid && data_window && history_write_request && !history_write_grant))
        else $error("history word formed while the previous one waits for the port");
    end
  end

endmodule
