module config_sync
  import height_engine_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          ring_clk,
  input  logic          ring_reset,
  input  logic          frame_start,
  output logic          accept_enable,
  output frame_config_t shadow_config,
  input  logic [7:0]    error_count,
  input  logic [7:0]    frame_count,
  input  logic [7:0]    abandon_count,
  input  frame_config_t ring_config,
  input  logic          commit_request,
  input  logic          register_write,
  output logic          load_busy,
  output logic          reload_wanted,
  output logic [7:0]    status_frames,
  output logic [7:0]    status_errors,
  output logic [7:0]    status_abandoned
);

  // ring side state
  logic       load_request;
  logic       status_request;
  logic       ring_resetting;
  logic [2:0] resetting_count;

  // pixel side state
  logic        load_acknowledge;
  logic        pixel_reload_wanted;
  logic        status_acknowledge;
  logic [23:0] status_held;

  // crossings into the pixel domain
  logic request_seen;
  logic ring_resetting_seen;
  logic status_request_seen;

  sync_cell request_sync (
    .clk (clk),
    .d   (load_request),
    .q   (request_seen)
  );

  sync_cell resetting_sync (
    .clk (clk),
    .d   (ring_resetting),
    .q   (ring_resetting_seen)
  );

  sync_cell status_request_sync (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_seen)
  );

  // crossings into the ring domain
  logic acknowledge_seen;
  logic status_acknowledge_seen;

  sync_cell acknowledge_sync (
    .clk (ring_clk),
    .d   (load_acknowledge),
    .q   (acknowledge_seen)
  );

  sync_cell reload_sync (
    .clk (ring_clk),
    .d   (pixel_reload_wanted),
    .q   (reload_wanted)
  );

  sync_cell status_acknowledge_sync (
    .clk (ring_clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_seen)
  );

  // ring reset stretch
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      resetting_count <= 3'd4;
      ring_resetting <= 1'b1;
    end else begin
      if (resetting_count != 3'd0) begin
        resetting_count <= resetting_count - 3'd1;
      end
      ring_resetting <= (resetting_count != 3'd0);
    end
  end

  // load request
  logic start_load;

  assign load_busy = load_request || acknowledge_seen || ring_resetting;

  // no reload starts in the cycle of a register write, so the bank has been stable for a whole ring cycle when the
  // pixel domain first sees the request
  assign start_load = !load_busy && (commit_request || (reload_wanted && !register_write));

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      load_request <= 1'b0;
    end else if (load_request) begin
      load_request <= !acknowledge_seen;
    end else begin
      load_request <= start_load;
    end
  end

  // pixel side load
  logic load_now;

  // ring_config is sampled without a synchronizer. the bank holds while load_request is high and is reset one ring
  // cycle after the request falls, which is safe only because a ring cycle (16 pixel cycles) is far longer than the
  // three pixel cycles in which request_seen can still show a fallen request
  assign load_now = request_seen && !load_acknowledge && !ring_resetting_seen && (pixel_reload_wanted || frame_start);
  assign accept_enable = !pixel_reload_wanted;

  // a pixel reset keeps an acknowledge whose request is still seen, so that no request is served twice
  always_ff @(posedge clk) begin
    if (reset) begin
      load_acknowledge <= load_acknowledge && request_seen;
      pixel_reload_wanted <= 1'b1;
    end else if (load_now) begin
      load_acknowledge <= 1'b1;
      pixel_reload_wanted <= 1'b0;
    end else if (!request_seen) begin
      load_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_config <= CONFIG_RESET;
    end else if (load_now) begin
      shadow_config <= ring_config;
    end
  end

  // status request
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_request <= 1'b0;
    end else if (status_request) begin
      status_request <= !status_acknowledge_seen;
    end else begin
      status_request <= !status_acknowledge_seen && !ring_resetting;
    end
  end

  // pixel side status capture
  logic status_capture;

  assign status_capture = status_request_seen && !status_acknowledge && !ring_resetting_seen;

  // the status acknowledge, like the load's, is kept through a pixel reset while its request is seen
  always_ff @(posedge clk) begin
    if (reset) begin
      status_acknowledge <= status_acknowledge && status_request_seen;
    end else if (status_capture) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

  // held without reset, because the ring copies it only on an acknowledge that follows a capture. it also holds
  // through a pixel reset
  always_ff @(posedge clk) begin
    if (status_capture && !reset) begin
      status_held <= {abandon_count, error_count, frame_count};
    end
  end

  // status_held is copied without a synchronizer. it changes only at a capture, where the acknowledge rises, and the
  // acknowledge falls only after the ring has copied it and lowered the request
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_frames <= '0;
      status_errors <= '0;
      status_abandoned <= '0;
    end else if (status_request && status_acknowledge_seen) begin
      status_frames <= status_held[7:0];
      status_errors <= status_held[15:8];
      status_abandoned <= status_held[23:16];
    end
  end

  // status copy stable until taken
  assert property (@(posedge clk) disable iff (ring_reset !== 1'b0)
    status_request && (status_acknowledge || status_acknowledge_seen) |=> $stable(status_held));

  // the pixel domain can sample the bank only while it sees the load request, which ends at most three pixel cycles
  // after the request falls. a ring reset clears the request and the bank a ring cycle later, outside this window
  assert property (@(posedge ring_clk) disable iff (ring_reset !== 1'b0)
    load_request || $past(load_request) |-> $stable(ring_config));

endmodule
