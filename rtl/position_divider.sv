module position_divider
  import height_engine_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         start,
  input  logic [2:0]                   start_index,
  input  logic [20:0]                  dividend,
  input  logic [7:0]                   divisor,
  output logic                         done,
  output logic [2:0]                   done_index,
  output logic [POSITION_WIDTH-1:0]    quotient
);

  // The mean of positions below 2^14 keeps the quotient to 14 bits, so dividend[20:14]
  // is already below the divisor. Two restoring steps per stage.
  localparam int STAGES = POSITION_WIDTH / 2;

  logic [STAGES-1:0]                      stage_valid;
  logic [STAGES-1:0][2:0]                 stage_index;
  logic [STAGES-2:0][6:0]                 stage_remainder;
  logic [STAGES-2:0][7:0]                 stage_divisor;
  logic [STAGES-2:0][POSITION_WIDTH-1:0]  stage_dividend;
  logic [STAGES-1:0][POSITION_WIDTH-1:0]  stage_quotient;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], start};
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    localparam int HIGH = POSITION_WIDTH - 1 - 2 * stage;
    logic [2:0]                  source_index;
    logic [6:0]                  source_remainder;
    logic [7:0]                  source_divisor;
    logic [POSITION_WIDTH-1:0]   source_dividend;
    logic [POSITION_WIDTH-1:0]   source_quotient;
    logic [7:0]                  upper_trial;
    logic                        upper_short;
    logic [6:0]                  upper_remainder;
    logic [7:0]                  lower_trial;
    logic                        lower_short;
    logic [POSITION_WIDTH-1:0]   next_quotient;

    if (stage == 0) begin : gen_source_input
      assign source_index = start_index;
      assign source_remainder = dividend[20:14];
      assign source_divisor = divisor;
      assign source_dividend = dividend[13:0];
      assign source_quotient = '0;
    end else begin : gen_source_stage
      assign source_index = stage_index[stage-1];
      assign source_remainder = stage_remainder[stage-1];
      assign source_divisor = stage_divisor[stage-1];
      assign source_dividend = stage_dividend[stage-1];
      assign source_quotient = stage_quotient[stage-1];
    end

    always_comb begin
      upper_trial = {source_remainder, source_dividend[HIGH]};
      upper_short = upper_trial < source_divisor;
      upper_remainder = upper_short ? upper_trial[6:0] : 7'(upper_trial - source_divisor);
      lower_trial = {upper_remainder, source_dividend[HIGH-1]};
      lower_short = lower_trial < source_divisor;
      next_quotient = source_quotient;
      next_quotient[HIGH] = ~upper_short;
      next_quotient[HIGH-1] = ~lower_short;
    end

    always_ff @(posedge clk) begin
      stage_index[stage] <= source_index;
      stage_quotient[stage] <= next_quotient;
    end

    if (stage < STAGES - 1) begin : gen_carry
      logic [6:0] lower_remainder;

      assign lower_remainder = lower_short ? lower_trial[6:0] : 7'(lower_trial - source_divisor);

      always_ff @(posedge clk) begin
        stage_remainder[stage] <= lower_remainder;
        stage_divisor[stage] <= source_divisor;
        stage_dividend[stage] <= source_dividend;
      end
    end
  end

  assign done = stage_valid[STAGES-1];
  assign done_index = stage_index[STAGES-1];
  assign quotient = stage_quotient[STAGES-1];

endmodule
