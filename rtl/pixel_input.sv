module pixel_input
  import height_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         accept_enable,
  input  logic         pix_valid,
  input  logic [63:0]  pix_data,
  input  logic         pix_window,
  input  logic [9:0]   pix_row,
  input  logic [3:0]   pix_frame,
  output logic         beat_valid,
  output stream_info_t beat_info,
  output logic [63:0]  beat_data,
  output logic         frame_start,
  output logic         frame_complete,
  output logic [7:0]   error_count,
  output logic [7:0]   frame_count
);

  // port registers
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_window;
  logic [9:0]  input_row;
  logic [3:0]  input_frame;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= pix_data;
    input_window <= pix_window;
    input_row <= pix_row;
    input_frame <= pix_frame;
  end

  // frame state
  logic       in_frame;
  logic [3:0] current_frame;
  logic [9:0] current_row;
  logic       current_window;
  logic [5:0] beat_count;

  // tags of the previous valid beat
  logic       seen_beat;
  logic [3:0] last_frame;
  logic [9:0] last_row;
  logic       last_window;

  // tag checks
  logic same_tags;
  logic row_full;
  logic next_window;
  logic next_row;
  logic continue_row;
  logic successor;
  logic differs_from_last;
  logic start_candidate;

  assign same_tags = (input_frame == current_frame) && (input_row == current_row) && (input_window == current_window);
  assign row_full = beat_count[5];
  assign next_window = !current_window && input_window && (input_row == current_row);
  assign next_row = current_window && !input_window && (current_row != 10'd1023) && (input_row == current_row + 10'd1);
  assign continue_row = in_frame && same_tags && !row_full;
  assign successor = in_frame && row_full && (input_frame == current_frame) && (next_window || next_row);
  assign differs_from_last = !seen_beat || (input_frame != last_frame) || (input_row != last_row) || (input_window != last_window);
  assign start_candidate = (input_row == 10'd0) && !input_window && differs_from_last;

  // beat decisions
  logic accept;
  logic begin_frame;
  logic abort;
  logic complete;

  assign accept = input_valid && (continue_row || successor);
  assign begin_frame = input_valid && !accept && start_candidate && accept_enable;
  assign abort = input_valid && in_frame && !accept;
  assign complete = input_valid && continue_row && current_window && (current_row == 10'd1023) && (beat_count == 6'd31);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      current_frame <= '0;
      current_row <= '0;
      current_window <= 1'b0;
      beat_count <= '0;
    end else if (begin_frame || (accept && successor)) begin
      in_frame <= 1'b1;
      current_frame <= input_frame;
      current_row <= input_row;
      current_window <= input_window;
      beat_count <= 6'd1;
    end else if (complete || abort) begin
      in_frame <= 1'b0;
    end else if (accept) begin
      beat_count <= beat_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_beat <= 1'b0;
      last_frame <= '0;
      last_row <= '0;
      last_window <= 1'b0;
    end else if (input_valid) begin
      seen_beat <= 1'b1;
      last_frame <= input_frame;
      last_row <= input_row;
      last_window <= input_window;
    end
  end

  // accepted beat
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_complete <= 1'b0;
    end else begin
      beat_valid <= accept || begin_frame;
      frame_start <= begin_frame;
      frame_complete <= complete;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= input_data;
    beat_info.window <= input_window;
    beat_info.beat <= continue_row ? beat_count[4:0] : 5'd0;
    beat_info.point <= input_row;
    beat_info.frame_tag <= input_frame;
    beat_info.first <= (input_row == 10'd0) && !input_window;
    beat_info.last <= (input_row == 10'd1023) && input_window;
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      error_count <= '0;
      frame_count <= '0;
    end else begin
      if (abort && (error_count != 8'hff)) begin
        error_count <= error_count + 8'd1;
      end
      if (complete) begin
        frame_count <= frame_count + 8'd1;
      end
    end
  end

endmodule
