// Four-state check that the functional outputs are known after a minimum reset from X.
`timescale 1ns / 1ps

module xprop_tb;

  localparam int STIM_DEPTH = 1 << 16;
  localparam int RESET_CYCLES = 4;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int SCAN_LOAD_CYCLES = 700;  // longer than any chain
  localparam int SCAN_CHECK_CYCLES = 200;

  // DESIGN
  logic        clk;
  logic        scan_clk;
  logic        rst_n;
  logic        pt_valid;
  logic [51:0] pt_data;
  logic        map_valid;
  logic [63:0] map_data;
  logic        stat_frame_done;
  logic        stat_overrun;
  logic        stat_cfg_error;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  jongsong_dem dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pt_valid        (pt_valid),
    .pt_data         (pt_data),
    .map_valid       (map_valid),
    .map_data        (map_data),
    .stat_frame_done (stat_frame_done),
    .stat_overrun    (stat_overrun),
    .stat_cfg_error  (stat_cfg_error),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // clk stops before the shift phase, so that only scan_clk runs in test mode.
  real period_ns;
  bit  functional;

  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    wait (functional);
    while (functional)
      #(period_ns / 2.0) clk = ~clk;
    clk = 1'b0;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // CHECKS
  int errors;
  int unknown_map_data;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("XPROP FAIL %s", text);
  endtask

  function automatic bit known(input logic [63:0] value);
    return ^value !== 1'bx;
  endfunction

  // MAIN
  logic [53:0] stim [0:STIM_DEPTH-1];     // {rst_n, pt_valid, pt_data} per cycle

  initial begin
    string case_file;
    int    cycles;
    int    first;
    int    traffic;
    int    maps;
    int    unknown_shift_bits;
    int    scan_out_busy;

    errors = 0;
    unknown_map_data = 0;
    maps = 0;
    scan_out_busy = 0;
    functional = 1'b0;
    rst_n = 1'b0;
    pt_valid = 1'b0;
    pt_data = 'x;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;

    // TRAFFIC
    // A generated case is replayed after its own power-up reset, which is
    // replaced by a reset of the minimum length.
    if (!$value$plusargs("case=%s", case_file))
      case_file = "tests/cases/random1_stim.hex";
    if (!$value$plusargs("cycles=%d", traffic))
      traffic = 6000;
    for (int row = 0; row < STIM_DEPTH; row++)
      stim[row] = 'x;
    $readmemh(case_file, stim);
    first = 0;
    while (first < STIM_DEPTH && stim[first][53] !== 1'b1)
      first++;
    cycles = 0;
    while (first + cycles < STIM_DEPTH && !$isunknown(stim[first + cycles]))
      cycles++;
    if (cycles < traffic) begin
      $display("XPROP FAIL %s holds %0d cycles after its reset, %0d wanted", case_file, cycles,
               traffic);
      $error("xprop");
      $finish;
    end

    // RESET FROM X
    functional = 1'b1;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle > 0 && !(map_valid === 1'b0 && map_data === 64'h0 && stat_frame_done === 1'b0
                         && stat_overrun === 1'b0 && stat_cfg_error === 1'b0))
        fail($sformatf("reset cycle %0d: outputs %b%b%b%b, expected 0000; map_data %h, expected 0",
                       cycle, map_valid, stat_frame_done, stat_overrun, stat_cfg_error, map_data));
      @(negedge clk);
    end

    // FUNCTIONAL CYCLES
    for (int cycle = 0; cycle < traffic; cycle++) begin
      {rst_n, pt_valid, pt_data} = stim[first + cycle];
      @(posedge clk);
      if (!known({map_valid, stat_frame_done, stat_overrun, stat_cfg_error}))
        fail($sformatf("cycle %0d: map_valid %b, stat_frame_done %b, stat_overrun %b, stat_cfg_error %b",
                       cycle, map_valid, stat_frame_done, stat_overrun, stat_cfg_error));
      if (!known(scan_out) || scan_out !== 8'h00)
        scan_out_busy++;
      if (!known(map_data)) begin
        unknown_map_data++;
        fail($sformatf("cycle %0d: map_data %h", cycle, map_data));
      end
      if (map_valid === 1'b1)
        maps += stat_frame_done === 1'b1;
      @(negedge clk);
    end
    $display("functional: %0d cycles after a %0d-cycle reset, %0d maps, %0d cycles with unknown map_data",
             traffic, RESET_CYCLES, maps, unknown_map_data);
    $display("functional: scan_out not 0 in %0d cycles (not judged)", scan_out_busy);

    // SHIFT
    // Registers without a reset may still hold X, which the chains shift out first.
    // Once the chains are loaded from scan_in, scan_out must be known in every cycle.
    functional = 1'b0;
    #(period_ns);
    test_mode = 1'b1;
    scan_en = 1'b1;
    unknown_shift_bits = 0;
    for (int cycle = 0; cycle < SCAN_LOAD_CYCLES + SCAN_CHECK_CYCLES; cycle++) begin
      scan_in = 8'(cycle * 37 + 5);
      @(posedge scan_clk);
      #(SCAN_PERIOD_NS / 4.0);
      if (cycle < SCAN_LOAD_CYCLES) begin
        for (int chain = 0; chain < 8; chain++)
          unknown_shift_bits += scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1;
      end else if (!known(scan_out)) begin
        fail($sformatf("shift cycle %0d: scan_out %b", cycle, scan_out));
      end
    end
    $display("shift: %0d unknown bits left the chains while they were loaded", unknown_shift_bits);

    if (maps == 0)
      fail("no map left the block, so the traffic proves little");
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d errors", errors);
      $error("xprop");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1.0e6);
    $display("XPROP FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
