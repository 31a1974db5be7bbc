// Root clock mux between the functional and the scan clock.
module dem_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk_functional),
    .A1 (clk_scan),
    .S  (select),
    .X  (clk_out)
  );

endmodule
