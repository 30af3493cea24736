`timescale 1ns/1ps

module four_state_tb;

  localparam real PIXEL_HALF_PERIOD = 0.625;
  localparam real RING_HALF_PERIOD = 10.0;
  localparam real RING_PHASE = 3.3;

  // a reset reaches the registers at the third rising edge after the port falls
  localparam int SETTLE_EDGES = 3;

  localparam int PIXEL_RESET_CYCLES = 128;
  localparam int RING_RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 400;
  localparam int SHORT_FRAME_ROWS = 4;
  localparam int SECOND_FRAME_ROWS = 2;
  localparam int FRAME_ROWS = 1024;
  localparam int PROFILE_LIMIT = 20000;
  localparam int BEATS_PER_WINDOW = 32;
  localparam int REPLY_LIMIT = 40;
  localparam int RELOAD_POLLS = 20;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_STATUS = 7'h18;
  localparam logic [6:0] ADDRESS_ERRORS = 7'h1A;
  localparam logic [7:0] ID_VALUE = 8'h48;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  logic pix_window = 1'b0;
  logic [9:0] pix_row = '0;
  logic [3:0] pix_frame = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [13:0] m_axis_tuser;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  height_engine dut (.*);

  // clocks
  always #(PIXEL_HALF_PERIOD) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF_PERIOD) ring_clk = !ring_clk;
  end

  // With +skip_reset=pixel or +skip_reset=ring that domain never sees its reset. The run must then fail.
  string skipped;
  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped)) begin
      skipped = "";
    end
  end

  // watch of the control outputs, from the settled reset on
  int pixel_edges = 0;
  int ring_edges = 0;
  int pixel_checks = 0;
  int ring_checks = 0;
  int unknown_tvalid = 0;
  int unknown_tlast = 0;
  int unknown_scan_out = 0;
  int unknown_beat = 0;
  int unknown_ring_valid = 0;
  int unknown_ring_data = 0;
  int beats = 0;
  int ring_bytes = 0;
  bit checking = 1'b0;

  // Signatures of what the outputs showed. Runs from other start states must give the same ones, which
  // catches a missing reset that four-state simulation hides where an unknown condition takes the else branch.
  logic [31:0] pixel_signature = '0;
  logic [31:0] ring_signature = '0;

  always @(posedge clk) begin
    pixel_edges <= pixel_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  always @(negedge clk) begin
    if (checking && pixel_edges >= SETTLE_EDGES) begin
      pixel_checks++;
      if ($isunknown(m_axis_tvalid)) begin
        unknown_tvalid++;
        if (unknown_tvalid == 1) begin
          $display("four_state: m_axis_tvalid is %b after pixel edge %0d", m_axis_tvalid, pixel_edges);
        end
      end
      if ($isunknown(m_axis_tlast)) begin
        unknown_tlast++;
        if (unknown_tlast == 1) begin
          $display("four_state: m_axis_tlast is %b after pixel edge %0d", m_axis_tlast, pixel_edges);
        end
      end
      // chain 15 ends in the ring domain, checked on the ring clock below
      if ($isunknown(scan_out[14:0])) begin
        unknown_scan_out++;
        if (unknown_scan_out == 1) begin
          $display("four_state: scan_out is %b after pixel edge %0d", scan_out, pixel_edges);
        end
      end
      pixel_signature <= pixel_signature * 33 + 32'({m_axis_tvalid, m_axis_tlast, scan_out})
                         + (m_axis_tvalid ? m_axis_tdata[31:0] ^ m_axis_tdata[63:32] ^ 32'(m_axis_tuser) : 32'd0);
      if (m_axis_tvalid === 1'b1) begin
        beats++;
        if ($isunknown({m_axis_tdata, m_axis_tuser})) begin
          unknown_beat++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && ring_edges >= SETTLE_EDGES) begin
      if ($isunknown(scan_out[15])) begin
        unknown_scan_out++;
        $display("four_state: scan_out[15] unknown after ring edge %0d", ring_edges);
      end
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        unknown_ring_valid++;
        if (unknown_ring_valid == 1) begin
          $display("four_state: ring_out_valid is %b after ring edge %0d", ring_out_valid, ring_edges);
        end
      end
      ring_signature <= ring_signature * 33 + 32'({ring_out_valid, ring_out_valid ? ring_out_data : 8'h00});
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        if ($isunknown(ring_out_data)) begin
          unknown_ring_data++;
        end
      end
    end
  end

  // ring access with hop 0: request, then the three reply bytes
  task automatic ring_access(input bit write, input logic [6:0] address, input logic [7:0] data,
                             output logic [7:0] reply_data, output bit answered);
    logic [7:0] request [3];
    logic [7:0] reply [3];
    int received;
    request[0] = 8'h00;
    request[1] = {write, address};
    request[2] = data;
    for (int index = 0; index < 3; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = request[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    received = 0;
    for (int wait_cycles = 0; wait_cycles < REPLY_LIMIT && received < 3; wait_cycles++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        reply[received] = ring_out_data;
        received++;
      end
    end
    answered = (received == 3) && (reply[0] === 8'h80) && (reply[1] === request[1]);
    reply_data = reply[2];
  endtask

  // one window-row of random pixels
  task automatic send_window_row(input logic [3:0] tag, input int row, input bit window);
    for (int beat = 0; beat < BEATS_PER_WINDOW; beat++) begin
      @(negedge clk);
      pix_valid = 1'b1;
      pix_data = {$urandom, $urandom};
      pix_window = window;
      pix_row = 10'(row);
      pix_frame = tag;
    end
    @(negedge clk);
    pix_valid = 1'b0;
  endtask

  task automatic send_rows(input logic [3:0] tag, input int rows);
    for (int row = 0; row < rows; row++) begin
      send_window_row(tag, row, 1'b0);
      send_window_row(tag, row, 1'b1);
    end
  endtask

  initial begin
    logic [7:0] value;
    bit answered;
    bit reloaded;
    bit profile_end;
    int failures;

    // both resets from an all-X start
    rst_n = (skipped == "pixel") ? 1'b1 : 1'b0;
    ring_rst_n = (skipped == "ring") ? 1'b1 : 1'b0;
    checking = 1'b1;
    fork
      begin
        repeat (PIXEL_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // idle inputs, then the configuration reload that the pixel reset asks for
    repeat (IDLE_CYCLES) @(negedge clk);
    ring_access(1'b0, ADDRESS_ID, 8'h00, value, answered);
    if (!answered || value !== ID_VALUE) begin
      $error("four_state: ID read not answered with %h (reply %h)", ID_VALUE, value);
    end
    reloaded = 1'b0;
    for (int poll = 0; poll < RELOAD_POLLS && !reloaded; poll++) begin
      ring_access(1'b0, ADDRESS_STATUS, 8'h00, value, answered);
      reloaded = answered && value[1] === 1'b0;
    end
    if (!reloaded) begin
      $error("four_state: pixel domain still awaits its reload (STATUS %h)", value);
    end

    // a short frame, cut by the start of the next one
    send_rows(4'd1, SHORT_FRAME_ROWS);
    repeat (IDLE_CYCLES) @(negedge clk);
    send_rows(4'd2, SECOND_FRAME_ROWS);
    repeat (IDLE_CYCLES) @(negedge clk);
    ring_access(1'b0, ADDRESS_ERRORS, 8'h00, value, answered);
    if (!answered || value !== 8'h01) begin
      $error("four_state: ERRORS reads %h, not 01, after the cut frame", value);
    end

    // a whole frame, for one profile on the output
    send_rows(4'd3, FRAME_ROWS);
    profile_end = 1'b0;
    for (int cycle = 0; cycle < PROFILE_LIMIT && !profile_end; cycle++) begin
      @(negedge clk);
      profile_end = (m_axis_tvalid === 1'b1) && (m_axis_tlast === 1'b1);
    end
    if (!profile_end) begin
      $error("four_state: no profile ended within %0d cycles of the frame", PROFILE_LIMIT);
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    // figures
    $display("FIGURE four_state_pixel_cycles %0d", pixel_checks);
    $display("FIGURE four_state_ring_cycles %0d", ring_checks);
    $display("FIGURE four_state_unknown m_axis_tvalid %0d m_axis_tlast %0d scan_out %0d ring_out_valid %0d",
             unknown_tvalid, unknown_tlast, unknown_scan_out, unknown_ring_valid);
    $display("FIGURE four_state_signature pixel %h ring %h", pixel_signature, ring_signature);
    $display("FIGURE four_state_unknown_while_valid beat %0d of %0d ring_out_data %0d of %0d",
             unknown_beat, beats, unknown_ring_data, ring_bytes);
    failures = unknown_tvalid + unknown_tlast + unknown_scan_out + unknown_ring_valid + unknown_beat
               + unknown_ring_data;
    if (failures != 0) begin
      $error("four_state: FAIL, %0d samples of control outputs unknown after reset", failures);
    end else begin
      $display("four_state: PASS, no control output unknown after reset");
    end
    $finish;
  end

endmodule
