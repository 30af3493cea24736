module derivative_filter
  import height_engine_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             smooth_valid,
  input  stream_info_t     smooth_info,
  input  smooth_word_t     smooth_data,
  output logic             deriv_valid,
  output stream_info_t     deriv_info,
  output derivative_word_t deriv_data
);

  localparam int DIFFERENCE_WIDTH = SMOOTH_WIDTH + 1;
  localparam int SUM_WIDTH = SMOOTH_WIDTH + 3;
  localparam int SINGLE_WIDTH = SMOOTH_WIDTH + 4;

  // held beat, waiting for the first four samples of its successor
  logic                          held_valid;
  logic                          finish_pending;
  stream_info_t                  held_info;
  logic [LANES-1:0][SMOOTH_WIDTH-1:0] held_data;
  logic [3:0][SMOOTH_WIDTH-1:0]  before_data;

  logic successor_arrives;

  assign successor_arrives = smooth_valid && held_valid && (smooth_info.beat != 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      finish_pending <= 1'b0;
    end else begin
      finish_pending <= smooth_valid && (smooth_info.beat == 5'd31);
      if (smooth_valid) begin
        held_valid <= (smooth_info.beat != 5'd31) && ((smooth_info.beat == 5'd0) || held_valid);
      end
    end
  end

  // edge copies of sample 0 before beat 0
  always_ff @(posedge clk) begin
    if (smooth_valid) begin
      held_info <= smooth_info;
      held_data <= smooth_data;
      for (int i = 0; i < 4; i++) begin
        before_data[i] <= (smooth_info.beat == 5'd0) ? smooth_data[0] : held_data[LANES-4+i];
      end
    end
  end

  // sixteen-sample window around the held beat
  logic                                  launch;
  logic [LANES+7:0][SMOOTH_WIDTH-1:0]    window;

  assign launch = successor_arrives || finish_pending;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window[i] = before_data[i];
      window[LANES+4+i] = finish_pending ? held_data[LANES-1] : smooth_data[i];
    end
    for (int i = 0; i < LANES; i++) begin
      window[4+i] = held_data[i];
    end
  end

  // differences across the centre, D_k = s[n+k] - s[n-k]
  logic                 stage1_valid;
  stream_info_t         stage1_info;
  logic signed [DIFFERENCE_WIDTH-1:0] difference [LANES][1:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    stage1_info <= held_info;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 1; k <= 4; k++) begin
        difference[lane][k] <= $signed({1'b0, window[lane+4+k]}) - $signed({1'b0, window[lane+4-k]});
      end
    end
  end

  // d = 126 D1 + 193 D2 + 142 D3 - 86 D4
  //   = 128 (D1 + D2 + D3) + 64 (D2 - D4) + 16 (D3 - D4) - 2 (D1 + D3 + D4) + D2 - 4 D4
  logic         stage2_valid;
  stream_info_t stage2_info;
  logic signed [SUM_WIDTH-1:0] sum_high [LANES];
  logic signed [SUM_WIDTH-1:0] sum_middle [LANES];
  logic signed [SUM_WIDTH-1:0] sum_low [LANES];
  logic signed [SUM_WIDTH-1:0] sum_negative [LANES];
  logic signed [SINGLE_WIDTH-1:0] single_term [LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_info <= stage1_info;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_high[lane] <= SUM_WIDTH'(difference[lane][1]) + SUM_WIDTH'(difference[lane][2]) + SUM_WIDTH'(difference[lane][3]);
      sum_middle[lane] <= SUM_WIDTH'(difference[lane][2]) - SUM_WIDTH'(difference[lane][4]);
      sum_low[lane] <= SUM_WIDTH'(difference[lane][3]) - SUM_WIDTH'(difference[lane][4]);
      sum_negative[lane] <= SUM_WIDTH'(difference[lane][1]) + SUM_WIDTH'(difference[lane][3]) + SUM_WIDTH'(difference[lane][4]);
      single_term[lane] <= SINGLE_WIDTH'(difference[lane][2]) - (SINGLE_WIDTH'(difference[lane][4]) <<< 2);
    end
  end

  // shifted partial sums
  logic         stage3_valid;
  stream_info_t stage3_info;
  derivative_t  partial_upper [LANES];
  derivative_t  partial_lower [LANES];
  derivative_t  partial_single [LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_info <= stage2_info;
    for (int lane = 0; lane < LANES; lane++) begin
      partial_upper[lane] <= (DERIVATIVE_WIDTH'(sum_high[lane]) <<< 7) + (DERIVATIVE_WIDTH'(sum_middle[lane]) <<< 6);
      partial_lower[lane] <= (DERIVATIVE_WIDTH'(sum_low[lane]) <<< 4) - (DERIVATIVE_WIDTH'(sum_negative[lane]) <<< 1);
      partial_single[lane] <= DERIVATIVE_WIDTH'(single_term[lane]);
    end
  end

  // final sum
  always_ff @(posedge clk) begin
    if (reset) begin
      deriv_valid <= 1'b0;
    end else begin
      deriv_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    deriv_info <= stage3_info;
    for (int lane = 0; lane < LANES; lane++) begin
      deriv_data[lane] <= partial_upper[lane] + partial_lower[lane] + partial_single[lane];
    end
  end

endmodule
