// Shift test of the eight scan chains of the final netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int FLUSH_CYCLES = 1000;
  localparam int MAX_LENGTH = 800;
  localparam int PATTERN_LENGTH = 800;    // at least the longest chain plus 16
  localparam int SHIFT_CYCLES = MAX_LENGTH + PATTERN_LENGTH;
  localparam int SPREAD_PERCENT = 5;

  // DESIGN
  logic              clk;
  logic              scan_clk;
  logic              rst_n;
  logic              pt_valid;
  logic [51:0]       pt_data;
  logic              map_valid;
  logic [63:0]       map_data;
  logic              stat_frame_done;
  logic              stat_overrun;
  logic              stat_cfg_error;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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

  initial begin
    scan_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // PATTERN
  // Bit 0 of every chain is a 1 after a flush of zeros, so the cycle in which it
  // reaches scan_out gives the length. The rest comes from a 16-bit LFSR with a
  // seed of its own for each chain, so that two crossed chains do not match.
  logic pattern [CHAINS][PATTERN_LENGTH];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      pattern[chain][0] = 1'b1;
      for (int t = 1; t < PATTERN_LENGTH; t++) begin
        pattern[chain][t] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // MAIN
  logic seen [CHAINS][SHIFT_CYCLES + 1];
  int   errors;
  int   length [CHAINS];

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("SCAN FAIL %s", text);
  endtask

  initial begin
    int flops;
    int spare_flops;
    int total;
    int shortest;
    int longest;

    errors = 0;
    make_patterns();
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL no +flops=N given");
      $error("scan shift");
      $finish;
    end

    clk = 1'b0;
    rst_n = 1'b1;
    pt_valid = 1'b0;
    pt_data = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // FLUSH
    repeat (FLUSH_CYCLES) @(posedge scan_clk);
    #(PERIOD_NS / 4.0);
    for (int chain = 0; chain < CHAINS; chain++)
      if (scan_out[chain] !== 1'b0)
        fail($sformatf("chain %0d gives %b after %0d cycles of zeros", chain, scan_out[chain],
                       FLUSH_CYCLES));

    // SHIFT
    // Inputs change a quarter period after the edge, and scan_out is read there too.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      @(posedge scan_clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle + 1] = scan_out[chain];
    end

    // LENGTHS AND CONTENT
    total = 0;
    shortest = SHIFT_CYCLES;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int cycle = 1; cycle <= MAX_LENGTH && length[chain] == 0; cycle++) begin
        if (seen[chain][cycle] === 1'b1)
          length[chain] = cycle;
        else if (seen[chain][cycle] !== 1'b0)
          fail($sformatf("chain %0d gives %b in shift cycle %0d", chain, seen[chain][cycle], cycle));
      end
      if (length[chain] == 0) begin
        fail($sformatf("chain %0d: the first bit did not arrive in %0d cycles", chain, MAX_LENGTH));
        continue;
      end
      if (length[chain] + 16 > PATTERN_LENGTH)
        fail($sformatf("chain %0d of %0d flops is longer than the pattern allows", chain,
                       length[chain]));
      for (int t = 0; t < PATTERN_LENGTH && length[chain] + t <= SHIFT_CYCLES; t++)
        if (seen[chain][length[chain] + t] !== pattern[chain][t])
          fail($sformatf("chain %0d bit %0d: %b, expected %b", chain, t,
                         seen[chain][length[chain] + t], pattern[chain][t]));
      $display("chain %0d: %0d flops", chain, length[chain]);
      total += length[chain];
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // BALANCE AND MEMBERSHIP
    if (longest * 100 > shortest * (100 + SPREAD_PERCENT))
      fail($sformatf("chains of %0d to %0d flops differ by more than %0d%%", shortest, longest,
                     SPREAD_PERCENT));
    if (total != flops)
      fail($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, flops));

    if (errors == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d to %0d flops, %0d in all%s", CHAINS, shortest, longest, total,
               $value$plusargs("spare_flops=%d", spare_flops) ? $sformatf(", %0d of them spare flops", spare_flops) : "");
    end else begin
      $display("SCAN SHIFT FAIL %0d errors", errors);
      $error("scan shift");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((FLUSH_CYCLES + SHIFT_CYCLES + 100) * PERIOD_NS);
    $display("SCAN SHIFT FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
