module height_history
  import height_engine_pkg::*;
(
  input  logic                  clk,
  input  logic                  cost_read_enable,
  input  logic                  cost_read_half,
  input  logic [9:0]            cost_read_row,
  input  logic                  backtrack_write_request,
  input  logic                  backtrack_write_half,
  input  logic [9:0]            backtrack_write_row,
  input  logic [SLOT_WIDTH-1:0] backtrack_write_data,
  output logic                  backtrack_write_grant,
  input  logic                  output_read_request,
  input  logic                  output_read_half,
  input  logic [9:0]            output_read_row,
  output logic                  output_read_grant,
  output logic [SLOT_WIDTH-1:0] read_data
);

  // port priority
  logic                          enable;
  logic [SLOT_ADDRESS_WIDTH-1:0] address;

  assign backtrack_write_grant = backtrack_write_request && !cost_read_enable;
  assign output_read_grant = output_read_request && !cost_read_enable && !backtrack_write_request;
  assign enable = cost_read_enable || backtrack_write_request || output_read_request;

  always_comb begin
    if (cost_read_enable) begin
      address = {cost_read_half, cost_read_row};
    end else if (backtrack_write_request) begin
      address = {backtrack_write_half, backtrack_write_row};
    end else begin
      address = {output_read_half, output_read_row};
    end
  end

  sram_2048x39 memory (
    .clk          (clk),
    .enable       (enable),
    .write_enable (backtrack_write_grant),
    .address      (address),
    .write_data   (backtrack_write_data),
    .read_data    (read_data)
  );

endmodule
