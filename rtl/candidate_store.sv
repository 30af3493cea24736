module candidate_store
  import height_engine_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           write_valid,
  input  logic [9:0]                     write_point,
  input  logic                           write_window,
  input  logic                           write_parity,
  input  logic [K-1:0][SLOT_WIDTH-1:0]   write_data,
  input  logic                           read_request,
  input  logic [9:0]                     read_point,
  input  logic                           read_window,
  input  logic                           read_parity,
  input  logic                           backtrack_busy,
  output logic                           read_grant,
  output logic [K-1:0][SLOT_WIDTH-1:0]   read_data
);

  // mirrored addressing, 2047 - x is the complement of x
  logic [SLOT_ADDRESS_WIDTH-1:0] write_address;
  logic [SLOT_ADDRESS_WIDTH-1:0] read_address;
  logic [SLOT_ADDRESS_WIDTH-1:0] address;
  logic                          enable;

  assign write_address = {write_point, write_window} ^ {SLOT_ADDRESS_WIDTH{write_parity}};
  assign read_address = {read_point, read_window} ^ {SLOT_ADDRESS_WIDTH{read_parity}};

  // a write wins and the read retries next cycle
  assign read_grant = read_request && !write_valid;
  assign enable = write_valid || read_request;
  assign address = write_valid ? write_address : read_address;

  for (genvar k = 0; k < K; k++) begin : slot
    sram_2048x39 memory (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_valid),
      .address      (address),
      .write_data   (write_data[k]),
      .read_data    (read_data[k])
    );
  end

  // backtrack progress
  logic [SLOT_ADDRESS_WIDTH:0] read_progress;

  always_ff @(posedge clk) begin
    if (reset || !backtrack_busy) begin
      read_progress <= '0;
    end else if (read_grant) begin
      read_progress <= read_progress + 1'b1;
    end
  end

  // order of the written entry in the running backtrack (rows descending, window 0 first)
  logic [SLOT_ADDRESS_WIDTH-1:0] entry_in_read_frame;
  logic [SLOT_ADDRESS_WIDTH-1:0] entry_read_order;
  logic                          entry_unread;

  assign entry_in_read_frame = address ^ {SLOT_ADDRESS_WIDTH{read_parity}};
  assign entry_read_order = {~entry_in_read_frame[SLOT_ADDRESS_WIDTH-1:1], entry_in_read_frame[0]};
  assign entry_unread = {1'b0, entry_read_order} >= read_progress;

  always_ff @(posedge clk) begin
    if (!reset && write_valid && backtrack_busy) begin
      slot_overwrite: assert (!entry_unread)
        else $error("slot entry %0d overwritten before the backtrack read it", address);
    end
  end

endmodule
