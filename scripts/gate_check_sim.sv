// Check that each sweep lane's clock gate passes exactly the edges of the lane's sweep window.
`timescale 1ns / 1ps

module gate_check_tb;

  localparam int STIM_DEPTH = 1 << 16;
  localparam int EVENT_DEPTH = 1 << 12;
  localparam int LANES = 4;
  localparam int SWEEP_EDGES = 525;       // start edge, 12 edges to cell 0, 512 cells
  localparam int TAIL_CYCLES = 600;       // idle cycles after the case, longer than a sweep
  localparam int REPORT_LIMIT = 20;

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
  real period_ns;

  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial scan_clk = 1'b0;

  // PROBES
  // The gate cells and registers that the check reads, by their RTL names. A
  // netlist run includes instead the file that make writes from the
  // netlist's instance names, since synthesis keeps the gate cells' names
  // and suffixes the registers'.
`ifdef GATE_CHECK_NETLIST
  `include "gate_check_probes.svh"
`else
  `define LANE_CLOCK_0  dut.u_lane_gate_0.u_cell.GCLK
  `define LANE_CLOCK_1  dut.u_lane_gate_1.u_cell.GCLK
  `define LANE_CLOCK_2  dut.u_lane_gate_2.u_cell.GCLK
  `define LANE_CLOCK_3  dut.u_lane_gate_3.u_cell.GCLK
  `define LANE_ENABLE_0 dut.u_lane_gate_0.u_cell.GATE
  `define LANE_ENABLE_1 dut.u_lane_gate_1.u_cell.GATE
  `define LANE_ENABLE_2 dut.u_lane_gate_2.u_cell.GATE
  `define LANE_ENABLE_3 dut.u_lane_gate_3.u_cell.GATE
  `define LANE_BUSY_0   dut.u_lane_0.busy
  `define LANE_BUSY_1   dut.u_lane_1.busy
  `define LANE_BUSY_2   dut.u_lane_2.busy
  `define LANE_BUSY_3   dut.u_lane_3.busy
  `define CELL_LAST_0   dut.u_lane_0.cell_last
  `define CELL_LAST_1   dut.u_lane_1.cell_last
  `define CELL_LAST_2   dut.u_lane_2.cell_last
  `define CELL_LAST_3   dut.u_lane_3.cell_last
  `define LANE_START    dut.u_grid_ctrl.lane_start
`endif

  // The power gates' clocks, written by make from the RTL names or from the
  // netlist, with the mask of gates whose enable holds a local reset term.
  // The 1 KB derivative's macro gates join them, with a mask of their own,
  // since their enable holds rst_n itself.
  `include "power_gate_probes.svh"
`ifndef POWER_GATE_RESET_NOW
  `define POWER_GATE_RESET_NOW '0
`endif

  localparam int POWER_GATES = `POWER_GATE_COUNT;
  localparam logic [POWER_GATES-1:0] POWER_GATE_RESET = `POWER_GATE_RESET;
  localparam logic [POWER_GATES-1:0] POWER_GATE_RESET_NOW = `POWER_GATE_RESET_NOW;
  localparam string POWER_GATE_NAME [POWER_GATES] = `POWER_GATE_NAMES;

  wire [POWER_GATES-1:0] power_clock = `POWER_GATE_CLOCKS;

  wire [LANES-1:0] lane_clock = {`LANE_CLOCK_3, `LANE_CLOCK_2, `LANE_CLOCK_1, `LANE_CLOCK_0};
  wire [LANES-1:0] lane_busy = {`LANE_BUSY_3, `LANE_BUSY_2, `LANE_BUSY_1, `LANE_BUSY_0};
  wire             lane_start = `LANE_START;

  // LANE CLOCK EDGES
  int lane_edges [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial lane_edges[lane] = 0;
    always @(posedge lane_clock[lane])
      lane_edges[lane]++;
  end

  // POWER GATE CLOCK EDGES
  int power_edges [POWER_GATES];

  for (genvar gate = 0; gate < POWER_GATES; gate++) begin : g_power_gate
    initial power_edges[gate] = 0;
    always @(posedge power_clock[gate])
      power_edges[gate]++;
  end

  // FAULTS
  // Bad inputs that the check must catch. +fault=open holds a lane gate's
  // enable high, +fault=late delays it by one cycle, and +fault=marker holds
  // the lane's last-cell marker low, so that its busy flag never drops.
  // +fault_lane=N picks the lane (default 1).
  string fault;
  int    fault_lane;
  logic  late_enable [LANES];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      late_enable[lane] <= lane_start | lane_busy[lane] | ~rst_n;
  end

  initial begin
    fault = "";
    fault_lane = 1;
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("fault_lane=%d", fault_lane));
    case (fault_lane)
      0: begin
        if (fault == "open") force `LANE_ENABLE_0 = 1'b1;
        if (fault == "late") force `LANE_ENABLE_0 = late_enable[0];
        if (fault == "marker") force `CELL_LAST_0 = 1'b0;
      end
      1: begin
        if (fault == "open") force `LANE_ENABLE_1 = 1'b1;
        if (fault == "late") force `LANE_ENABLE_1 = late_enable[1];
        if (fault == "marker") force `CELL_LAST_1 = 1'b0;
      end
      2: begin
        if (fault == "open") force `LANE_ENABLE_2 = 1'b1;
        if (fault == "late") force `LANE_ENABLE_2 = late_enable[2];
        if (fault == "marker") force `CELL_LAST_2 = 1'b0;
      end
      3: begin
        if (fault == "open") force `LANE_ENABLE_3 = 1'b1;
        if (fault == "late") force `LANE_ENABLE_3 = late_enable[3];
        if (fault == "marker") force `CELL_LAST_3 = 1'b0;
      end
      default: ;
    endcase
    if (fault != "")
      $display("fault %s on lane %0d", fault, fault_lane);
  end

  // CHECKS
  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("GATE CHECK FAIL %s", text);
  endtask

  // MAIN
  logic [53:0] stim [0:STIM_DEPTH-1];     // {rst_n, pt_valid, pt_data} per cycle
  logic [63:0] events [0:EVENT_DEPTH-1];  // cycle count first

  initial begin
    string test;
    int    cycles;
    int    remaining [LANES];            // window edges left after this cycle's
    int    sweeps [LANES];
    int    window_edges [LANES];
    int    idle_cycles [LANES];
    int    reset_cycles;
    int    edges_before [LANES];
    bit    start;
    bit    in_reset;
    bit    lane_reset;                   // the lanes' local reset, a cycle behind rst_n
    bit    expected;
    int    passed;
    int    power_before [POWER_GATES];
    int    power_missed [POWER_GATES];

    errors = 0;
    reset_cycles = 0;
    lane_reset = 1'b1;
    rst_n = 1'b0;
    pt_valid = 1'b0;
    pt_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    for (int lane = 0; lane < LANES; lane++) begin
      remaining[lane] = 0;
      sweeps[lane] = 0;
      window_edges[lane] = 0;
      idle_cycles[lane] = 0;
    end
    for (int gate = 0; gate < POWER_GATES; gate++)
      power_missed[gate] = 0;

