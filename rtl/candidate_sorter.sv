module candidate_sorter
  import height_engine_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        group_valid,
  input  logic                                        group_first,
  input  logic                                        group_last,
  input  logic [LANES/2-1:0]                          group_present,
  input  logic [LANES/2-1:0][STRENGTH_WIDTH-1:0]      group_strength,
  input  logic [LANES/2-1:0][20:0]                    group_sum,
  input  logic [LANES/2-1:0][7:0]                     group_count,
  input  logic [LANES/2-1:0][GROUP_WIDTH-1:0]         group_width,
  output logic                                        sorted_valid,
  output logic                                        sorted_first,
  output logic                                        sorted_last,
  output logic [LANES/2-1:0]                          sorted_present,
  output logic [LANES/2-1:0][STRENGTH_WIDTH-1:0]      sorted_strength,
  output logic [LANES/2-1:0][20:0]                    sorted_sum,
  output logic [LANES/2-1:0][7:0]                     sorted_count,
  output logic [LANES/2-1:0][GROUP_WIDTH-1:0]         sorted_width
);

  localparam int GROUPS = LANES / 2;

  // pairwise order: beats[a][b] for a < b, the earlier close wins a tie
  logic [GROUPS-1:0][GROUPS-1:0] beats;

  always_comb begin
    beats = '0;
    for (int a = 0; a < GROUPS; a++) begin
      for (int b = a + 1; b < GROUPS; b++)
        beats[a][b] = group_present[a] & (~group_present[b] | (group_strength[a] >= group_strength[b]));
    end
  end

  logic                                   compare_valid;
  logic                                   compare_first;
  logic                                   compare_last;
  logic [GROUPS-1:0][GROUPS-1:0]          compare_beats;
  logic [GROUPS-1:0]                      compare_present;
  logic [GROUPS-1:0][STRENGTH_WIDTH-1:0]  compare_strength;
  logic [GROUPS-1:0][20:0]                compare_sum;
  logic [GROUPS-1:0][7:0]                 compare_count;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0]     compare_width;

  always_ff @(posedge clk) begin
    if (reset)
      compare_valid <= 1'b0;
    else
      compare_valid <= group_valid;
  end

  always_ff @(posedge clk) begin
    compare_first <= group_first;
    compare_last <= group_last;
    compare_beats <= beats;
    compare_present <= group_present;
    compare_strength <= group_strength;
    compare_sum <= group_sum;
    compare_count <= group_count;
    compare_width <= group_width;
  end

  // rank and place
  logic [GROUPS-1:0][1:0] rank;

  always_comb begin
    for (int a = 0; a < GROUPS; a++) begin
      rank[a] = 2'd0;
      for (int b = 0; b < GROUPS; b++) begin
        if (b < a && compare_beats[b][a])
          rank[a] = rank[a] + 2'd1;
        if (b > a && !compare_beats[a][b])
          rank[a] = rank[a] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      sorted_valid <= 1'b0;
    else
      sorted_valid <= compare_valid;
  end

  // ranks are a permutation, so the selects are one-hot
  logic [GROUPS-1:0]                      place_present;
  logic [GROUPS-1:0][STRENGTH_WIDTH-1:0]  place_strength;
  logic [GROUPS-1:0][20:0]                place_sum;
  logic [GROUPS-1:0][7:0]                 place_count;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0]     place_width;

  always_comb begin
    place_present = '0;
    place_strength = '0;
    place_sum = '0;
    place_count = '0;
    place_width = '0;
    for (int r = 0; r < GROUPS; r++) begin
      for (int a = 0; a < GROUPS; a++) begin
        if (rank[a] == 2'(r)) begin
          place_present[r] = place_present[r] | compare_present[a];
          place_strength[r] = place_strength[r] | compare_strength[a];
          place_sum[r] = place_sum[r] | compare_sum[a];
          place_count[r] = place_count[r] | compare_count[a];
          place_width[r] = place_width[r] | compare_width[a];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sorted_first <= compare_first;
    sorted_last <= compare_last;
    sorted_present <= place_present;
    sorted_strength <= place_strength;
    sorted_sum <= place_sum;
    sorted_count <= place_count;
    sorted_width <= place_width;
  end

endmodule
