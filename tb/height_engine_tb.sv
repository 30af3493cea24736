module height_engine_tb;

  // case file limits
  localparam int ROW_LINES = 1 << 21;
  localparam int FRAME_LINES = 32 * 2048;
  localparam int EXPECT_LINES = 1 << 16;
  localparam int RING_ITEMS = 4096;
  localparam int RECORDS = 256;

  // time-outs in pixel cycles
  localparam int CYCLE_LIMIT = 3000000;
  localparam int STALL_LIMIT = 20000;
  localparam int OUTPUT_SETTLE = 6000;
  localparam int OUTPUT_QUIET = 1000;
  localparam int END_QUIET = 4000;

  // time-outs in ring cycles
  localparam int REPLY_LIMIT = 40;
  localparam int SILENCE_CYCLES = 32;

  localparam int PROFILE_GOAL = 65536;
  localparam int LATENCY_GOAL = 3300;

  // ring commands
  localparam int RING_WRITE = 0;
  localparam int RING_READ = 1;
  localparam int RING_RESET = 2;
  localparam int RING_RESET_IN_PACKET = 3;
  localparam int RING_SEND = 4;
  localparam int RING_EXPECT = 5;
  localparam int RING_EXPECT_NONE = 6;
  localparam int RING_RESET_BURST = 7;

  // reply check of a write
  localparam int ACCEPTED = 0;
  localparam int REFUSED = 1;
  localparam int EITHER = 2;

  localparam logic [6:0] ADDRESS_W_STRENGTH = 7'h12;
  localparam logic [6:0] ADDRESS_COMMIT = 7'h17;
  localparam logic [7:0] RESET_W_STRENGTH = 8'h10;
  localparam logic [7:0] ID_VALUE = 8'h48;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  logic pix_window = 1'b0;
  logic [9:0] pix_row = '0;
  logic [3:0] pix_frame = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [13:0] m_axis_tuser;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  height_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_window     (pix_window),
    .pix_row        (pix_row),
    .pix_frame      (pix_frame),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run selection and case files
  string test_name;
  string case_folder;
  logic [64:0] row_table [ROW_LINES];
  logic [16:0] frame_table [FRAME_LINES];
  logic [83:0] expect_table [EXPECT_LINES];
  int expect_count;

  // shared bookkeeping, each variable written by one process
  real period_ns;
  int cycle = 0;
  int last_pixel_cycle = 0;
  int last_accept_cycle = 0;
  int last_valid_cycle = 0;
  int last_ready_low_cycle = -1;
  int ready_low_until = 0;
  int ready_percent = 100;
  int hold_until = 0;
  int hold_requests = 0;
  int hold_served = 0;
  int hold_row;
  int hold_tag;
  int hold_cycles;
  bit started = 1'b0;
  bit ring_started = 1'b0;
  bit ending = 1'b0;
  int expect_index = 0;
  int profile_start = 0;
  int accepted_beats = 0;
  int complete_profiles = 0;
  int short_profiles = 0;

  // profile cut by a pixel reset
  int cut_requests = 0;
  int cut_served = 0;
  int cut_start;
  int cut_end;
  bit cut_in_file;
  int cut_tag;
  int cut_beats = 0;
  bit cut_active = 1'b0;
  int cut_lines = 0;

  // complete frames fed, for the figures
  int record_count = 0;
  int record_tag [RECORDS];
  int record_first [RECORDS];
  int record_last [RECORDS];
  int record_read = 0;
  int matched_count = 0;
  int matched_first = 0;
  int matched_last = 0;
  int worst_latency = -1;
  int latency_profiles = 0;
  int first_tlast_cycle = 0;
  int previous_tlast_cycle = 0;
  int tlast_intervals = 0;

  // ring requests queued by the script
  int ring_kind [RING_ITEMS];
  logic [6:0] ring_address [RING_ITEMS];
  logic [7:0] ring_value [RING_ITEMS];
  int ring_refused [RING_ITEMS];
  logic [39:0] ring_bytes [RING_ITEMS];
  int ring_length [RING_ITEMS];
  int ring_write_index = 0;
  int ring_read_index = 0;
  bit ring_active = 1'b0;
  int ring_resets = 0;
  int ring_replies = 0;

  // packets seen on ring_out
  logic [23:0] received_packet [RING_ITEMS];
  int received_count = 0;
  int received_taken = 0;
  logic [39:0] assembling;
  int assembling_length = 0;

  // the run ends only at the end of the time step, so later reasons are not printed
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL: %s (test %s, cycle %0d)", reason, test_name, cycle);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void split_line(input string line, ref string words[$]);
    string word;
    byte character;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      // space, tab, line feed and carriage return
      if (character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13) begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  function automatic bit is_decimal(input string word);
    if (word.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < word.len(); i++) begin
      if (word.getc(i) < "0" || word.getc(i) > "9") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_hex(input string word);
    byte character;
    if (word.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < word.len(); i++) begin
      character = word.getc(i);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
            || (character >= "A" && character <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // deterministic generator for gaps and ready
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    /* verilator lint_off ZERODLY */
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
    /* verilator lint_on ZERODLY */
  end

  // ring clock phase is not a multiple of the pixel clock
  initial begin
    #7.3ns;
    forever begin
      #10ns;
      ring_clk = ~ring_clk;
    end
  end

  // case files
  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (test_name == "") begin
      fail("no +test=NAME given");
    end

    for (int i = 0; i < ROW_LINES; i++) begin
      row_table[i] = {1'b1, 64'h0};
    end
    for (int i = 0; i < FRAME_LINES; i++) begin
      frame_table[i] = 17'h10000;
    end
    for (int i = 0; i < EXPECT_LINES; i++) begin
      expect_table[i] = {84{1'b1}};
    end

    path = {case_folder, "/rows.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
    end
    $readmemh(path, row_table);

    path = {case_folder, "/", test_name, ".frames.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
    end
    $readmemh(path, frame_table);

    path = {case_folder, "/", test_name, ".expect.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
    end
    $readmemh(path, expect_table);

    expect_count = 0;
    while (expect_count < EXPECT_LINES && !expect_table[expect_count][83]) begin
      if (expect_table[expect_count][82:81] != 0 || expect_table[expect_count][79:78] != 0) begin
        fail($sformatf("expect line %0d has bits outside tdata, tuser and tlast", expect_count + 1));
      end
      expect_count++;
    end
    $display("NOTE test %s: %0d expected beats", test_name, expect_count);
  end

  // ready
  int unsigned ready_state = 32'h2545f491;

  always @(posedge clk) begin
    if (hold_served != hold_requests && m_axis_tvalid === 1'b1 && m_axis_tuser === {10'(hold_row), 4'(hold_tag)}) begin
      hold_until = cycle + hold_cycles;
      hold_served = hold_requests;
      $display("NOTE cycle %0d: m_axis_tready low for %0d cycles from the beat of row %0d, tag %0d", cycle, hold_cycles,
               hold_row, hold_tag);
    end
    if (!started || cycle < ready_low_until || cycle < hold_until) begin
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= (next_random(ready_state) % 100) < ready_percent;
    end
  end

  // output monitor
  logic [3:0] reset_history = 4'hf;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data;
  logic [13:0] previous_user;
  logic previous_last;
  bit reset_handled = 1'b0;
  realtime period_start;

  always @(posedge clk) begin
    logic [83:0] expected;
    logic in_reset;
    int latency;
    int match;

    cycle <= cycle + 1;
    reset_history <= {reset_history[2:0], rst_n};

    if (cycle == 10) begin
      period_start = $realtime;
    end
    if (cycle == 110) begin
      if (($realtime - period_start) > 100.0 * period_ns * 1.01 * 1ns
          || ($realtime - period_start) < 100.0 * period_ns * 0.99 * 1ns) begin
        fail($sformatf("clk period is not %f ns", period_ns));
      end
    end

    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: run exceeded its cycle limit");
    end

    if (!m_axis_tready) begin
      last_ready_low_cycle = cycle;
    end

    // the dut resets through two synchronizer stages, so tvalid clears three edges after rst_n
    in_reset = !reset_history[2] || !reset_history[3];
    if (cycle > 4 && $isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid is unknown after reset");
    end
    if (in_reset && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid high while rst_n is low or in the cycle after");
    end
    if (cycle > 4 && m_axis_tvalid === 1'b1 && ($isunknown(m_axis_tdata) || $isunknown(m_axis_tuser) || $isunknown(m_axis_tlast))) begin
      fail("unknown bits in an offered beat");
    end

    // offered beat held until accepted
    if (started && previous_valid && !previous_ready && reset_history[2:0] == 3'b111) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell before the offered beat was accepted");
      end
      if (m_axis_tdata !== previous_data || m_axis_tuser !== previous_user || m_axis_tlast !== previous_last) begin
        fail($sformatf("offered beat changed while m_axis_tready was low: tdata %h tuser %h tlast %b became %h %h %b",
                       previous_data, previous_user, previous_last, m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end
    end
    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_user = m_axis_tuser;
    previous_last = m_axis_tlast;

    // pixel reset: drop a profile marked as cut, and frames not yet sent
    if (!reset_history[2] && !reset_handled && started) begin
      reset_handled = 1'b1;
      if (cut_active) begin
        if (cut_served == cut_requests) begin
          fail($sformatf("pixel reset cut profile tag %0d after %0d beats, but no expect_cut marks it", cut_tag,
                         cut_beats));
        end
        $display("NOTE cycle %0d: pixel reset cut profile tag %0d after %0d beats", cycle, cut_tag, cut_beats);
        cut_served = cut_requests;
        cut_active = 1'b0;
      end else if (cut_served != cut_requests && cut_in_file) begin
        if (expect_index < cut_start) begin
          fail($sformatf("pixel reset while expected beat %0d, ahead of the profile marked as cut, was pending",
                         expect_index + 1));
        end
        $display("NOTE cycle %0d: pixel reset cut profile tag %0d after %0d beats", cycle, cut_tag,
                 expect_index - cut_start);
        expect_index = cut_end + 1;
        profile_start = expect_index;
        cut_served = cut_requests;
      end
      if (expect_index != profile_start) begin
        fail($sformatf("pixel reset cut a profile at expected beat %0d, which the expected data does not mark as cut",
                       expect_index + 1));
      end
      record_read = record_count;
    end
    if (reset_history == 4'hf) begin
      reset_handled = 1'b0;
    end

    if (m_axis_tvalid === 1'b1) begin
      last_valid_cycle = cycle;
      if (ending && expect_index >= expect_count) begin
        fail($sformatf("extra beat offered after the last expected beat: tdata %h tuser %h tlast %b",
                       m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end
    end

    // a profile that a coming pixel reset cuts may be missing from the expected data and may start before the
    // script reaches expect_cut, so a mismatching row 1023 of the last complete frame starts it here
    if (started && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && !cut_active && expect_index == profile_start
        && record_count > 0 && m_axis_tuser == {10'd1023, 4'(record_tag[record_count - 1])} && !m_axis_tlast
        && (expect_index >= expect_count || m_axis_tuser !== expect_table[expect_index][77:64]
            || m_axis_tdata !== expect_table[expect_index][63:0])
        && (cut_requests < cut_lines) && !(cut_served != cut_requests && cut_in_file)) begin
      cut_active = 1'b1;
      cut_tag = record_tag[record_count - 1];
      cut_beats = 0;
    end
    if (started && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && cut_active) begin
      if (m_axis_tuser !== {10'(1023 - cut_beats), 4'(cut_tag)} || m_axis_tlast !== 1'b0) begin
        fail($sformatf("beat %0d of the profile marked as cut: tuser %h tlast %b, expected %h 0",
                       cut_beats + 1, m_axis_tuser, m_axis_tlast, {10'(1023 - cut_beats), 4'(cut_tag)}));
      end
      cut_beats = cut_beats + 1;
      accepted_beats = accepted_beats + 1;
      last_accept_cycle = cycle;
    end else if (started && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (cut_served != cut_requests && cut_in_file && expect_index == cut_end) begin
        fail("the profile marked as cut reached its last beat before the pixel reset");
      end
      if (expect_index >= expect_count) begin
        fail($sformatf("extra beat %0d accepted: tdata %h tuser %h tlast %b",
                       expect_index + 1, m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end
      expected = expect_table[expect_index];
      if (m_axis_tdata !== expected[63:0] || m_axis_tuser !== expected[77:64] || m_axis_tlast !== expected[80]) begin
        fail($sformatf("beat %0d (row %0d, tag %0d expected) mismatch: tdata %h tuser %h tlast %b, expected %h %h %b",
                       expect_index + 1, expected[77:68], expected[67:64], m_axis_tdata, m_axis_tuser, m_axis_tlast,
                       expected[63:0], expected[77:64], expected[80]));
      end
      expect_index = expect_index + 1;
      accepted_beats = accepted_beats + 1;
      last_accept_cycle = cycle;

      if (m_axis_tlast) begin
        profile_start = expect_index;
        if (m_axis_tuser[13:4] == 0) begin
          complete_profiles = complete_profiles + 1;
        end else begin
          short_profiles = short_profiles + 1;
        end
        match = -1;
        for (int j = record_read; j < record_count; j++) begin
          if (match < 0 && record_tag[j] == int'(m_axis_tuser[3:0])) begin
            match = j;
          end
        end
        if (match >= 0 && m_axis_tuser[13:4] == 0) begin
          latency = cycle - record_last[match];
          if (matched_count == 0) begin
            matched_first = record_first[match];
          end
          matched_last = record_last[match];
          matched_count = matched_count + 1;
          if (last_ready_low_cycle < record_last[match]) begin
            latency_profiles = latency_profiles + 1;
            if (latency > worst_latency) begin
              worst_latency = latency;
            end
          end
          if (tlast_intervals == 0 && previous_tlast_cycle == 0) begin
            first_tlast_cycle = cycle;
          end else begin
            tlast_intervals = tlast_intervals + 1;
          end
          previous_tlast_cycle = cycle;
          if (last_ready_low_cycle < record_last[match]) begin
            $display("NOTE cycle %0d: profile tag %0d complete, %0d cycles after its last pixel", cycle,
                     m_axis_tuser[3:0], latency);
          end else begin
            $display("NOTE cycle %0d: profile tag %0d complete, %0d cycles after its last pixel, ready was low", cycle,
                     m_axis_tuser[3:0], latency);
          end
        end
        if (match >= 0) begin
          record_read = match + 1;
        end
      end
    end
  end

  // ring monitor
  logic [3:0] ring_reset_history = 4'hf;

  always @(posedge ring_clk) begin
    ring_reset_history <= {ring_reset_history[2:0], ring_rst_n};
    if (ring_started && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown after reset");
    end
    if (!ring_reset_history[2] && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high while ring_rst_n is low");
    end
    if (ring_started && ring_out_valid === 1'b1) begin
      assembling = {assembling[31:0], ring_out_data};
      assembling_length = assembling_length + 1;
      if (assembling_length > 5) begin
        fail("ring_out sends a packet longer than five bytes");
      end
    end else if (assembling_length > 0) begin
      if (assembling_length != 3) begin
        fail($sformatf("ring_out sent a packet of %0d bytes", assembling_length));
      end
      received_packet[received_count % RING_ITEMS] = assembling[23:0];
      received_count = received_count + 1;
      assembling_length = 0;
    end
  end

  // ring driver
  // the bench drives on falling edges, so the dut samples settled inputs
  bit ring_release_pending = 1'b0;

  task automatic ring_step(input logic valid, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = data;
    if (ring_release_pending) begin
      ring_rst_n = 1'b1;
      ring_release_pending = 1'b0;
    end
  endtask

  task automatic ring_send(input logic [39:0] bytes, input int length);
    for (int i = length - 1; i >= 0; i--) begin
      ring_step(1'b1, bytes[8 * i +: 8]);
    end
    ring_step(1'b0, 8'h00);
  endtask

  task automatic ring_expect(input logic [23:0] packet, input string what, input bit any_refused = 1'b0);
    int waited;
    logic [23:0] seen;
    waited = 0;
    while (received_count == received_taken) begin
      if (waited == REPLY_LIMIT) begin
        fail($sformatf("no ring packet out for %s within %0d ring cycles", what, REPLY_LIMIT));
      end
      ring_step(1'b0, 8'h00);
      waited++;
    end
    seen = received_packet[received_taken % RING_ITEMS];
    received_taken++;
    if (seen[23:16] !== packet[23:16] && !(any_refused && seen[23:17] === packet[23:17] && !$isunknown(seen[16]))) begin
      fail($sformatf("%s: ring packet byte 0 is %h, expected %h (refused bit %b, expected %b)",
                     what, seen[23:16], packet[23:16], seen[16], packet[16]));
    end
    if (seen[15:8] !== packet[15:8]) begin
      fail($sformatf("%s: ring packet byte 1 is %h, expected %h", what, seen[15:8], packet[15:8]));
    end
    if (seen[7:0] !== packet[7:0]) begin
      fail($sformatf("%s: ring packet data is %h, expected %h", what, seen[7:0], packet[7:0]));
    end
    ring_replies++;
  endtask

  task automatic ring_expect_silence(input string what, input int cycles = SILENCE_CYCLES);
    repeat (cycles) begin
      ring_step(1'b0, 8'h00);
    end
    if (received_count != received_taken || assembling_length != 0) begin
      fail($sformatf("%s: ring_out sent %h where nothing was expected", what,
                     received_packet[received_taken % RING_ITEMS]));
    end
  endtask

  task automatic ring_request(input bit write, input logic [6:0] address, input logic [7:0] value,
                              input int refused, input logic [7:0] read_value, input string what);
    ring_send({16'h0, 8'h00, write, address, value}, 3);
    ring_expect({{7'b1000000, refused == REFUSED}, {write, address}, write ? value : read_value}, what,
                refused == EITHER);
  endtask

  // the reset starts with byte 1 of a write packet and keeps valid high past the synchronizer stages, and the
  // next queued packet starts in the first ring cycle after the release
  task automatic ring_reset_in_packet(input logic [6:0] address, input logic [7:0] value, input int length);
    ring_resets++;
    $display("NOTE ring reset %0d for %0d ring cycles inside a write of %h to %h", ring_resets, length, value, address);
    ring_step(1'b1, 8'h00);
    for (int i = 0; i < length; i++) begin
      ring_step(i < 3, (i == 0) ? {1'b1, address} : value);
      ring_rst_n = 1'b0;
    end
    ring_release_pending = 1'b1;
  endtask

  // the first time, valid stays high through the release and a whole write lines up with the node's first
  // cycle out of reset, which it must still ignore because it has not seen valid low
  // later times, the write starts alone in the first ring cycle after the release
  task automatic ring_reset_sequence(input int length);
    int hold;
    ring_resets++;
    hold = (ring_resets == 1) ? length : length - 1;
    $display("NOTE ring reset %0d for %0d ring cycles, valid held %0d cycles into it", ring_resets, length, hold);

    ring_step(1'b1, 8'h00);
    for (int i = 0; i < length; i++) begin
      ring_step(i < hold, (i == 0) ? {1'b1, ADDRESS_W_STRENGTH} : 8'h5a);
      ring_rst_n = 1'b0;
    end
    if (ring_resets == 1) begin
      ring_step(1'b1, 8'h5a);
      ring_rst_n = 1'b1;
      ring_step(1'b1, 8'h5a);
      ring_send({16'h0, 8'h00, 1'b1, ADDRESS_W_STRENGTH, 8'h5a}, 3);
    end else begin
      ring_step(1'b1, 8'h00);
      ring_rst_n = 1'b1;
      ring_send({24'h0, 1'b1, ADDRESS_W_STRENGTH, 8'h5a}, 2);
    end
    ring_expect_silence("write just after a ring reset");
    ring_request(1'b0, ADDRESS_W_STRENGTH, 8'h00, ACCEPTED, RESET_W_STRENGTH, "W_STRENGTH after a ring reset");
  endtask

  // the release comes with the first of a run of zero bytes, so its last three bytes always read ID. The node has
  // not seen ring_in_valid low since its reset, so it must not answer
  task automatic ring_reset_burst(input int length, input int bytes);
    ring_resets++;
    $display("NOTE ring reset %0d for %0d ring cycles, then a burst of %0d bytes from the release", ring_resets, length,
             bytes);
    for (int i = 0; i < length; i++) begin
      ring_step(1'b0, 8'h00);
      ring_rst_n = 1'b0;
    end
    for (int i = 0; i < bytes; i++) begin
      ring_step(1'b1, 8'h00);
      ring_rst_n = 1'b1;
    end
    ring_expect_silence($sformatf("burst of %0d bytes from the ring reset release", bytes));
  endtask

  // forwarding, pass-through and dropped packets
  task automatic ring_exercise();
    ring_request(1'b0, 7'h00, 8'h00, ACCEPTED, ID_VALUE, "ID read");
    ring_send({16'h0, 8'h01, 8'h00, 8'h00}, 3);
    ring_expect(24'h000000, "hop 1 read forwarded");
    ring_send({16'h0, 8'h02, 1'b1, ADDRESS_W_STRENGTH, 8'h77}, 3);
    ring_expect({8'h01, 1'b1, ADDRESS_W_STRENGTH, 8'h77}, "hop 2 write forwarded");
    ring_send({16'h0, 8'h7f, 8'h81, 8'h55}, 3);
    ring_expect(24'h7e8155, "hop 127 write forwarded");
    ring_send({16'h0, 8'h80, 8'h12, 8'h34}, 3);
    ring_expect(24'h801234, "reply passed through");
    ring_send({16'h0, 8'h81, 8'h93, 8'h44}, 3);
    ring_expect(24'h819344, "refused reply passed through");
    ring_send({24'h0, 8'h00, 1'b1, ADDRESS_W_STRENGTH}, 2);
    ring_expect_silence("2-byte packet");
    ring_send({8'h0, 8'h00, 1'b1, ADDRESS_W_STRENGTH, 8'h33, 8'h00}, 4);
    ring_expect_silence("4-byte packet");
    ring_send({32'h0, 8'h00}, 1);
    ring_expect_silence("1-byte packet");
    ring_send({24'h0, 8'h01, 8'h00}, 2);
    ring_expect_silence("2-byte packet with hop 1");
    ring_send({8'h0, 8'h80, 8'h12, 8'h34, 8'h56}, 4);
    ring_expect_silence("4-byte reply");
    ring_request(1'b0, ADDRESS_W_STRENGTH, 8'h00, ACCEPTED, RESET_W_STRENGTH, "W_STRENGTH after dropped packets");
    ring_request(1'b0, 7'h00, 8'h00, ACCEPTED, ID_VALUE, "ID read after dropped packets");
    $display("NOTE ring forwarding and dropped packets checked");
  endtask

  initial begin
    repeat (4) begin
      ring_step(1'b0, 8'h00);
    end
    ring_rst_n = 1'b1;
    repeat (48) begin
      ring_step(1'b0, 8'h00);
    end
    ring_started = 1'b1;
    if (test_name == "ring") begin
      ring_active = 1'b1;
      ring_exercise();
      ring_active = 1'b0;
    end
    forever begin
      if (ring_read_index == ring_write_index) begin
        ring_step(1'b0, 8'h00);
      end else begin
        int item;
        item = ring_read_index % RING_ITEMS;
        ring_active = 1'b1;
        case (ring_kind[item])
          RING_WRITE: begin
            ring_request(1'b1, ring_address[item], ring_value[item], ring_refused[item], 8'h00,
                         $sformatf("ring write %h to %h", ring_value[item], ring_address[item]));
          end
          RING_READ: begin
            ring_request(1'b0, ring_address[item], 8'h00, ACCEPTED, ring_value[item],
                         $sformatf("ring read of %h", ring_address[item]));
          end
          RING_RESET: begin
            ring_reset_sequence(int'(ring_value[item]));
          end
          RING_RESET_IN_PACKET: begin
            ring_reset_in_packet(ring_address[item], ring_value[item], ring_length[item]);
          end
          RING_RESET_BURST: begin
            ring_reset_burst(int'(ring_value[item]), ring_length[item]);
          end
          RING_SEND: begin
            ring_send(ring_bytes[item], ring_length[item]);
          end
          RING_EXPECT: begin
            ring_expect(ring_bytes[item][23:0], $sformatf("ring_expect %h", ring_bytes[item][23:0]));
          end
          default: begin
            ring_expect_silence($sformatf("ring_expect_none after packet %0d", received_taken), ring_length[item]);
          end
        endcase
        ring_read_index = ring_read_index + 1;
        ring_active = 1'b0;
      end
    end
  end

  // pixel side
  task automatic queue_ring(input int kind, input logic [6:0] address, input logic [7:0] value, input int refused,
                            input logic [39:0] bytes = '0, input int length = 0);
    if (ring_write_index - ring_read_index >= RING_ITEMS) begin
      fail("ring queue overflow");
    end
    ring_kind[ring_write_index % RING_ITEMS] = kind;
    ring_address[ring_write_index % RING_ITEMS] = address;
    ring_value[ring_write_index % RING_ITEMS] = value;
    ring_refused[ring_write_index % RING_ITEMS] = refused;
    ring_bytes[ring_write_index % RING_ITEMS] = bytes;
    ring_length[ring_write_index % RING_ITEMS] = length;
    ring_write_index = ring_write_index + 1;
  endtask

  // every pixel cycle starts on a falling edge, where a pending reset release also takes effect
  bit release_pending = 1'b0;

  task automatic pixel_step();
    @(negedge clk);
    pix_valid = 1'b0;
    if (release_pending) begin
      rst_n = 1'b1;
      release_pending = 1'b0;
    end
  endtask

  task automatic drive_beat(input logic [63:0] data, input int row, input int window, input int tag);
    pixel_step();
    pix_valid = 1'b1;
    pix_data = data;
    pix_row = row[9:0];
    pix_window = window[0];
    pix_frame = tag[3:0];
    last_pixel_cycle = cycle;
  endtask

  task automatic drive_idle(input int count);
    for (int i = 0; i < count; i++) begin
      pixel_step();
    end
  endtask

  task automatic feed_frame(input int index, input int tag, input int rows, input int skip, input bit gaps,
                            input int unsigned seed);
    int base;
    int pattern;
    bit complete;
    int first;
    int unsigned state;
    logic [64:0] word;
    state = (seed == 0) ? 1 : seed;
    base = index * 2048;
    if (index < 0 || base >= FRAME_LINES || frame_table[base][16]) begin
      fail($sformatf("frame %0d is not in the frames file", index));
    end
    if (rows < 1 || rows > 1024 || tag < 0 || tag > 15) begin
      fail($sformatf("frame %0d: rows %0d or tag %0d out of range", index, rows, tag));
    end
    complete = rows == 1024 && skip == 0;
    first = -1;
    for (int r = 0; r < rows; r++) begin
      for (int w = 0; w < 2; w++) begin
        if (2 * r + w < skip) begin
          continue;
        end
        if (frame_table[base + 2 * r + w][16]) begin
          fail($sformatf("frame %0d is cut short in the frames file", index));
        end
        pattern = int'(frame_table[base + 2 * r + w][15:0]);
        // a malformed window-row comes from beats commands, so the frame stops here
        if (pattern == 32'hffff) begin
          $display("NOTE frame %0d stops at its malformed window-row %0d/%0d", index, r, w);
          return;
        end
        for (int b = 0; b < 32; b++) begin
          if (gaps) begin
            while (next_random(state) % 4 == 0) begin
              drive_idle(1);
            end
          end
          word = row_table[32 * pattern + b];
          if (word[64]) begin
            fail($sformatf("pattern %0d is not in the rows file", pattern));
          end
          drive_beat(word[63:0], r, w, tag);
          if (first < 0) begin
            first = cycle;
          end
        end
      end
    end
    if (complete) begin
      if (record_count >= RECORDS) begin
        fail("too many frames for the figures");
      end
      record_tag[record_count] = tag;
      record_first[record_count] = first;
      record_last[record_count] = last_pixel_cycle;
      record_count = record_count + 1;
    end
  endtask

  function automatic int latest(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // fails when nothing moves for STALL_LIMIT cycles outside a ready_low hold
  task automatic check_progress(input string what, input int since);
    int moved;
    moved = latest(latest(last_accept_cycle, last_pixel_cycle), latest(latest(ready_low_until, hold_until), since));
    if (cycle - moved > STALL_LIMIT) begin
      fail($sformatf("%s timed out at expected beat %0d of %0d", what, expect_index + 1, expect_count));
    end
  endtask

  task automatic wait_ring(input string what);
    int waited;
    int done;
    waited = 0;
    done = ring_read_index;
    while (ring_read_index != ring_write_index || ring_active) begin
      pixel_step();
      waited++;
      if (done != ring_read_index) begin
        waited = 0;
        done = ring_read_index;
      end
      if (waited > 16 * 1000) begin
        fail({what, ": a ring command took more than 1000 ring cycles"});
      end
    end
  endtask

  task automatic wait_output();
    int since;
    since = cycle;
    forever begin
      if (cycle - last_pixel_cycle >= OUTPUT_SETTLE && cycle - last_valid_cycle >= OUTPUT_QUIET
          && cycle >= ready_low_until && cycle >= hold_until && expect_index == profile_start) begin
        return;
      end
      check_progress("wait_output", since);
      pixel_step();
    end
  endtask

  task automatic finish_run();
    int since;
    wait_ring("end");
    since = cycle;
    while (expect_index < expect_count) begin
      check_progress("end", since);
      pixel_step();
    end
    ending = 1'b1;
    drive_idle(END_QUIET);
    wait_ring("end");
    if (received_count != received_taken || assembling_length != 0) begin
      fail("ring_out sent a packet that no request asked for");
    end
    if (cut_requests != cut_served || cut_active) begin
      fail("a profile marked as cut saw no pixel reset");
    end
    if (hold_requests != hold_served) begin
      fail("no beat met the ready_hold command");
    end
    $display("NOTE %0d beats accepted, %0d complete and %0d short profiles, %0d ring replies",
             accepted_beats, complete_profiles, short_profiles, ring_replies);

    if (test_name == "workload") begin
      int profile_cycles;
      if (matched_count < 2) begin
        fail("workload: fewer than two complete profiles, so profile_cycles cannot be measured");
      end
      if (latency_profiles < 1) begin
        fail("workload: no profile was sent with m_axis_tready high, so latency_cycles cannot be measured");
      end
      // frame-input cycles per complete profile, from the first pixel of the first frame to the last pixel of the
      // last frame whose profile arrived. The input never stalls, so this is the rate the block sustains, and a
      // lost profile raises it. The interval between tlast beats is only a note, because random ready and
      // data-dependent backtrack stalls move the end of the last profile.
      profile_cycles = (matched_last - matched_first + 1 + matched_count - 1) / matched_count;
      if (tlast_intervals > 0) begin
        $display("NOTE mean interval between profile ends %0d cycles over %0d intervals",
                 (previous_tlast_cycle - first_tlast_cycle) / tlast_intervals, tlast_intervals);
      end
      $display("FIGURE profile_cycles %0d", profile_cycles);
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (profile_cycles > PROFILE_GOAL) begin
        fail($sformatf("profile_cycles %0d above the goal of %0d", profile_cycles, PROFILE_GOAL));
      end
      if (worst_latency > LATENCY_GOAL) begin
        fail($sformatf("latency_cycles %0d above the goal of %0d", worst_latency, LATENCY_GOAL));
      end
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
    forever begin
      pixel_step();
    end
  endtask

  // the cut profile belongs to the last complete frame fed. When the next expected profile carries its tag,
  // its beats are checked against the file and skipped at the reset, otherwise by row and tag alone.
  task automatic mark_cut();
    int index;
    if (cut_requests != cut_served) begin
      fail("expect_cut given twice before a pixel reset");
    end
    if (record_count == 0) begin
      fail("expect_cut before any complete frame");
    end
    if (cut_active) begin
      cut_in_file = 1'b0;
      cut_requests = cut_requests + 1;
      $display("NOTE expect_cut: profile tag %0d, not in the expected data, %0d beats so far", cut_tag, cut_beats);
      return;
    end
    cut_tag = record_tag[record_count - 1];
    index = profile_start;
    while (index < expect_count && !expect_table[index][80]) begin
      index++;
    end
    cut_start = profile_start;
    cut_end = index;
    cut_in_file = index < expect_count && expect_table[profile_start][77:64] == {10'd1023, 4'(cut_tag)};
    cut_beats = 0;
    cut_active = !cut_in_file;
    cut_requests = cut_requests + 1;
    if (cut_in_file) begin
      $display("NOTE expect_cut: profile tag %0d, in the expected data", cut_tag);
    end else begin
      $display("NOTE expect_cut: profile tag %0d, not in the expected data", cut_tag);
    end
  endtask

  task automatic run_script();
    string path;
    string line;
    string words[$];
    int handle;
    int line_number;
    path = {case_folder, "/", test_name, ".script"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"missing ", path});
    end
    while ($fgets(line, handle) > 0) begin
      split_line(line, words);
      if (words.size() > 0 && words[0] == "expect_cut") begin
        cut_lines++;
      end
    end
    $fclose(handle);
    handle = $fopen(path, "r");
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      split_line(line, words);
      if (words.size() == 0 || words[0].getc(0) == "#") begin
        continue;
      end
      case (words[0])
        "frame", "frame_gaps": begin
          int rows;
          int skip;
          int seed;
          rows = 1024;
          skip = 0;
          seed = 0;
          if (words.size() < 3 || !is_decimal(words[1]) || !is_decimal(words[2])) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          if (words[0] == "frame_gaps") begin
            if (words.size() != 4 || !is_decimal(words[3])) begin
              fail($sformatf("script line %0d: %s", line_number, line));
            end
            seed = words[3].atoi();
          end else begin
            // optional "rows N" (stop after N rows) and "skip S" (leave out the first S window-rows)
            if (words.size() % 2 == 0) begin
              fail($sformatf("script line %0d: %s", line_number, line));
            end
            for (int i = 3; i < words.size(); i += 2) begin
              if (!is_decimal(words[i + 1])) begin
                fail($sformatf("script line %0d: %s", line_number, line));
              end
              if (words[i] == "rows") begin
                rows = words[i + 1].atoi();
              end else if (words[i] == "skip") begin
                skip = words[i + 1].atoi();
              end else begin
                fail($sformatf("script line %0d: %s", line_number, line));
              end
            end
          end
          feed_frame(words[1].atoi(), words[2].atoi(), rows, skip, words[0] == "frame_gaps", seed);
        end
        "beats": begin
          int row;
          int window;
          int count;
          int tag;
          if (words.size() != 5 || !is_decimal(words[1]) || !is_decimal(words[2]) || !is_decimal(words[3])
              || !is_decimal(words[4])) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          row = words[1].atoi();
          window = words[2].atoi();
          count = words[3].atoi();
          tag = words[4].atoi();
          for (int b = 0; b < count; b++) begin
            drive_beat(row_table[b % 32][63:0], row, window, tag);
          end
        end
        "idle": begin
          if (words.size() != 2 || !is_decimal(words[1])) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          drive_idle(words[1].atoi());
        end
        "pixel_reset": begin
          if (words.size() != 2 || !is_decimal(words[1])) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          for (int i = 0; i < latest(words[1].atoi(), 1); i++) begin
            pixel_step();
            rst_n = 1'b0;
          end
          release_pending = 1'b1;
        end
        "ring_reset": begin
          if (words.size() != 2 || !is_decimal(words[1]) || words[1].atoi() < 1 || words[1].atoi() > 255) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          queue_ring(RING_RESET, 7'h00, 8'(words[1].atoi()), ACCEPTED);
        end
        "ring_write", "ring_write_refused", "ring_write_any", "ring_read": begin
          if (words.size() != 3 || !is_hex(words[1]) || !is_hex(words[2]) || words[1].atohex() > 127
              || words[2].atohex() > 255) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          queue_ring((words[0] == "ring_read") ? RING_READ : RING_WRITE, 7'(words[1].atohex()), 8'(words[2].atohex()),
                     (words[0] == "ring_write_refused") ? REFUSED : (words[0] == "ring_write_any") ? EITHER : ACCEPTED);
        end
        "ring_commit": begin
          queue_ring(RING_WRITE, ADDRESS_COMMIT, 8'h01, ACCEPTED);
        end
        "ring_reset_in_packet": begin
          if (words.size() != 4 || !is_hex(words[1]) || !is_hex(words[2]) || !is_decimal(words[3])
              || words[1].atohex() > 127 || words[2].atohex() > 255 || words[3].atoi() < 1) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          queue_ring(RING_RESET_IN_PACKET, 7'(words[1].atohex()), 8'(words[2].atohex()), ACCEPTED, '0,
                     words[3].atoi());
        end
        "ring_send", "ring_expect": begin
          logic [39:0] bytes;
          bytes = '0;
          if (words.size() < 2 || words.size() > 6 || (words[0] == "ring_expect" && words.size() != 4)) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          for (int i = 1; i < words.size(); i++) begin
            if (!is_hex(words[i]) || words[i].atohex() > 255) begin
              fail($sformatf("script line %0d: %s", line_number, line));
            end
            bytes = {bytes[31:0], 8'(words[i].atohex())};
          end
          queue_ring((words[0] == "ring_send") ? RING_SEND : RING_EXPECT, 7'h00, 8'h00, ACCEPTED, bytes,
                     words.size() - 1);
        end
        "ring_reset_burst": begin
          if (words.size() != 3 || !is_decimal(words[1]) || !is_decimal(words[2]) || words[1].atoi() < 1
              || words[1].atoi() > 255 || words[2].atoi() < 1 || words[2].atoi() > 16) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          queue_ring(RING_RESET_BURST, 7'h00, 8'(words[1].atoi()), ACCEPTED, '0, words[2].atoi());
        end
        "ring_expect_none": begin
          if (words.size() != 2 || !is_decimal(words[1])) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          queue_ring(RING_EXPECT_NONE, 7'h00, 8'h00, ACCEPTED, '0, words[1].atoi());
        end
        "ring_wait": begin
          wait_ring("ring_wait");
        end
        "ready": begin
          if (words.size() != 2 || !is_decimal(words[1]) || words[1].atoi() > 100) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          ready_percent = words[1].atoi();
        end
        "ready_hold": begin
          if (words.size() != 4 || !is_decimal(words[1]) || !is_decimal(words[2]) || !is_decimal(words[3])) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          if (hold_requests != hold_served) begin
            fail("ready_hold given twice before its beat came");
          end
          hold_row = words[1].atoi();
          hold_tag = words[2].atoi();
          hold_cycles = words[3].atoi();
          hold_requests = hold_requests + 1;
        end
        "ready_low": begin
          if (words.size() != 2 || !is_decimal(words[1])) begin
            fail($sformatf("script line %0d: %s", line_number, line));
          end
          ready_low_until = cycle + words[1].atoi();
        end
        "wait_output": begin
          wait_output();
        end
        "expect_cut": begin
          mark_cut();
        end
        "end": begin
          $fclose(handle);
          finish_run();
        end
        default: begin
          fail($sformatf("script line %0d: unknown command %s", line_number, words[0]));
        end
      endcase
    end
    fail("the script has no end command");
  endtask

  // power-up order: the pixel reset ends only after the ring reset has acted for three ring cycles
  initial begin
    drive_idle(128);
    rst_n = 1'b1;
    while (!ring_started) begin
      pixel_step();
    end
    started = 1'b1;
    run_script();
  end

endmodule
