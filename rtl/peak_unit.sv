module peak_unit
  import height_engine_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  frame_config_t                         shadow_config,
  input  logic                                  deriv_valid,
  input  stream_info_t                          deriv_info,
  input  derivative_word_t                      deriv_data,
  output logic                                  candidate_valid,
  output stream_info_t                          candidate_info,
  output logic [K-1:0]                          candidate_present,
  output logic [K-1:0][POSITION_WIDTH-1:0]      candidate_position,
  output logic [K-1:0][STRENGTH_WIDTH-1:0]      candidate_strength,
  output logic [K-1:0][GROUP_WIDTH-1:0]         candidate_width,
  output frame_config_t                         frame_config
);

  localparam int PAIRS = LANES / 2;
  localparam int LAST_BEAT = 31;

  // frame configuration copy
  logic frame_first_beat;

  assign frame_first_beat = deriv_valid && deriv_info.first && deriv_info.beat == 5'd0;

  always_ff @(posedge clk) begin
    if (reset)
      frame_config <= CONFIG_RESET;
    else if (frame_first_beat)
      frame_config <= shadow_config;
  end

  // beat order within the window-row
  logic       row_in_order;
  logic [4:0] expected_beat;
  logic       beat_in_order;
  logic       row_complete;

  assign beat_in_order = deriv_info.beat == 5'd0 || (row_in_order && deriv_info.beat == expected_beat);
  assign row_complete = beat_in_order && deriv_info.beat == 5'(LAST_BEAT);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_in_order <= 1'b0;
      expected_beat <= '0;
    end else if (deriv_valid) begin
      row_in_order <= beat_in_order;
      expected_beat <= deriv_info.beat + 5'd1;
    end
  end

  // row tags, held until the candidates leave (the next complete row is 32 beats away)
  stream_info_t row_info;

  always_ff @(posedge clk) begin
    if (deriv_valid && row_complete) begin
      row_info <= deriv_info;
      row_info.beat <= 5'(LAST_BEAT);
      row_info.first <= deriv_info.point == 10'd0 && !deriv_info.window;
      row_info.last <= deriv_info.point == 10'd1023 && deriv_info.window;
    end
  end

  // input register, sample 0 is the last sample of the previous beat
  logic                                        input_valid;
  logic                                        input_first;
  logic                                        input_last;
  logic [4:0]                                  input_beat;
  logic                                        input_window;
  logic [LANES:0][DERIVATIVE_WIDTH-1:0]        input_sample;
  logic [DERIVATIVE_WIDTH-1:0]                 previous_sample;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= deriv_valid;
  end

  always_ff @(posedge clk) begin
    if (deriv_valid) begin
      previous_sample <= deriv_data[LANES-1];
      input_first <= deriv_info.beat == 5'd0;
      input_last <= row_complete;
      input_beat <= deriv_info.beat;
      input_window <= deriv_info.window;
      input_sample[0] <= previous_sample;
      for (int i = 0; i < LANES; i++)
        input_sample[i+1] <= deriv_data[i];
    end
  end

  // sample flags
  logic [STRENGTH_WIDTH-1:0]                   positive_threshold;
  logic [STRENGTH_WIDTH-1:0]                   negative_threshold;
  logic                                        window_enabled;
  logic [LANES-1:0]                            positive;
  logic [LANES-1:0]                            negative;
  logic [LANES-1:0]                            crossing;
  logic [LANES:0]                              sample_negative;
  logic [LANES-1:0][STRENGTH_WIDTH-1:0]        sample_value;

  assign positive_threshold = frame_config.positive_threshold[input_window];
  assign negative_threshold = frame_config.negative_threshold[input_window];
  assign window_enabled = frame_config.window_enable[input_window];

  always_comb begin
    for (int i = 0; i <= LANES; i++)
      sample_negative[i] = input_sample[i][DERIVATIVE_WIDTH-1];
    for (int i = 0; i < LANES; i++) begin
      positive[i] = window_enabled
                  && $signed({input_sample[i+1][DERIVATIVE_WIDTH-1], input_sample[i+1]}) > $signed({2'b00, positive_threshold});
      negative[i] = $signed({input_sample[i+1][DERIVATIVE_WIDTH-1], input_sample[i+1]}) + $signed({2'b00, negative_threshold}) < 0;
      crossing[i] = !sample_negative[i] && sample_negative[i+1] && !(i == 0 && input_first);
      sample_value[i] = sample_negative[i+1] ? '0 : input_sample[i+1][STRENGTH_WIDTH-1:0];
    end
  end

  logic                                        flag_valid;
  logic                                        flag_first;
  logic                                        flag_last;
  logic [4:0]                                  flag_beat;
  logic [LANES-1:0]                            flag_positive;
  logic [LANES-1:0]                            flag_negative;
  logic [LANES-1:0]                            flag_crossing;
  logic [LANES-1:0][STRENGTH_WIDTH-1:0]        flag_value;

  always_ff @(posedge clk) begin
    if (reset)
      flag_valid <= 1'b0;
    else
      flag_valid <= input_valid;
  end

  always_ff @(posedge clk) begin
    flag_first <= input_first;
    flag_last <= input_last;
    flag_beat <= input_beat;
    flag_positive <= positive;
    flag_negative <= negative;
    flag_crossing <= crossing;
    flag_value <= sample_value;
  end

  // crossing offsets, one divider per sample pair
  logic [PAIRS-1:0][5:0] crossing_offset;

  for (genvar p = 0; p < PAIRS; p++) begin : gen_divider
    logic                               upper;
    logic signed [DERIVATIVE_WIDTH-1:0] above;
    logic signed [DERIVATIVE_WIDTH-1:0] below;

    // operands are picked ahead of the input register to keep the first divider step short
    assign upper = !deriv_data[2*p][DERIVATIVE_WIDTH-1] && deriv_data[2*p+1][DERIVATIVE_WIDTH-1];

    if (p == 0) begin : gen_first_pair
      always_ff @(posedge clk) begin
        if (deriv_valid) begin
          above <= upper ? deriv_data[0] : previous_sample;
          below <= upper ? deriv_data[1] : deriv_data[0];
        end
      end
    end else begin : gen_pair
      always_ff @(posedge clk) begin
        if (deriv_valid) begin
          above <= upper ? deriv_data[2*p] : deriv_data[2*p-1];
          below <= upper ? deriv_data[2*p+1] : deriv_data[2*p];
        end
      end
    end

    crossing_divider u_crossing_divider (
      .clk    (clk),
      .above  (above),
      .below  (below),
      .offset (crossing_offset[p])
    );
  end

  // groups of the beat
  logic                                       group_valid;
  logic                                       group_first;
  logic                                       group_last;
  logic [PAIRS-1:0]                           group_present;
  logic [PAIRS-1:0][STRENGTH_WIDTH-1:0]       group_strength;
  logic [PAIRS-1:0][20:0]                     group_sum;
  logic [PAIRS-1:0][7:0]                      group_count;
  logic [PAIRS-1:0][GROUP_WIDTH-1:0]          group_width;

  group_tracker u_group_tracker (
    .clk             (clk),
    .reset           (reset),
    .flag_valid      (flag_valid),
    .flag_first      (flag_first),
    .flag_last       (flag_last),
    .flag_beat       (flag_beat),
    .positive        (flag_positive),
    .negative        (flag_negative),
    .crossing        (flag_crossing),
    .sample_value    (flag_value),
    .crossing_offset (crossing_offset),
    .group_valid     (group_valid),
    .group_first     (group_first),
    .group_last      (group_last),
    .group_present   (group_present),
    .group_strength  (group_strength),
    .group_sum       (group_sum),
    .group_count     (group_count),
    .group_width     (group_width)
  );

  // rank the groups of the beat
  logic                                       sorted_valid;
  logic                                       sorted_first;
  logic                                       sorted_last;
  logic [PAIRS-1:0]                           sorted_present;
  logic [PAIRS-1:0][STRENGTH_WIDTH-1:0]       sorted_strength;
  logic [PAIRS-1:0][20:0]                     sorted_sum;
  logic [PAIRS-1:0][7:0]                      sorted_count;
  logic [PAIRS-1:0][GROUP_WIDTH-1:0]          sorted_width;

  candidate_sorter u_candidate_sorter (
    .clk             (clk),
    .reset           (reset),
    .group_valid     (group_valid),
    .group_first     (group_first),
    .group_last      (group_last),
    .group_present   (group_present),
    .group_strength  (group_strength),
    .group_sum       (group_sum),
    .group_count     (group_count),
    .group_width     (group_width),
    .sorted_valid    (sorted_valid),
    .sorted_first    (sorted_first),
    .sorted_last     (sorted_last),
    .sorted_present  (sorted_present),
    .sorted_strength (sorted_strength),
    .sorted_sum      (sorted_sum),
    .sorted_count    (sorted_count),
    .sorted_width    (sorted_width)
  );

  // running top-K list
  logic                                       list_final;
  logic [K-1:0]                               list_present;
  logic [K-1:0][STRENGTH_WIDTH-1:0]           list_strength;
  logic [K-1:0][20:0]                         list_sum;
  logic [K-1:0][7:0]                          list_count;
  logic [K-1:0][GROUP_WIDTH-1:0]              list_width;

  topk_list u_topk_list (
    .clk             (clk),
    .reset           (reset),
    .sorted_valid    (sorted_valid),
    .sorted_first    (sorted_first),
    .sorted_last     (sorted_last),
    .sorted_present  (sorted_present),
    .sorted_strength (sorted_strength),
    .sorted_sum      (sorted_sum),
    .sorted_count    (sorted_count),
    .sorted_width    (sorted_width),
    .list_final      (list_final),
    .list_present    (list_present),
    .list_strength   (list_strength),
    .list_sum        (list_sum),
    .list_count      (list_count),
    .list_width      (list_width)
  );

  // final list, divided one entry per cycle
  logic [K-1:0]                               final_present;
  logic [K-1:0][STRENGTH_WIDTH-1:0]           final_strength;
  logic [K-1:0][GROUP_WIDTH-1:0]              final_width;
  logic [K-1:0][20:0]                         queue_sum;
  logic [K-1:0][7:0]                          queue_count;
  logic [K-1:0]                               queue_valid;
  logic                                       divide_start;
  logic [2:0]                                 divide_index;
  logic [2:0]                                 queue_index;
  logic [20:0]                                divide_sum;
  logic [7:0]                                 divide_count;

  always_ff @(posedge clk) begin
    if (list_final) begin
      final_present <= list_present;
      final_strength <= list_strength;
      final_width <= list_width;
    end
  end

  // entry 0 goes straight from the list, the others follow from the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_index <= '0;
    end else if (list_final) begin
      queue_valid <= {1'b0, {(K-1){1'b1}}};
      queue_index <= 3'd1;
    end else begin
      queue_valid <= {1'b0, queue_valid[K-1:1]};
      queue_index <= queue_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (list_final) begin
      queue_sum <= {21'd0, list_sum[K-1:1]};
      queue_count <= {8'd0, list_count[K-1:1]};
    end else begin
      queue_sum <= {21'd0, queue_sum[K-1:1]};
      queue_count <= {8'd0, queue_count[K-1:1]};
    end
  end

  always_comb begin
    divide_start = list_final | queue_valid[0];
    divide_index = list_final ? 3'd0 : queue_index;
    divide_sum = list_final ? list_sum[0] : queue_sum[0];
    divide_count = list_final ? list_count[0] : queue_count[0];
  end

  logic                        divide_done;
  logic [2:0]                  done_index;
  logic [POSITION_WIDTH-1:0]   quotient;

  position_divider u_position_divider (
    .clk         (clk),
    .reset       (reset),
    .start       (divide_start),
    .start_index (divide_index),
    .dividend    (divide_sum),
    .divisor     (divide_count),
    .done        (divide_done),
    .done_index  (done_index),
    .quotient    (quotient)
  );

  // candidate output
  logic [K-1:0][POSITION_WIDTH-1:0] position;

  always_ff @(posedge clk) begin
    if (divide_done)
      position[done_index] <= quotient;
  end

  always_ff @(posedge clk) begin
    if (reset)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= divide_done && done_index == 3'(K - 1);
  end

  always_ff @(posedge clk) begin
    if (divide_done && done_index == 3'(K - 1)) begin
      candidate_info <= row_info;
      for (int j = 0; j < K; j++) begin
        candidate_present[j] <= final_present[j];
        candidate_strength[j] <= final_present[j] ? final_strength[j] : '0;
        candidate_width[j] <= final_present[j] ? final_width[j] : '0;
        if (!final_present[j])
          candidate_position[j] <= '0;
        else if (j == K - 1)
          candidate_position[j] <= quotient;
        else
          candidate_position[j] <= position[j];
      end
    end
  end

endmodule