`ifdef GATE_CHECK_MACROS
    // MACRO CLOCK CHECK
    // The SRAM model judges each macro's clock pins as in the block's
    // testbench: every access clocked in time, and no edge without one
    // outside reset.
    sram_gate_check::period_ns = period_ns;
    sram_gate_check::free_running = 1'b1;
    sram_gate_check::active = 1'b1;
`endif

    // LOAD CASE
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    for (int row = 0; row < STIM_DEPTH; row++)
      stim[row] = 'x;
    events[0] = 'x;
    $readmemh({"tests/cases/", test, "_stim.hex"}, stim);
    $readmemh({"tests/cases/", test, "_events.hex"}, events);
    cycles = int'(events[0]);
    if ($isunknown(events[0]) || cycles <= 0 || cycles > STIM_DEPTH || $isunknown(stim[0])) begin
      $display("GATE CHECK FAIL case %s not loaded", test);
      $error("gate check");
      $finish;
    end
    $display("case %s: %0d cycles and %0d idle cycles", test, cycles, TAIL_CYCLES);

    // CYCLES
    // Inputs change at the falling edge, while the gate latch is open, so the
    // values sampled here are the enable terms of the edge that ends the cycle.
    for (int cycle = 0; cycle < cycles + TAIL_CYCLES; cycle++) begin
      if (cycle < cycles) begin
        {rst_n, pt_valid, pt_data} = stim[cycle];
      end else begin
        rst_n = 1'b1;
        pt_valid = 1'b0;
      end
      in_reset = !rst_n;
