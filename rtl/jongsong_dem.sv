// Stereo range-to-elevation rasterizer.
module jongsong_dem #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pt_valid,
  input  logic [51:0] pt_data,
  output logic        map_valid,
  output logic [63:0] map_data,
  output logic        stat_frame_done,
  output logic        stat_overrun,
  output logic        stat_cfg_error,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Only four lanes are built. Any other value stops elaboration at this undefined module.
  if (LANES != 4) begin : g_lanes_check
    dem_lanes_other_than_four_are_not_built u_stop ();
  end

  // CLOCK
  logic core_clk;

  dem_clock_mux u_clock_mux (
    .clk_functional (clk),
    .clk_scan       (scan_clk),
    .select         (test_mode),
    .clk_out        (core_clk)
  );

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = 8'd0;

  // LOCAL RESETS
  // The lanes, the accumulator and the configuration unit take their reset
  // from registers of their own, one cycle behind rst_n, which spares
  // rst_n's budget the fanout to some 4,000 flops and keeps it out of their
  // clock gate enables. None reaches a port in reset. The banks stay on
  // rst_n, because the post-reset clear writes address 0 on the first edge
  // after rst_n rises and the macros must not be blocked then.
  logic [3:0] lane_rst_n;
  logic       accum_rst_n;
  logic       config_rst_n;

  always_ff @(posedge core_clk) begin
    lane_rst_n   <= {4{rst_n}};
    accum_rst_n  <= rst_n;
    config_rst_n <= rst_n;
  end

  // INGRESS
  logic               in_valid;
  logic               in_cfg;
  logic               in_sof;
  logic               in_eof;
  logic               in_rv;
  logic signed [15:0] in_x;
  logic signed [15:0] in_y;
  logic signed [15:0] in_z;
  logic [7:0]         in_index;
  logic [31:0]        in_value;

  dem_ingress u_ingress (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .pt_valid (pt_valid),
    .pt_data  (pt_data),
    .in_valid (in_valid),
    .in_cfg   (in_cfg),
    .in_sof   (in_sof),
    .in_eof   (in_eof),
    .in_rv    (in_rv),
    .in_x     (in_x),
    .in_y     (in_y),
    .in_z     (in_z),
    .in_index (in_index),
    .in_value (in_value)
  );

  // CONFIGURATION
  logic                      cfg_write;
  logic                      cfg_framing;
  logic                      frame_start;
  logic signed [8:0][15:0]   pose_rot;
  logic signed [2:0][15:0]   pose_trans;
  logic signed [11:0]        next_height;
  logic [11:0]               next_tilt;
  logic [7:0]                next_threshold;
  logic                      cfg_error;

  assign cfg_write   = in_valid & in_cfg;
  assign cfg_framing = in_sof | in_eof;
  assign frame_start = in_valid & ~in_cfg & in_sof;

  dem_config u_config (
    .clk             (core_clk),
    .rst_n           (config_rst_n),
    .test_mode       (test_mode),
    .cfg_write       (cfg_write),
    .cfg_index       (in_index),
    .cfg_value       (in_value),
    .cfg_framing     (cfg_framing),
    .frame_start     (frame_start),
    .pose_rot        (pose_rot),
    .pose_trans      (pose_trans),
    .sweep_height    (next_height),
    .sweep_tilt      (next_tilt),
    .sweep_threshold (next_threshold),
    .cfg_error       (cfg_error)
  );

  // BUFFER CONTROL
  logic [3:0]         beat_tag;
  logic               overrun;
  logic               acc_close;
  logic               acc_close_buf;
  logic               lane_start;
  logic               sweep_buf;
  logic [3:0][11:0]   sweep_height;
  logic [3:0][11:0]   sweep_tilt;
  logic [3:0][7:0]    sweep_threshold;
  logic [3:0]         lane_busy;
  logic               map_last;
  logic [1:0]         owner_lane;
  logic               clear_en;
  logic [8:0]         clear_addr;

  dem_grid_ctrl u_grid_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_cfg             (in_cfg),
    .in_sof             (in_sof),
    .in_eof             (in_eof),
    .in_rv              (in_rv),
    .sweep_height_in    (next_height),
    .sweep_tilt_in      (next_tilt),
    .sweep_threshold_in (next_threshold),
    .beat_tag           (beat_tag),
    .overrun            (overrun),
    .acc_close          (acc_close),
    .acc_close_buf      (acc_close_buf),
    .lane_start         (lane_start),
    .sweep_buf          (sweep_buf),
    .sweep_height       (sweep_height),
    .sweep_tilt         (sweep_tilt),
    .sweep_threshold    (sweep_threshold),
    .lane_busy          (lane_busy[0]),
    .map_last           (map_last),
    .owner_lane         (owner_lane),
    .clear_en           (clear_en),
    .clear_addr         (clear_addr)
  );

  // PROJECTION
  logic [3:0]         rot_tag;
  logic signed [20:0] rot_x;
  logic signed [20:0] rot_y;
  logic signed [20:0] rot_z;

  dem_rotate u_rotate (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .in_tag     (beat_tag),
    .in_x       (in_x),
    .in_y       (in_y),
    .in_z       (in_z),
    .pose_rot   (pose_rot),
    .pose_trans (pose_trans),
    .out_tag    (rot_tag),
    .out_x      (rot_x),
    .out_y      (rot_y),
    .out_z      (rot_z)
  );

  // BINNING
  logic [3:0]         bin_tag;
  logic [5:0]         bin_sector;
  logic [4:0]         bin_bin;
  logic signed [11:0] bin_height;

  dem_bin u_bin (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .in_tag     (rot_tag),
    .in_x       (rot_x),
    .in_y       (rot_y),
    .in_z       (rot_z),
    .out_tag    (bin_tag),
    .out_sector (bin_sector),
    .out_bin    (bin_bin),
    .out_height (bin_height)
  );

  // ACCUMULATOR
  logic                  acc_rd_en;
  logic                  acc_rd_buf;
  logic [1:0]            acc_rd_bank;
  logic [8:0]            acc_rd_addr;
  logic                  acc_wr_en;
  logic                  acc_wr_buf;
  logic [1:0]            acc_wr_bank;
  logic [8:0]            acc_wr_addr;
  logic [31:0]           acc_wr_data;
  logic [1:0][3:0][31:0] cap_data;

  dem_accum u_accum (
    .clk           (core_clk),
    .rst_n         (accum_rst_n),
    .in_tag        (bin_tag),
    .in_sector     (bin_sector),
    .in_bin        (bin_bin),
    .in_height     (bin_height),
    .rd_en         (acc_rd_en),
    .rd_buf        (acc_rd_buf),
    .rd_bank       (acc_rd_bank),
    .rd_addr       (acc_rd_addr),
    .cap_data      (cap_data),
    .wr_en         (acc_wr_en),
    .wr_buf        (acc_wr_buf),
    .wr_bank       (acc_wr_bank),
    .wr_addr       (acc_wr_addr),
    .wr_data       (acc_wr_data),
    .acc_close     (acc_close),
    .acc_close_buf (acc_close_buf)
  );

  // BANK DECODE
  logic [1:0][3:0] bank_rd_en;
  logic [1:0][3:0] bank_wr_en;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_rd_en[buffer][bank] = acc_rd_en & (acc_rd_buf == buffer[0]) & (acc_rd_bank == bank[1:0]);
        bank_wr_en[buffer][bank] = acc_wr_en & (acc_wr_buf == buffer[0]) & (acc_wr_bank == bank[1:0]);
      end
    end
  end

  // GRID BANKS
  logic [3:0]       lane_rd_en;
  logic [3:0][8:0]  lane_rd_addr;
  logic [3:0]       lane_clr_en;
  logic [3:0][8:0]  lane_clr_addr;

  dem_sram_bank u_bank_0_0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .owner_lane    (owner_lane[0]),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .acc_rd_en     (bank_rd_en[0][0]),
    .acc_rd_addr   (acc_rd_addr),
    .acc_wr_en     (bank_wr_en[0][0]),
    .acc_wr_addr   (acc_wr_addr),
    .acc_wr_data   (acc_wr_data),
    .lane_rd_en    (lane_rd_en[0]),
    .lane_rd_addr  (lane_rd_addr[0]),
    .lane_clr_en   (lane_clr_en[0]),
    .lane_clr_addr (lane_clr_addr[0]),
    .cap_data      (cap_data[0][0])
  );

  dem_sram_bank u_bank_0_1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .owner_lane    (owner_lane[0]),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .acc_rd_en     (bank_rd_en[0][1]),
    .acc_rd_addr   (acc_rd_addr),
    .acc_wr_en     (bank_wr_en[0][1]),
    .acc_wr_addr   (acc_wr_addr),
    .acc_wr_data   (acc_wr_data),
    .lane_rd_en    (lane_rd_en[1]),
    .lane_rd_addr  (lane_rd_addr[1]),
    .lane_clr_en   (lane_clr_en[1]),
    .lane_clr_addr (lane_clr_addr[1]),
    .cap_data      (cap_data[0][1])
  );

  dem_sram_bank u_bank_0_2 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .owner_lane    (owner_lane[0]),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .acc_rd_en     (bank_rd_en[0][2]),
    .acc_rd_addr   (acc_rd_addr),
    .acc_wr_en     (bank_wr_en[0][2]),
    .acc_wr_addr   (acc_wr_addr),
    .acc_wr_data   (acc_wr_data),
    .lane_rd_en    (lane_rd_en[2]),
    .lane_rd_addr  (lane_rd_addr[2]),
    .lane_clr_en   (lane_clr_en[2]),
    .lane_clr_addr (lane_clr_addr[2]),
    .cap_data      (cap_data[0][2])
  );

  dem_sram_bank u_bank_0_3 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .owner_lane    (owner_lane[0]),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .acc_rd_en     (bank_rd_en[0][3]),
    .acc_rd_addr   (acc_rd_addr),
    .acc_wr_en     (bank_wr_en[0][3]),
    .acc_wr_addr   (acc_wr_addr),
    .acc_wr_data   (acc_wr_data),
    .lane_rd_en    (lane_rd_en[3]),
    .lane_rd_addr  (lane_rd_addr[3]),
    .lane_clr_en   (lane_clr_en[3]),
    .lane_clr_addr (lane_clr_addr[3]),
    .cap_data      (cap_data[0][3])
  );

  dem_sram_bank u_bank_1_0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .owner_lane    (owner_lane[1]),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .acc_rd_en     (bank_rd_en[1][0]),
    .acc_rd_addr   (acc_rd_addr),
    .acc_wr_en     (bank_wr_en[1][0]),
    .acc_wr_addr   (acc_wr_addr),
    .acc_wr_data   (acc_wr_data),
    .lane_rd_en    (lane_rd_en[0]),
    .lane_rd_addr  (lane_rd_addr[0]),
    .lane_clr_en   (lane_clr_en[0]),
    .lane_clr_addr (lane_clr_addr[0]),
    .cap_data      (cap_data[1][0])
  );

  dem_sram_bank u_bank_1_1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .owner_lane    (owner_lane[1]),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .acc_rd_en     (bank_rd_en[1][1]),
    .acc_rd_addr   (acc_rd_addr),
    .acc_wr_en     (bank_wr_en[1][1]),
    .acc_wr_addr   (acc_wr_addr),
    .acc_wr_data   (acc_wr_data),
    .lane_rd_en    (lane_rd_en[1]),
    .lane_rd_addr  (lane_rd_addr[1]),
    .lane_clr_en   (lane_clr_en[1]),
    .lane_clr_addr (lane_clr_addr[1]),
    .cap_data      (cap_data[1][1])
  );

  dem_sram_bank u_bank_1_2 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .owner_lane    (owner_lane[1]),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .acc_rd_en     (bank_rd_en[1][2]),
    .acc_rd_addr   (acc_rd_addr),
    .acc_wr_en     (bank_wr_en[1][2]),
    .acc_wr_addr   (acc_wr_addr),
    .acc_wr_data   (acc_wr_data),
    .lane_rd_en    (lane_rd_en[2]),
    .lane_rd_addr  (lane_rd_addr[2]),
    .lane_clr_en   (lane_clr_en[2]),
    .lane_clr_addr (lane_clr_addr[2]),
    .cap_data      (cap_data[1][2])
  );

  dem_sram_bank u_bank_1_3 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .owner_lane    (owner_lane[1]),
    .clear_en      (clear_en),
    .clear_addr    (clear_addr),
    .acc_rd_en     (bank_rd_en[1][3]),
    .acc_rd_addr   (acc_rd_addr),
    .acc_wr_en     (bank_wr_en[1][3]),
    .acc_wr_addr   (acc_wr_addr),
    .acc_wr_data   (acc_wr_data),
    .lane_rd_en    (lane_rd_en[3]),
    .lane_rd_addr  (lane_rd_addr[3]),
    .lane_clr_en   (lane_clr_en[3]),
    .lane_clr_addr (lane_clr_addr[3]),
    .cap_data      (cap_data[1][3])
  );

  // SWEEP LANES
  logic [3:0]        lane_clk;
  logic [3:0][31:0]  lane_rd_data;
  logic [3:0]        lane_cell_valid;
  logic [3:0][14:0]  lane_cell;
  logic [3:0]        lane_cell_first;
  logic [3:0]        lane_cell_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_rd_data[lane] = cap_data[sweep_buf][lane];
    end
  end

  dem_clock_gate u_lane_gate_0 (
    .clk         (core_clk),
    .enable      (lane_start | lane_busy[0] | ~lane_rst_n[0]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[0])
  );

  dem_sweep_lane u_lane_0 (
    .clk             (lane_clk[0]),
    .rst_n           (lane_rst_n[0]),
    .start           (lane_start),
    .sweep_height    (sweep_height[0]),
    .sweep_tilt      (sweep_tilt[0]),
    .sweep_threshold (sweep_threshold[0]),
    .rd_data         (lane_rd_data[0]),
    .rd_en           (lane_rd_en[0]),
    .rd_addr         (lane_rd_addr[0]),
    .clr_en          (lane_clr_en[0]),
    .clr_addr        (lane_clr_addr[0]),
    .busy            (lane_busy[0]),
    .cell_valid      (lane_cell_valid[0]),
    .cell_data       (lane_cell[0]),
    .cell_first      (lane_cell_first[0]),
    .cell_last       (lane_cell_last[0])
  );

  dem_clock_gate u_lane_gate_1 (
    .clk         (core_clk),
    .enable      (lane_start | lane_busy[1] | ~lane_rst_n[1]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[1])
  );

  dem_sweep_lane u_lane_1 (
    .clk             (lane_clk[1]),
    .rst_n           (lane_rst_n[1]),
    .start           (lane_start),
    .sweep_height    (sweep_height[1]),
    .sweep_tilt      (sweep_tilt[1]),
    .sweep_threshold (sweep_threshold[1]),
    .rd_data         (lane_rd_data[1]),
    .rd_en           (lane_rd_en[1]),
    .rd_addr         (lane_rd_addr[1]),
    .clr_en          (lane_clr_en[1]),
    .clr_addr        (lane_clr_addr[1]),
    .busy            (lane_busy[1]),
    .cell_valid      (lane_cell_valid[1]),
    .cell_data       (lane_cell[1]),
    .cell_first      (lane_cell_first[1]),
    .cell_last       (lane_cell_last[1])
  );

  dem_clock_gate u_lane_gate_2 (
    .clk         (core_clk),
    .enable      (lane_start | lane_busy[2] | ~lane_rst_n[2]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[2])
  );

  dem_sweep_lane u_lane_2 (
    .clk             (lane_clk[2]),
    .rst_n           (lane_rst_n[2]),
    .start           (lane_start),
    .sweep_height    (sweep_height[2]),
    .sweep_tilt      (sweep_tilt[2]),
    .sweep_threshold (sweep_threshold[2]),
    .rd_data         (lane_rd_data[2]),
    .rd_en           (lane_rd_en[2]),
    .rd_addr         (lane_rd_addr[2]),
    .clr_en          (lane_clr_en[2]),
    .clr_addr        (lane_clr_addr[2]),
    .busy            (lane_busy[2]),
    .cell_valid      (lane_cell_valid[2]),
    .cell_data       (lane_cell[2]),
    .cell_first      (lane_cell_first[2]),
    .cell_last       (lane_cell_last[2])
  );

  dem_clock_gate u_lane_gate_3 (
    .clk         (core_clk),
    .enable      (lane_start | lane_busy[3] | ~lane_rst_n[3]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[3])
  );

  dem_sweep_lane u_lane_3 (
    .clk             (lane_clk[3]),
    .rst_n           (lane_rst_n[3]),
    .start           (lane_start),
    .sweep_height    (sweep_height[3]),
    .sweep_tilt      (sweep_tilt[3]),
    .sweep_threshold (sweep_threshold[3]),
    .rd_data         (lane_rd_data[3]),
    .rd_en           (lane_rd_en[3]),
    .rd_addr         (lane_rd_addr[3]),
    .clr_en          (lane_clr_en[3]),
    .clr_addr        (lane_clr_addr[3]),
    .busy            (lane_busy[3]),
    .cell_valid      (lane_cell_valid[3]),
    .cell_data       (lane_cell[3]),
    .cell_first      (lane_cell_first[3]),
    .cell_last       (lane_cell_last[3])
  );

  assign map_last = lane_cell_valid[0] & lane_cell_last[0];

  // EAST PORT
  dem_egress u_egress (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .lane_valid (lane_cell_valid),
    .lane_cell  (lane_cell),
    .lane_first (lane_cell_first[0]),
    .lane_last  (lane_cell_last[0]),
    .map_valid  (map_valid),
    .map_data   (map_data)
  );

  // STATUS
  dem_status u_status (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .frame_done      (map_last),
    .overrun         (overrun),
    .cfg_error       (cfg_error),
    .stat_frame_done (stat_frame_done),
    .stat_overrun    (stat_overrun),
    .stat_cfg_error  (stat_cfg_error)
  );

  // CHECKS
  accum_off_swept_buffer : assert property (@(posedge core_clk) disable iff (!rst_n)
    !(acc_rd_en && owner_lane[acc_rd_buf]) && !(acc_wr_en && owner_lane[acc_wr_buf]));

endmodule
