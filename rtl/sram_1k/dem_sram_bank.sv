// One grid bank of the 1 KB SRAM derivative: two 256x32 macros, port
// selection, a clock gate per macro and the read capture register behind a
// 2:1 mux. Module name and ports are those of the 512x32 bank wrapper, so
// nothing outside this file changes.
//
// Bank address bit 8 (the sector's bit 3) selects the macro: sectors 0 to 7
// in the low macro (u_sram_lo), 8 to 15 in the high one (u_sram_hi). The
// macro address is bank address bits 7 to 0.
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
  logic [1:0]  half_read;
  logic [1:0]  half_write;
  logic [1:0]  sram_clk;
  logic [1:0][7:0]  hold_write_addr;
  logic [1:0][31:0] hold_write_data;
  logic [1:0][7:0]  hold_read_addr;
  logic        capture_en;
  logic        read_sel;
  logic [31:0] sram_dout1_lo;
  logic [31:0] sram_dout1_hi;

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

  // HALF DECODE
  // Index 0 is the low macro (address bit 8 clear), index 1 the high one.
  assign half_read  = {read_en & read_addr[8], read_en & ~read_addr[8]};
  assign half_write = {write_en & write_addr[8], write_en & ~write_addr[8]};

  // INPUT HOLD
  // An idle half's address and data inputs are held low, so the wires to
  // the two macros of a pair, which lie far apart, switch only in their own
  // half's accesses.
  for (genvar half = 0; half < 2; half++) begin : g_hold
    assign hold_write_addr[half] = write_addr[7:0] & {8{half_write[half]}};
    assign hold_write_data[half] = write_data & {32{half_write[half]}};
    assign hold_read_addr[half]  = read_addr[7:0] & {8{half_read[half]}};
  end

  // CLOCK GATES
  // The bank gate's enable qualified by the half: a macro is clocked only in
  // the cycles that access it, and in reset.
  dem_clock_gate u_gate_lo (
    .clk         (clk),
    .enable      (half_read[0] | half_write[0] | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (sram_clk[0])
  );

  dem_clock_gate u_gate_hi (
    .clk         (clk),
    .enable      (half_read[1] | half_write[1] | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (sram_clk[1])
  );

  // MACROS
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram_lo (
    .clk0   (sram_clk[0]),
    .csb0   (~half_write[0] | blocked),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (hold_write_addr[0]),
    .din0   (hold_write_data[0]),
    .dout0  (),  // port 0 only writes
    .clk1   (sram_clk[0]),
    .csb1   (~half_read[0] | blocked),
    .addr1  (hold_read_addr[0]),
    .dout1  (sram_dout1_lo)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram_hi (
    .clk0   (sram_clk[1]),
    .csb0   (~half_write[1] | blocked),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (hold_write_addr[1]),
    .din0   (hold_write_data[1]),
    .dout0  (),  // port 0 only writes
    .clk1   (sram_clk[1]),
    .csb1   (~half_read[1] | blocked),
    .addr1  (hold_read_addr[1]),
    .dout1  (sram_dout1_hi)
  );

  // READ CAPTURE
  // read_sel holds the read's address bit 8 from the read's rising edge to
  // the capture edge, and selects the macro whose data arrived after the
  // falling edge between them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_en <= 1'b0;
    end else begin
      capture_en <= read_en & ~blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_sel <= read_addr[8];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_en) begin
      cap_data <= read_sel ? sram_dout1_hi : sram_dout1_lo;
    end
  end

  // A port 1 read and a port 0 write of one address in one cycle would read an unknown word.
  no_read_write_collision : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_en && write_en && !test_mode && read_addr == write_addr));

endmodule