`ifdef GATE_CHECK_MACROS
      sram_gate_check::free_running = in_reset;
`endif
      start = lane_start;
      reset_cycles += in_reset;
      for (int lane = 0; lane < LANES; lane++)
        edges_before[lane] = lane_edges[lane];
      for (int gate = 0; gate < POWER_GATES; gate++)
        power_before[gate] = power_edges[gate];
      @(posedge clk);
      @(negedge clk);

      // A gate with a reset term passes every edge of its unit's local reset,
      // which is a cycle behind rst_n as the lanes' is. A macro gate passes
      // every edge of rst_n itself.
      for (int gate = 0; gate < POWER_GATES; gate++) begin
        if ((POWER_GATE_RESET[gate] && lane_reset || POWER_GATE_RESET_NOW[gate] && in_reset)
            && power_edges[gate] == power_before[gate]) begin
          power_missed[gate]++;
          if (power_missed[gate] == 1)
            fail($sformatf("gate %s cycle %0d: no edge in a cycle of %s", POWER_GATE_NAME[gate], cycle,
                           POWER_GATE_RESET_NOW[gate] ? "reset" : "its local reset"));
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        expected = lane_reset || start || remaining[lane] > 0;
        passed = lane_edges[lane] - edges_before[lane];
        if (passed != int'(expected))
          fail($sformatf("lane %0d cycle %0d: %0d edges, expected %0d (lane reset %b, start %b, %0d window edges left)",
                         lane, cycle, passed, expected, lane_reset, start, remaining[lane]));
        if (lane_reset) begin
          remaining[lane] = 0;
        end else if (start) begin
          remaining[lane] = SWEEP_EDGES - 1;
          sweeps[lane]++;
          window_edges[lane]++;
        end else if (remaining[lane] > 0) begin
          remaining[lane]--;
          window_edges[lane]++;
        end else begin
          idle_cycles[lane]++;
        end
      end
      lane_reset = in_reset;
    end

    // SUMMARY
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d sweeps, %0d window edges, %0d idle cycles, %0d reset cycles", lane,
               sweeps[lane], window_edges[lane], idle_cycles[lane], reset_cycles);
      if (sweeps[lane] == 0)
        fail($sformatf("lane %0d was never started, so its gate was not judged", lane));
    end
    // Each power gate must hold its clock in some cycles of every case, and
    // pass it in some cycles of the workload.
    for (int gate = 0; gate < POWER_GATES; gate++) begin
      $display("gate %s: %0d edges in %0d cycles%s", POWER_GATE_NAME[gate], power_edges[gate],
               cycles + TAIL_CYCLES, POWER_GATE_RESET[gate] || POWER_GATE_RESET_NOW[gate] ? $sformatf(", %0d reset cycles without an edge", power_missed[gate]) : "");
      if (power_edges[gate] >= cycles + TAIL_CYCLES)
        fail($sformatf("gate %s passed %0d edges in %0d cycles, never holding the clock",
                       POWER_GATE_NAME[gate], power_edges[gate], cycles + TAIL_CYCLES));
      if (test == "workload" && power_edges[gate] == 0)
        fail($sformatf("gate %s passed no edge on the workload", POWER_GATE_NAME[gate]));
    end
`ifdef GATE_CHECK_MACROS
    $display("SRAM clock gates: %0d accesses clocked in time, %0d clock pin edges without an access in reset",
             sram_gate_check::accesses, sram_gate_check::free_edges);
    if (sram_gate_check::errors != 0)
      fail($sformatf("%0d SRAM clock edges missing or not allowed", sram_gate_check::errors));
    if (sram_gate_check::accesses == 0)
      fail("no SRAM access was judged");
`endif
    if (errors == 0) begin
      $display("GATE CHECK PASS");
    end else begin
      $display("GATE CHECK FAIL %0d errors", errors);
      $error("gate check");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(real'(STIM_DEPTH + TAIL_CYCLES + 100) * 40.0);
    $display("GATE CHECK FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
