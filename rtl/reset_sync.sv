module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_stage;

  // assertion and release both pass the two stages, since the scan flip-flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= !reset_n_in;
    reset_out <= first_stage;
  end

endmodule
