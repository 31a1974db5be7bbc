// Seeded random traffic on one grid bank wrapper, with the cap_data trace written each cycle.
`timescale 1ns / 1ps

module bank_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int  WORDS = 512;
  localparam int  REPORT_LIMIT = 20;

  // DESIGN
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        owner_lane;
  logic        clear_en;
  logic [8:0]  clear_addr;
  logic        acc_rd_en;
  logic [8:0]  acc_rd_addr;
  logic        acc_wr_en;
  logic [8:0]  acc_wr_addr;
  logic [31:0] acc_wr_data;
  logic        lane_rd_en;
  logic [8:0]  lane_rd_addr;
  logic        lane_clr_en;
  logic [8:0]  lane_clr_addr;
  logic [31:0] cap_data;

  dem_sram_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .owner_lane    (owner_lane),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .acc_rd_en     (acc_rd_en),
    .acc_rd_addr   (acc_rd_addr),
    .acc_wr_en     (acc_wr_en),
    .acc_wr_addr   (acc_wr_addr),
    .acc_wr_data   (acc_wr_data),
    .lane_rd_en    (lane_rd_en),
    .lane_rd_addr  (lane_rd_addr),
    .lane_clr_en   (lane_clr_en),
    .lane_clr_addr (lane_clr_addr),
    .cap_data      (cap_data)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // RANDOM NUMBERS
  // An own xorshift generator rather than $urandom, so that both wrappers
  // and both simulators see the same stimulus from one seed.
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return next_random() % 100 < percent;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Half the addresses fall in 16 words at the bottom of either half, so
  // that reads often find a word written since the last clear.
  function automatic logic [8:0] random_address();
    logic [8:0] address;
    address = 9'(next_random());
    if (chance(50))
      address[7:4] = 4'd0;
    return address;
  endfunction

  // CHECKS
  int cycle;
  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("BANK TB FAIL cycle %0d: %s", cycle, text);
  endtask

  // MAIN
  int          cycles;
  int          seed;
  int          trace;
  string       trace_name;
  logic [31:0] model [WORDS];            // expected contents, unknown until written
  logic [31:0] expected;                 // word of the read accepted at the last edge
  logic [31:0] held;
  bit          expect_capture;
  int          reads;
  int          known_reads;
  int          writes;
  int          clears;
  int          lane_clears;
  int          resets;
  int          test_cycles;
  int          half_reads [2];
  int          half_writes [2];

  initial begin
    int          reset_left;
    int          clear_left;
    int          test_left;
    int          owner_left;
    int          next_reset;
    logic [8:0]  sweep_addr;
    logic [8:0]  lane_addr;
    logic [8:0]  lane_behind [2];        // the lane clears the word it read two reads before
    bit          lane_valid [2];
    bit          read_en;
    logic [8:0]  read_addr;
    bit          write_en;
    logic [8:0]  write_addr;
    logic [31:0] write_data;
    bit          accepted;
    logic [31:0] read_word;

    seed = 1;
    cycles = 20000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $display("BANK TB FAIL no +trace=FILE given");
      $error("bank tb");
      $finish;
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("BANK TB FAIL cannot write %s", trace_name);
      $error("bank tb");
      $finish;
    end
    random_state = 32'(seed) ^ 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 32'h1;

    errors = 0;
    reads = 0;
    known_reads = 0;
    writes = 0;
    clears = 0;
    lane_clears = 0;
    resets = 0;
    test_cycles = 0;
    half_reads = '{0, 0};
    half_writes = '{0, 0};
    for (int word = 0; word < WORDS; word++)
      model[word] = 'x;
    expect_capture = 1'b0;
    expected = 'x;
    held = 'x;

    rst_n = 1'b0;
    test_mode = 1'b0;
    owner_lane = 1'b0;
    clear_en = 1'b0;
    clear_addr = '0;
    acc_rd_en = 1'b0;
    acc_rd_addr = '0;
    acc_wr_en = 1'b0;
    acc_wr_addr = '0;
    acc_wr_data = '0;
    lane_rd_en = 1'b0;
    lane_rd_addr = '0;
    lane_clr_en = 1'b0;
    lane_clr_addr = '0;
    reset_left = 3;
    clear_left = 0;
    test_left = 0;
    owner_left = 0;
    next_reset = 3000 + below(3000);
    sweep_addr = '0;
    lane_addr = '0;
    lane_valid = '{1'b0, 1'b0};
    lane_behind = '{9'd0, 9'd0};

    // CLOCK GATE CHECK
    // As in the block's testbench, edges without an access are allowed only
    // while reset or test_mode holds the gates open.
    sram_gate_check::period_ns = PERIOD_NS;
    sram_gate_check::free_running = 1'b1;
    sram_gate_check::active = 1'b1;

    @(negedge clk);
    for (cycle = 0; cycle < cycles; cycle++) begin

      // PHASE
      if (reset_left == 0 && cycle == next_reset) begin
        reset_left = 1 + below(4);
        next_reset = cycle + 100 + below(5000);
      end
      if (reset_left == 0 && test_left == 0 && clear_left == 0 && chance(1) && chance(20))
        test_left = 1 + below(8);

      // RANDOM INPUTS
      // Every input is drawn in every cycle, so the unused side of each
      // selection carries traffic too.
      acc_rd_en = chance(50);
      acc_rd_addr = random_address();
      acc_wr_en = chance(50);
      acc_wr_addr = random_address();
      acc_wr_data = next_random();
      lane_rd_en = chance(20);
      lane_rd_addr = random_address();
      lane_clr_en = chance(20);
      lane_clr_addr = random_address();
      clear_en = chance(2);
      clear_addr = random_address();

      if (owner_left == 0) begin
        owner_lane = chance(40);
        owner_left = 20 + below(400);
        lane_addr = 9'(next_random());
        lane_valid = '{1'b0, 1'b0};
      end
      owner_left--;

      // LANE SWEEP
      // The owning lane reads on through the bank, across the halves, and
      // clears behind itself.
      if (owner_lane && chance(80)) begin
        lane_rd_en = 1'b1;
        lane_rd_addr = lane_addr;
        lane_clr_en = lane_valid[1];
        lane_clr_addr = lane_behind[1];
        lane_behind[1] = lane_behind[0];
        lane_valid[1] = lane_valid[0];
        lane_behind[0] = lane_addr;
        lane_valid[0] = 1'b1;
        lane_addr++;
      end

      // RESET AND THE CLEAR BEHIND IT
      if (reset_left > 0) begin
        rst_n = 1'b0;
        reset_left--;
        if (reset_left == 0) begin
          clear_left = WORDS;
          sweep_addr = '0;
        end
      end else begin
        rst_n = 1'b1;
      end
      if (rst_n && clear_left > 0) begin
        clear_en = 1'b1;
        clear_addr = sweep_addr;
        sweep_addr++;
        clear_left--;
      end

      test_mode = test_left > 0;
      if (test_left > 0)
        test_left--;

      // NO COLLISION
      // A read and a write of one word in one cycle give an unknown word, and
      // the wrapper asserts against them, so the read moves to the next word.
      read_en = owner_lane ? lane_rd_en : acc_rd_en;
      read_addr = owner_lane ? lane_rd_addr : acc_rd_addr;
      write_en = clear_en || (owner_lane ? lane_clr_en : acc_wr_en);
      write_addr = clear_en ? clear_addr : owner_lane ? lane_clr_addr : acc_wr_addr;
      write_data = clear_en || owner_lane ? 32'd0 : acc_wr_data;
      if (read_en && write_en && read_addr == write_addr) begin
        read_addr = read_addr ^ 9'd1;
        if (owner_lane)
          lane_rd_addr = read_addr;
        else
          acc_rd_addr = read_addr;
      end
      sram_gate_check::free_running = !rst_n || test_mode;

      // MODEL
      accepted = rst_n && !test_mode;
      read_word = model[read_addr];
      if (accepted && read_en) begin
        reads++;
        half_reads[read_addr[8]]++;
      end
      if (accepted && write_en) begin
        model[write_addr] = write_data;
        writes++;
        half_writes[write_addr[8]]++;
        clears += clear_en;
        lane_clears += !clear_en && owner_lane;
      end
      resets += !rst_n && reset_left == 0;
      test_cycles += test_mode;

      @(posedge clk);
      @(negedge clk);

      // CAPTURE
      // The word read at one edge is in cap_data after the next, and
      // cap_data holds in every other cycle.
      if (expect_capture) begin
        if (!$isunknown(expected)) begin
          known_reads++;
          if (cap_data !== expected)
            fail($sformatf("cap_data %h, expected %h", cap_data, expected));
        end
      end else if (cap_data !== held) begin
        fail($sformatf("cap_data %h without a read, held %h", cap_data, held));
      end
      held = cap_data;
      expect_capture = accepted && read_en;
      expected = read_word;
      $fdisplay(trace, "%0d %h", cycle, cap_data);
    end
    $fclose(trace);

    // SUMMARY
    $display("bank traffic: %0d cycles, %0d reads (%0d low, %0d high, %0d of known words), %0d writes (%0d low, %0d high), %0d clears, %0d lane clears, %0d resets, %0d test mode cycles",
             cycles, reads, half_reads[0], half_reads[1], known_reads, writes, half_writes[0], half_writes[1],
             clears, lane_clears, resets, test_cycles);
    $display("SRAM clock gates: %0d accesses clocked in time, %0d clock pin edges without an access in reset or test mode",
             sram_gate_check::accesses, sram_gate_check::free_edges);
    if (sram_gate_check::errors != 0)
      fail($sformatf("%0d SRAM clock edges missing or not allowed", sram_gate_check::errors));
    if (sram_gate_check::accesses == 0 || sram_gate_check::free_edges == 0)
      fail("the gate check judged no access or no edge in reset");
    if (known_reads == 0 || half_reads[0] == 0 || half_reads[1] == 0 || half_writes[0] == 0 || half_writes[1] == 0)
      fail("a half was never read or written, or no read found a known word");
    if (errors == 0) begin
      $display("BANK TB PASS");
    end else begin
      $display("BANK TB FAIL %0d errors", errors);
      $error("bank tb");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    int limit;
    limit = 20000;
    void'($value$plusargs("cycles=%d", limit));
    #((limit + 1000) * PERIOD_NS);
    $display("BANK TB FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
