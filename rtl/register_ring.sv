module register_ring
  import height_engine_pkg::*;
(
  input  logic          ring_clk,
  input  logic          ring_reset,
  input  logic          test_enable,
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,
  output frame_config_t ring_config,
  output logic          commit_request,
  output logic          register_write,
  input  logic          load_busy,
  input  logic          reload_wanted,
  input  logic [7:0]    status_frames,
  input  logic [7:0]    status_errors,
  input  logic [7:0]    status_abandoned
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_REF0_LOW = 7'h02;
  localparam logic [6:0] ADDRESS_REF0_HIGH = 7'h03;
  localparam logic [6:0] ADDRESS_REF1_LOW = 7'h04;
  localparam logic [6:0] ADDRESS_REF1_HIGH = 7'h05;
  localparam logic [6:0] ADDRESS_PT0 = 7'h06;
  localparam logic [6:0] ADDRESS_NT0 = 7'h09;
  localparam logic [6:0] ADDRESS_PT1 = 7'h0c;
  localparam logic [6:0] ADDRESS_NT1 = 7'h0f;
  localparam logic [6:0] ADDRESS_W_STRENGTH = 7'h12;
  localparam logic [6:0] ADDRESS_W_SPATIAL = 7'h13;
  localparam logic [6:0] ADDRESS_W_TEMPORAL = 7'h14;
  localparam logic [6:0] ADDRESS_W_GAP = 7'h15;
  localparam logic [6:0] ADDRESS_FUSE_TOL = 7'h16;
  localparam logic [6:0] ADDRESS_COMMIT = 7'h17;
  localparam logic [6:0] ADDRESS_STATUS = 7'h18;
  localparam logic [6:0] ADDRESS_FRAMES = 7'h19;
  localparam logic [6:0] ADDRESS_ERRORS = 7'h1a;
  localparam logic [6:0] ADDRESS_ABANDONED = 7'h1b;

  localparam logic [7:0] IDENTITY = 8'h48;

  // packet reception
  logic       listening;
  logic [1:0] received_count;
  logic       overlong;
  logic [7:0] header_byte;
  logic [7:0] command_byte;
  logic [7:0] data_byte;

  // a node out of reset joins the ring only at an idle cycle, so a packet cut by the reset is never taken as a header
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      listening <= 1'b0;
      received_count <= '0;
      overlong <= 1'b0;
    end else if (!ring_in_valid) begin
      listening <= 1'b1;
      received_count <= '0;
      overlong <= 1'b0;
    end else if (listening) begin
      if (received_count == 2'd3) begin
        overlong <= 1'b1;
      end else begin
        received_count <= received_count + 2'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      header_byte <= command_byte;
      command_byte <= data_byte;
      data_byte <= ring_in_data;
    end
  end

  // packet decode
  logic       packet_complete;
  logic       is_reply;
  logic [6:0] hop;
  logic       is_write;
  logic [6:0] address;
  logic       execute;
  logic       write_request;
  logic       refused;
  logic       writable;

  assign packet_complete = listening && !ring_in_valid && (received_count == 2'd3) && !overlong;
  assign is_reply = header_byte[7];
  assign hop = header_byte[6:0];
  assign is_write = command_byte[7];
  assign address = command_byte[6:0];
  assign execute = packet_complete && !is_reply && (hop == 7'd0);
  assign write_request = execute && is_write;
  assign refused = write_request && (load_busy || ((address == ADDRESS_COMMIT) && reload_wanted));
  assign writable = (address >= ADDRESS_CONTROL) && (address <= ADDRESS_FUSE_TOL);
  assign register_write = write_request && !refused && writable;
  assign commit_request = write_request && !refused && (address == ADDRESS_COMMIT);

  // register bank
  logic        bank_reset;
  logic        bank_clk;
  logic [1:0]  control;
  logic [13:0] reference0;
  logic [13:0] reference1;
  logic [19:0] positive0;
  logic [19:0] negative0;
  logic [19:0] positive1;
  logic [19:0] negative1;
  logic [7:0]  weight_strength;
  logic [7:0]  weight_spatial;
  logic [7:0]  weight_temporal;
  logic [7:0]  weight_gap;
  logic [7:0]  fuse_tolerance;

  // the bank is reset one ring cycle late, because the pixel domain can still copy it for a few pixel cycles after
  // the load request falls
  always_ff @(posedge ring_clk) begin
    bank_reset <= ring_reset;
  end

  clock_gate bank_gate (
    .clk         (ring_clk),
    .enable      (register_write || bank_reset),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (bank_reset) begin
      control <= CONFIG_RESET.window_enable;
      reference0 <= CONFIG_RESET.reference_position[0];
      reference1 <= CONFIG_RESET.reference_position[1];
      positive0 <= CONFIG_RESET.positive_threshold[0];
      negative0 <= CONFIG_RESET.negative_threshold[0];
      positive1 <= CONFIG_RESET.positive_threshold[1];
      negative1 <= CONFIG_RESET.negative_threshold[1];
      weight_strength <= CONFIG_RESET.weight_strength;
      weight_spatial <= CONFIG_RESET.weight_spatial;
      weight_temporal <= CONFIG_RESET.weight_temporal;
      weight_gap <= CONFIG_RESET.weight_gap;
      fuse_tolerance <= CONFIG_RESET.fuse_tolerance;
    end else if (register_write) begin
      case (address)
        ADDRESS_CONTROL: control <= data_byte[1:0];
        ADDRESS_REF0_LOW: reference0[7:0] <= data_byte;
        ADDRESS_REF0_HIGH: reference0[13:8] <= data_byte[5:0];
        ADDRESS_REF1_LOW: reference1[7:0] <= data_byte;
        ADDRESS_REF1_HIGH: reference1[13:8] <= data_byte[5:0];
        ADDRESS_PT0: positive0[7:0] <= data_byte;
        ADDRESS_PT0 + 7'd1: positive0[15:8] <= data_byte;
        ADDRESS_PT0 + 7'd2: positive0[19:16] <= data_byte[3:0];
        ADDRESS_NT0: negative0[7:0] <= data_byte;
        ADDRESS_NT0 + 7'd1: negative0[15:8] <= data_byte;
        ADDRESS_NT0 + 7'd2: negative0[19:16] <= data_byte[3:0];
        ADDRESS_PT1: positive1[7:0] <= data_byte;
        ADDRESS_PT1 + 7'd1: positive1[15:8] <= data_byte;
        ADDRESS_PT1 + 7'd2: positive1[19:16] <= data_byte[3:0];
        ADDRESS_NT1: negative1[7:0] <= data_byte;
        ADDRESS_NT1 + 7'd1: negative1[15:8] <= data_byte;
        ADDRESS_NT1 + 7'd2: negative1[19:16] <= data_byte[3:0];
        ADDRESS_W_STRENGTH: weight_strength <= data_byte;
        ADDRESS_W_SPATIAL: weight_spatial <= data_byte;
        ADDRESS_W_TEMPORAL: weight_temporal <= data_byte;
        ADDRESS_W_GAP: weight_gap <= data_byte;
        ADDRESS_FUSE_TOL: fuse_tolerance <= data_byte;
        default: ;
      endcase
    end
  end

  assign ring_config.window_enable = control;
  assign ring_config.reference_position[0] = reference0;
  assign ring_config.reference_position[1] = reference1;
  assign ring_config.positive_threshold[0] = positive0;
  assign ring_config.positive_threshold[1] = positive1;
  assign ring_config.negative_threshold[0] = negative0;
  assign ring_config.negative_threshold[1] = negative1;
  assign ring_config.weight_strength = weight_strength;
  assign ring_config.weight_spatial = weight_spatial;
  assign ring_config.weight_temporal = weight_temporal;
  assign ring_config.weight_gap = weight_gap;
  assign ring_config.fuse_tolerance = fuse_tolerance;

  // read data
  logic [7:0] read_data;

  always_comb begin
    case (address)
      ADDRESS_ID: read_data = IDENTITY;
      ADDRESS_CONTROL: read_data = {6'd0, control};
      ADDRESS_REF0_LOW: read_data = reference0[7:0];
      ADDRESS_REF0_HIGH: read_data = {2'd0, reference0[13:8]};
      ADDRESS_REF1_LOW: read_data = reference1[7:0];
      ADDRESS_REF1_HIGH: read_data = {2'd0, reference1[13:8]};
      ADDRESS_PT0: read_data = positive0[7:0];
      ADDRESS_PT0 + 7'd1: read_data = positive0[15:8];
      ADDRESS_PT0 + 7'd2: read_data = {4'd0, positive0[19:16]};
      ADDRESS_NT0: read_data = negative0[7:0];
      ADDRESS_NT0 + 7'd1: read_data = negative0[15:8];
      ADDRESS_NT0 + 7'd2: read_data = {4'd0, negative0[19:16]};
      ADDRESS_PT1: read_data = positive1[7:0];
      ADDRESS_PT1 + 7'd1: read_data = positive1[15:8];
      ADDRESS_PT1 + 7'd2: read_data = {4'd0, positive1[19:16]};
      ADDRESS_NT1: read_data = negative1[7:0];
      ADDRESS_NT1 + 7'd1: read_data = negative1[15:8];
      ADDRESS_NT1 + 7'd2: read_data = {4'd0, negative1[19:16]};
      ADDRESS_W_STRENGTH: read_data = weight_strength;
      ADDRESS_W_SPATIAL: read_data = weight_spatial;
      ADDRESS_W_TEMPORAL: read_data = weight_temporal;
      ADDRESS_W_GAP: read_data = weight_gap;
      ADDRESS_FUSE_TOL: read_data = fuse_tolerance;
      ADDRESS_STATUS: read_data = {6'd0, reload_wanted, load_busy};
      ADDRESS_FRAMES: read_data = status_frames;
      ADDRESS_ERRORS: read_data = status_errors;
      ADDRESS_ABANDONED: read_data = status_abandoned;
      default: read_data = 8'd0;
    endcase
  end

  // outgoing packet
  logic [7:0] first_out;
  logic [7:0] last_out;
  logic [1:0] send_remaining;
  logic [7:0] send_second;
  logic [7:0] send_third;

  always_comb begin
    if (is_reply) begin
      first_out = header_byte;
    end else if (hop != 7'd0) begin
      first_out = {1'b0, hop - 7'd1};
    end else begin
      first_out = {7'b1000000, refused};
    end
  end

  assign last_out = (execute && !is_write) ? read_data : data_byte;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      send_remaining <= '0;
    end else if (packet_complete) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= first_out;
      send_remaining <= 2'd2;
    end else if (send_remaining != 2'd0) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= send_second;
      send_remaining <= send_remaining - 2'd1;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (packet_complete) begin
      send_second <= command_byte;
      send_third <= last_out;
    end else if (send_remaining != 2'd0) begin
      send_second <= send_third;
    end
  end

endmodule
