module group_tracker
  import height_engine_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        flag_valid,
  input  logic                                        flag_first,
  input  logic                                        flag_last,
  input  logic [4:0]                                  flag_beat,
  input  logic [LANES-1:0]                            positive,
  input  logic [LANES-1:0]                            negative,
  input  logic [LANES-1:0]                            crossing,
  input  logic [LANES-1:0][STRENGTH_WIDTH-1:0]        sample_value,
  input  logic [LANES/2-1:0][5:0]                     crossing_offset,
  output logic                                        group_valid,
  output logic                                        group_first,
  output logic                                        group_last,
  output logic [LANES/2-1:0]                          group_present,
  output logic [LANES/2-1:0][STRENGTH_WIDTH-1:0]      group_strength,
  output logic [LANES/2-1:0][20:0]                    group_sum,
  output logic [LANES/2-1:0][7:0]                     group_count,
  output logic [LANES/2-1:0][GROUP_WIDTH-1:0]         group_width
);

  // Samples 2p and 2p+1 form pair p. Two crossings, or two closes, are never adjacent,
  // so each pair holds at most one of each. Group record p is the group that closes in pair p,
  // and the records stay in close order.
  localparam int PAIRS = LANES / 2;
  localparam int DELAY = 5;
  localparam int SUM_WIDTH = 21;
  localparam int LOCAL_SUM_WIDTH = 16;

  typedef struct packed {
    logic                         first;
    logic                         last;
    logic [4:0]                   beat;
    logic [4:0]                   previous_beat;
    logic [PAIRS-1:0]             crossing_upper;
    logic [PAIRS-1:0]             record_present;
    logic [PAIRS-1:0]             record_upper;
    logic [PAIRS-1:0]             record_carry;
    logic [PAIRS-1:0][2:0]        record_start;
    logic [PAIRS-1:0][PAIRS-1:0]  record_members;
    logic [PAIRS-1:0][2:0]        record_count;
    logic                         tail_present;
    logic                         tail_carry;
    logic [2:0]                   tail_start;
    logic [PAIRS-1:0]             tail_members;
    logic [2:0]                   tail_count;
  } layout_t;

  typedef struct packed {
    logic [PAIRS-1:0][STRENGTH_WIDTH-1:0] record;
    logic [STRENGTH_WIDTH-1:0]            tail;
  } strength_t;

  // segments of the beat
  logic [LANES:0]        armed;
  logic [LANES:0]        head;
  logic [LANES:0][2:0]   first_positive;
  logic [LANES-1:0][LANES-1:0] member;
  logic [LANES-1:0]      tail_member;

  assign armed[0] = 1'b0;
  assign head[0] = 1'b1;
  assign first_positive[0] = 3'd0;

  for (genvar i = 1; i <= LANES; i++) begin : gen_segment
    assign head[i] = head[i-1] & ~negative[i-1];
    assign armed[i] = ~negative[i-1] & (armed[i-1] | positive[i-1]);
    assign first_positive[i] = armed[i-1] ? first_positive[i-1] : 3'(i - 1);
  end

  // member[c][x]: sample x lies in the segment that ends at sample c
  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      for (int x = 0; x < LANES; x++) begin
        member[c][x] = x <= c;
        for (int t = 0; t < LANES; t++) begin
          if (t >= x && t < c && negative[t])
            member[c][x] = 1'b0;
        end
      end
    end
    for (int x = 0; x < LANES; x++) begin
      tail_member[x] = 1'b1;
      for (int t = 0; t < LANES; t++) begin
        if (t >= x && negative[t])
          tail_member[x] = 1'b0;
      end
    end
  end

  // open state loop
  logic open_state;
  logic open_in;
  logic open_out;

  assign open_in = ~flag_first & open_state;
  assign open_out = armed[LANES] | (open_in & head[LANES]);

  always_ff @(posedge clk) begin
    if (reset)
      open_state <= 1'b0;
    else if (flag_valid)
      open_state <= open_out;
  end

  // closes and counted crossings
  logic [LANES-1:0] open_before;
  logic [LANES-1:0] closing;
  logic [PAIRS-1:0] counted;
  layout_t          layout;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      open_before[i] = armed[i] | (head[i] & open_in);
      closing[i] = negative[i] & open_before[i];
    end

    layout.first = flag_first;
    layout.last = flag_last;
    layout.beat = flag_beat;
    layout.previous_beat = flag_beat - 5'd1;

    for (int p = 0; p < PAIRS; p++) begin
      layout.crossing_upper[p] = crossing[2*p+1];
      counted[p] = crossing[2*p+1] ? open_before[2*p+1] : (crossing[2*p] & open_before[2*p]);
    end

    for (int j = 0; j < PAIRS; j++) begin
      layout.record_present[j] = closing[2*j] | closing[2*j+1];
      layout.record_upper[j] = closing[2*j+1];
      layout.record_carry[j] = open_in & (closing[2*j+1] ? head[2*j+1] : head[2*j]);
      layout.record_start[j] = closing[2*j+1] ? first_positive[2*j+1] : first_positive[2*j];
      for (int p = 0; p < PAIRS; p++) begin
        if (closing[2*j+1])
          layout.record_members[j][p] = counted[p] & member[2*j+1][crossing[2*p+1] ? 2*p+1 : 2*p];
        else
          layout.record_members[j][p] = counted[p] & member[2*j][crossing[2*p+1] ? 2*p+1 : 2*p];
      end
      layout.record_count[j] = 3'(layout.record_members[j][0]) + 3'(layout.record_members[j][1])
                             + 3'(layout.record_members[j][2]) + 3'(layout.record_members[j][3]);
    end

    layout.tail_present = open_out;
    layout.tail_carry = open_in & head[LANES];
    layout.tail_start = first_positive[LANES];
    for (int p = 0; p < PAIRS; p++)
      layout.tail_members[p] = counted[p] & tail_member[crossing[2*p+1] ? 2*p+1 : 2*p];
    layout.tail_count = 3'(layout.tail_members[0]) + 3'(layout.tail_members[1])
                      + 3'(layout.tail_members[2]) + 3'(layout.tail_members[3]);
  end

  // strength scan over segments, one level per stage
  logic [1:0][LANES-1:0][STRENGTH_WIDTH-1:0] scan_value;
  logic [1:0][LANES-1:0]                     scan_bound;
  logic [LANES-1:0][STRENGTH_WIDTH-1:0]      level_value [3];
  logic [LANES-1:0]                          level_bound [3];
  logic [LANES-1:0]                          segment_start;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      segment_start[i] = (i == 0) || negative[(i + LANES - 1) % LANES];
  end

  for (genvar level = 0; level < 3; level++) begin : gen_scan
    localparam int DISTANCE = 1 << level;
    logic [LANES-1:0][STRENGTH_WIDTH-1:0] source_value;
    logic [LANES-1:0]                     source_bound;

    if (level == 0) begin : gen_source_input
      assign source_value = sample_value;
      assign source_bound = segment_start;
    end else begin : gen_source_stage
      assign source_value = scan_value[level-1];
      assign source_bound = scan_bound[level-1];
    end

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        level_value[level][i] = source_value[i];
        level_bound[level][i] = source_bound[i];
        if (i >= DISTANCE) begin
          level_bound[level][i] = source_bound[i] | source_bound[i-DISTANCE];
          if (!source_bound[i] && source_value[i-DISTANCE] > source_value[i])
            level_value[level][i] = source_value[i-DISTANCE];
        end
      end
    end

    if (level < 2) begin : gen_register
      always_ff @(posedge clk) begin
        scan_value[level] <= level_value[level];
        scan_bound[level] <= level_bound[level];
      end
    end
  end

  // layout pipeline
  logic [DELAY-1:0]  stage_valid;
  layout_t           stage_layout [DELAY];
  strength_t         stage_strength [2:DELAY-1];
  strength_t         selected_strength;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[DELAY-2:0], flag_valid};
  end

  always_ff @(posedge clk) begin
    stage_layout[0] <= layout;
    for (int s = 1; s < DELAY; s++)
      stage_layout[s] <= stage_layout[s-1];
  end

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      if (stage_layout[1].record_upper[j])
        selected_strength.record[j] = level_value[2][2*j+1];
      else
        selected_strength.record[j] = level_value[2][2*j];
    end
    selected_strength.tail = level_value[2][LANES-1];
  end

  always_ff @(posedge clk) begin
    stage_strength[2] <= selected_strength;
    for (int s = 3; s < DELAY; s++)
      stage_strength[s] <= stage_strength[s-1];
  end

  // crossing positions and local sums
  layout_t                                    aligned;
  logic [PAIRS-1:0][POSITION_WIDTH-1:0]       crossing_position;
  logic [PAIRS-1:0][LOCAL_SUM_WIDTH-1:0]      local_sum;
  logic [LOCAL_SUM_WIDTH-1:0]                 tail_local_sum;

  assign aligned = stage_layout[DELAY-1];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      if (p == 0 && !aligned.crossing_upper[p])
        crossing_position[p] = {aligned.previous_beat, 3'd7, crossing_offset[p]};
      else
        crossing_position[p] = {aligned.beat, 3'(2 * p + int'(aligned.crossing_upper[p]) - 1), crossing_offset[p]};
    end
    for (int j = 0; j < PAIRS; j++) begin
      local_sum[j] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        if (aligned.record_members[j][p])
          local_sum[j] = local_sum[j] + LOCAL_SUM_WIDTH'(crossing_position[p]);
      end
    end
    tail_local_sum = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (aligned.tail_members[p])
        tail_local_sum = tail_local_sum + LOCAL_SUM_WIDTH'(crossing_position[p]);
    end
  end

  // local records
  logic                                    local_valid;
  logic                                    local_first;
  logic                                    local_last;
  logic [PAIRS-1:0]                        local_present;
  logic [PAIRS-1:0]                        local_carry;
  logic [PAIRS-1:0][STRENGTH_WIDTH-1:0]    local_strength;
  logic [PAIRS-1:0][LOCAL_SUM_WIDTH-1:0]   local_record_sum;
  logic [PAIRS-1:0][2:0]                   local_count;
  logic [PAIRS-1:0][7:0]                   local_start;
  logic [PAIRS-1:0][7:0]                   local_close;
  logic                                    tail_present;
  logic                                    tail_carry;
  logic [STRENGTH_WIDTH-1:0]               tail_strength;
  logic [LOCAL_SUM_WIDTH-1:0]              tail_sum;
  logic [2:0]                              tail_count;
  logic [7:0]                              tail_start;

  always_ff @(posedge clk) begin
    if (reset)
      local_valid <= 1'b0;
    else
      local_valid <= stage_valid[DELAY-1];
  end

  always_ff @(posedge clk) begin
    local_first <= aligned.first;
    local_last <= aligned.last;
    local_present <= aligned.record_present;
    local_carry <= aligned.record_carry;
    local_strength <= stage_strength[DELAY-1].record;
    local_record_sum <= local_sum;
    local_count <= aligned.record_count;
    for (int j = 0; j < PAIRS; j++) begin
      local_start[j] <= {aligned.beat, aligned.record_start[j]};
      local_close[j] <= {aligned.beat, 3'(2 * j + int'(aligned.record_upper[j]))};
    end
    tail_present <= aligned.tail_present;
    tail_carry <= aligned.tail_carry;
    tail_strength <= stage_strength[DELAY-1].tail;
    tail_sum <= tail_local_sum;
    tail_count <= aligned.tail_count;
    tail_start <= {aligned.beat, aligned.tail_start};
  end

  // group carried across beats
  logic [STRENGTH_WIDTH-1:0] carry_strength;
  logic [SUM_WIDTH-1:0]      carry_sum;
  logic [7:0]                carry_count;
  logic [7:0]                carry_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_strength <= '0;
      carry_sum <= '0;
      carry_count <= '0;
      carry_start <= '0;
    end else if (local_valid && tail_present) begin
      if (tail_carry) begin
        if (tail_strength > carry_strength)
          carry_strength <= tail_strength;
        carry_sum <= carry_sum + SUM_WIDTH'(tail_sum);
        carry_count <= carry_count + 8'(tail_count);
      end else begin
        carry_strength <= tail_strength;
        carry_sum <= SUM_WIDTH'(tail_sum);
        carry_count <= 8'(tail_count);
        carry_start <= tail_start;
      end
    end
  end

  // finished records
  always_ff @(posedge clk) begin
    if (reset)
      group_valid <= 1'b0;
    else
      group_valid <= local_valid;
  end

  always_ff @(posedge clk) begin
    group_first <= local_first;
    group_last <= local_last;
    group_present <= local_present;
    for (int j = 0; j < PAIRS; j++) begin
      if (local_carry[j]) begin
        group_strength[j] <= (carry_strength > local_strength[j]) ? carry_strength : local_strength[j];
        group_sum[j] <= carry_sum + SUM_WIDTH'(local_record_sum[j]);
        group_count[j] <= carry_count + 8'(local_count[j]);
        group_width[j] <= GROUP_WIDTH'(local_close[j]) - GROUP_WIDTH'(carry_start) + GROUP_WIDTH'(1);
      end else begin
        group_strength[j] <= local_strength[j];
        group_sum[j] <= SUM_WIDTH'(local_record_sum[j]);
        group_count[j] <= 8'(local_count[j]);
        group_width[j] <= GROUP_WIDTH'(local_close[j]) - GROUP_WIDTH'(local_start[j]) + GROUP_WIDTH'(1);
      end
    end
  end

endmodule
