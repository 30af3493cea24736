module topk_list
  import height_engine_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        sorted_valid,
  input  logic                                        sorted_first,
  input  logic                                        sorted_last,
  input  logic [LANES/2-1:0]                          sorted_present,
  input  logic [LANES/2-1:0][STRENGTH_WIDTH-1:0]      sorted_strength,
  input  logic [LANES/2-1:0][20:0]                    sorted_sum,
  input  logic [LANES/2-1:0][7:0]                     sorted_count,
  input  logic [LANES/2-1:0][GROUP_WIDTH-1:0]         sorted_width,
  output logic                                        list_final,
  output logic [K-1:0]                                list_present,
  output logic [K-1:0][STRENGTH_WIDTH-1:0]            list_strength,
  output logic [K-1:0][20:0]                          list_sum,
  output logic [K-1:0][7:0]                           list_count,
  output logic [K-1:0][GROUP_WIDTH-1:0]               list_width
);

  localparam int NEW = LANES / 2;

  // Both inputs are ranked, so entry a of the list lands at a plus the number of new groups
  // that beat it, and new group m at m plus the number of list entries that beat it.
  // A list entry beats a new group of equal strength because it closed earlier.
  logic [K-1:0]          kept;
  logic [K-1:0][NEW-1:0] holds;

  always_comb begin
    for (int a = 0; a < K; a++) begin
      kept[a] = list_present[a] & ~sorted_first;
      for (int m = 0; m < NEW; m++)
        holds[a][m] = kept[a] & (~sorted_present[m] | (list_strength[a] >= sorted_strength[m]));
    end
  end

  logic [K-1:0]                       merged_present;
  logic [K-1:0][STRENGTH_WIDTH-1:0]   merged_strength;
  logic [K-1:0][20:0]                 merged_sum;
  logic [K-1:0][7:0]                  merged_count;
  logic [K-1:0][GROUP_WIDTH-1:0]      merged_width;
  logic                               take;

  always_comb begin
    merged_present = '0;
    merged_strength = '0;
    merged_sum = '0;
    merged_count = '0;
    merged_width = '0;
    take = 1'b0;
    for (int j = 0; j < K; j++) begin

      // list entries
      for (int a = 0; a <= j; a++) begin
        if (j - a == 0)
          take = holds[a][0];
        else if (j - a == NEW)
          take = ~holds[a][NEW-1];
        else
          take = ~holds[a][(j - a - 1) % NEW] & holds[a][(j - a) % NEW];
        if (take) begin
          merged_present[j] = merged_present[j] | kept[a];
          merged_strength[j] = merged_strength[j] | list_strength[a];
          merged_sum[j] = merged_sum[j] | list_sum[a];
          merged_count[j] = merged_count[j] | list_count[a];
          merged_width[j] = merged_width[j] | list_width[a];
        end
      end

      // new groups
      for (int m = 0; m < NEW; m++) begin
        if (m <= j) begin
          if (j - m == 0)
            take = ~holds[0][m];
          else
            take = holds[(j - m - 1) % K][m] & ~holds[(j - m) % K][m];
          if (take) begin
            merged_present[j] = merged_present[j] | sorted_present[m];
            merged_strength[j] = merged_strength[j] | sorted_strength[m];
            merged_sum[j] = merged_sum[j] | sorted_sum[m];
            merged_count[j] = merged_count[j] | sorted_count[m];
            merged_width[j] = merged_width[j] | sorted_width[m];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_present <= '0;
      list_final <= 1'b0;
    end else begin
      list_final <= sorted_valid & sorted_last;
      if (sorted_valid)
        list_present <= merged_present;
    end
  end

  always_ff @(posedge clk) begin
    if (sorted_valid) begin
      list_strength <= merged_strength;
      list_sum <= merged_sum;
      list_count <= merged_count;
      list_width <= merged_width;
    end
  end

endmodule
