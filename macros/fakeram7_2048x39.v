module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output [38:0] rd_out;
  input  [10:0] addr_in;
  input         we_in;
  input  [38:0] wd_in;
  input         clk;
  input         ce_in;

  reg [38:0] storage [0:2047];
  reg [38:0] read_register;

  assign rd_out = read_register;

  // read data is defined only in the cycle after a read
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      storage[addr_in] <= wd_in;
      read_register <= {39{1'bx}};
    end else if (ce_in) begin
      read_register <= storage[addr_in];
    end else begin
      read_register <= {39{1'bx}};
    end
  end

endmodule
