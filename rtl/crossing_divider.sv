module crossing_divider
  import height_engine_pkg::*;
(
  input  logic                               clk,
  input  logic signed [DERIVATIVE_WIDTH-1:0] above,
  input  logic signed [DERIVATIVE_WIDTH-1:0] below,
  output logic [5:0]                         offset
);

  localparam int STEPS = 6;
  localparam int WIDTH = DERIVATIVE_WIDTH;

  // above >= 0 and below < 0 on a crossing, so the divisor above - below is positive
  // and every remainder stays below it; other inputs give a quotient nobody uses
  logic [WIDTH-1:0]      difference;
  logic signed [WIDTH:0] total;

  logic [STEPS-2:0][WIDTH-1:0] remainder;
  logic [STEPS-2:0][WIDTH-1:0] divisor;
  logic [STEPS-1:0][STEPS-1:0] quotient;

  assign difference = above - below;
  assign total = {above[WIDTH-1], above} + {below[WIDTH-1], below};

  // first step: 2*above >= above - below exactly when above + below >= 0
  always_ff @(posedge clk) begin
    divisor[0] <= difference;
    quotient[0] <= {{(STEPS-1){1'b0}}, ~total[WIDTH]};
    if (total[WIDTH])
      remainder[0] <= {above[WIDTH-2:0], 1'b0};
    else
      remainder[0] <= total[WIDTH-1:0];
  end

  // restoring steps
  for (genvar step = 1; step < STEPS; step++) begin : gen_step
    logic [WIDTH:0] doubled;
    logic [WIDTH:0] trial;

    assign doubled = {remainder[step-1], 1'b0};
    assign trial = doubled - {1'b0, divisor[step-1]};

    always_ff @(posedge clk) begin
      quotient[step] <= {quotient[step-1][STEPS-2:0], ~trial[WIDTH]};
    end

    if (step < STEPS - 1) begin : gen_carry
      always_ff @(posedge clk) begin
        divisor[step] <= divisor[step-1];
        if (trial[WIDTH])
          remainder[step] <= doubled[WIDTH-1:0];
        else
          remainder[step] <= trial[WIDTH-1:0];
      end
    end
  end

  assign offset = quotient[STEPS-1];

endmodule
