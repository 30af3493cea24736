`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 512;
  localparam int HALF_PERIOD = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [13:0] m_axis_tuser;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  // functional inputs rest while the chains shift
  height_engine dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .pix_valid      (1'b0),
    .pix_data       (64'd0),
    .pix_window     (1'b0),
    .pix_row        (10'd0),
    .pix_frame      (4'd0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks share the 10 ns shift period
  always #HALF_PERIOD clk = !clk;
  always #HALF_PERIOD ring_clk = !ring_clk;

  int listed_length [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int measured_length [CHAINS];
  int early_known [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_miss [CHAINS];

  // chain lengths as stitched: one line per chain, its number, its length, then its flops
  task automatic read_chains(input string path);
    int file;
    int chain;
    int length;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d", chain, length) == 2) begin
        if (chain < 0 || chain >= CHAINS || length <= 0) begin
          $fatal(1, "scan_shift: bad line for chain %0d in %s", chain, path);
        end
        listed_length[chain] = length;
        count++;
      end
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan_shift: %s lists %0d chains, not %0d", path, count, CHAINS);
    end
  endtask

  // A pseudo-random stretch, then runs of 0101 and 0011, then more pseudo-random bits. Every chain gets
  // its own seed, so that two swapped chains differ.
  task automatic make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'(chain) * 16'h1d37);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (bit_index >= 128 && bit_index < 192) begin
          pattern[chain][bit_index] = bit_index[0];
        end else if (bit_index >= 192 && bit_index < 256) begin
          pattern[chain][bit_index] = bit_index[1];
        end else begin
          pattern[chain][bit_index] = lfsr[0];
        end
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  initial begin
    string chains_path;
    int longest;
    int failed;
    int expected_bit;
    logic observed;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $fatal(1, "scan_shift: give +chains=FILE");
    end
    read_chains(chains_path);
    make_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (listed_length[chain] > longest) ? listed_length[chain] : longest;
      measured_length[chain] = -1;
      early_known[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_miss[chain] = -1;
    end

    // shift: bit j enters at rising edge j + 1, and scan_out is sampled at the falling edge after edge k
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_count = 1; edge_count < longest + PATTERN_BITS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (measured_length[chain] < 0 && !$isunknown(observed)) begin
          measured_length[chain] = edge_count;
        end
        if (edge_count < listed_length[chain]) begin
          if (!$isunknown(observed)) begin
            early_known[chain]++;
          end
        end else if (edge_count < listed_length[chain] + PATTERN_BITS) begin
          // every SDFH flop passes on the inverse of its scan input
          expected_bit = pattern[chain][edge_count - listed_length[chain]] ^ listed_length[chain][0];
          if ($isunknown(observed)) begin
            unknown[chain]++;
          end else if (observed != expected_bit[0]) begin
            mismatches[chain]++;
          end
          if ((observed !== expected_bit[0]) && first_miss[chain] < 0) begin
            first_miss[chain] = edge_count - listed_length[chain];
          end
        end
        scan_in[chain] = (edge_count < PATTERN_BITS) ? pattern[chain][edge_count] : 1'b0;
      end
    end

    // figures
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured_length[chain] == listed_length[chain] && early_known[chain] == 0
          && mismatches[chain] == 0 && unknown[chain] == 0) begin
        $display("FIGURE scan_chain_%0d listed %0d measured %0d bits %0d mismatches 0 unknown 0 PASS",
                 chain, listed_length[chain], measured_length[chain], PATTERN_BITS);
      end else begin
        failed++;
        $display("FIGURE scan_chain_%0d listed %0d measured %0d bits %0d mismatches %0d unknown %0d early %0d first_miss %0d FAIL",
                 chain, listed_length[chain], measured_length[chain], PATTERN_BITS, mismatches[chain],
                 unknown[chain], early_known[chain], first_miss[chain]);
      end
    end
    if (failed != 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains, %0d bits each", CHAINS, PATTERN_BITS);
    end
    $finish;
  end

endmodule
