# BINNING UNIT ALONE
# For a trial synthesis of dem_bin at the release clock. Its inputs come
# from the rotation unit's last registers and its outputs are registered,
# so the ports get a register's clock-to-output and nothing more.
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_driving_cell -lib_cell sky130_fd_sc_hd__dfxtp_1 -pin Q [remove_from_collection [all_inputs] [get_ports clk]]
set_input_delay -clock clk 0.0 [remove_from_collection [all_inputs] [get_ports clk]]
set_output_delay -clock clk 0.0 [all_outputs]
set_load 0.01 [all_outputs]
