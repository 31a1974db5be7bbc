// One grid bank: SRAM macro, port selection, clock gate and read capture register.
module dem_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        owner_lane,
  input  logic        clear_en,
  input  logic [8:0]  clear_addr,
  input  logic        acc_rd_en,
  input  logic [8:0]  acc_rd_addr,
  input  logic        acc_wr_en,
  input  logic [8:0]  acc_wr_addr,
  input  logic [31:0] acc_wr_data,
  input  logic        lane_rd_en,
  input  logic [8:0]  lane_rd_addr,
  input  logic        lane_clr_en,
  input  logic [8:0]  lane_clr_addr,
  output logic [31:0] cap_data
);

  logic        read_en;
  logic [8:0]  read_addr;
  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        blocked;
  logic        sram_clk;
  logic        capture_en;
  logic [31:0] sram_dout1;

  // PORT 1 READ
  assign read_en   = owner_lane ? lane_rd_en : acc_rd_en;
  assign read_addr = owner_lane ? lane_rd_addr : acc_rd_addr;

  // PORT 0 WRITE
  always_comb begin
    if (clear_en) begin
      write_en   = 1'b1;
      write_addr = clear_addr;
      write_data = 32'd0;
    end else if (owner_lane) begin
      write_en   = lane_clr_en;
      write_addr = lane_clr_addr;
      write_data = 32'd0;
    end else begin
      write_en   = acc_wr_en;
      write_addr = acc_wr_addr;
      write_data = acc_wr_data;
    end
  end

  assign blocked = test_mode | ~rst_n;

  // CLOCK GATE
  dem_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_en | write_en | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (sram_clk)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (sram_clk),
    .csb0   (~write_en | blocked),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),  // port 0 only writes
    .clk1   (sram_clk),
    .csb1   (~read_en | blocked),
    .addr1  (read_addr),
    .dout1  (sram_dout1)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_en <= 1'b0;
    end else begin
      capture_en <= read_en & ~blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_en) begin
      cap_data <= sram_dout1;
    end
  end

  // A port 1 read and a port 0 write of one address in one cycle would read an unknown word.
  no_read_write_collision : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_en && write_en && !test_mode && read_addr == write_addr));

endmodule
