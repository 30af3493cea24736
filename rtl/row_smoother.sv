module row_smoother
  import height_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         beat_valid,
  input  stream_info_t beat_info,
  input  logic [63:0]  beat_data,
  input  logic         frame_complete,
  output logic         smooth_valid,
  output stream_info_t smooth_info,
  output smooth_word_t smooth_data
);

  // point 1023 flush
  logic       flush_active;
  logic [5:0] flush_address;
  logic [3:0] flush_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_active <= 1'b0;
      flush_address <= '0;
    end else if (frame_complete) begin
      flush_active <= 1'b1;
      flush_address <= '0;
    end else if (flush_active) begin
      flush_active <= (flush_address != 6'd63);
      flush_address <= flush_address + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_complete) begin
      flush_tag <= beat_info.frame_tag;
    end
  end

  // line buffer reads
  logic       read_beat;
  logic       read_enable;
  logic [5:0] read_address;
  logic [5:0] beat_address;

  assign beat_address = {beat_info.window, beat_info.beat};
  assign read_beat = beat_valid && (beat_info.point != 10'd0);
  assign read_enable = read_beat || flush_active;
  assign read_address = flush_active ? flush_address : beat_address;

  // line-buffer side clock
  logic gate_enable;
  logic gated_clk;
  logic compute_valid;

  assign gate_enable = beat_valid || flush_active || compute_valid;

  clock_gate line_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // read stage
  logic         write_valid;
  logic [5:0]   write_address;
  logic         write_buffer;
  logic [63:0]  next_row_data;
  logic         flush_word;
  logic         first_point;
  logic         current_buffer;
  stream_info_t compute_info;
  logic [9:0]   output_point;

  assign output_point = flush_active ? 10'd1023 : beat_info.point - 10'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      compute_valid <= 1'b0;
    end else begin
      write_valid <= beat_valid;
      compute_valid <= read_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_address <= beat_address;
    write_buffer <= beat_info.point[0];
    next_row_data <= beat_data;
    flush_word <= flush_active;
    first_point <= (beat_info.point == 10'd1);
    current_buffer <= flush_active || !beat_info.point[0];
    compute_info.window <= read_address[5];
    compute_info.beat <= read_address[4:0];
    compute_info.point <= output_point;
    compute_info.frame_tag <= flush_active ? flush_tag : beat_info.frame_tag;
    compute_info.first <= (output_point == 10'd0) && !read_address[5];
    compute_info.last <= (output_point == 10'd1023) && read_address[5];
  end

  // line buffers, row r in buffer r mod 2
  logic [63:0] even_data;
  logic [63:0] odd_data;

  sram_64x64_2p even_buffer (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (even_data),
    .write_enable  (write_valid && !write_buffer),
    .write_address (write_address),
    .write_data    (next_row_data)
  );

  sram_64x64_2p odd_buffer (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (odd_data),
    .write_enable  (write_valid && write_buffer),
    .write_address (write_address),
    .write_data    (next_row_data)
  );

  // [1 2 1] across rows
  logic [63:0] current_row;
  logic [63:0] previous_row;
  logic [63:0] following_row;

  assign current_row = current_buffer ? odd_data : even_data;
  assign previous_row = (first_point || current_buffer) ? even_data : odd_data;
  assign following_row = flush_word ? current_row : next_row_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      smooth_valid <= 1'b0;
    end else begin
      smooth_valid <= compute_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    smooth_info <= compute_info;
    for (int lane = 0; lane < LANES; lane++) begin
      smooth_data[lane] <= {2'b00, previous_row[8*lane +: 8]} + {1'b0, current_row[8*lane +: 8], 1'b0} + {2'b00, following_row[8*lane +: 8]};
    end
  end

  // a flush word and a row read never share the read port
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(flush_active && read_beat));

  // the macro leaves a read of the word being written undefined
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (read_enable && write_valid) |-> (read_address != write_address));

endmodule
