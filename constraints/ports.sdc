# The mode file sets port_clock to the clock that is live in that mode. The
# west, east and north budgets keep their figures in ns in the test modes,
# which leaves the tester the rest of the 40 ns scan period.
set port_period [get_property [get_clocks $port_clock] period]

# DRIVERS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk scan_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {pt_valid pt_data[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {rst_n test_mode scan_en scan_in[*]}]

# LOADS
set_load 0.030 [get_ports {map_valid map_data[*]}]
set_load 0.010 [get_ports {stat_frame_done stat_overrun stat_cfg_error}]
set_load 0.010 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# WEST
set west [get_ports {pt_valid pt_data[*]}]
set_input_delay {*}$outside -max 5.0 $west
set_input_delay {*}$outside -min 0.0 $west

# EAST
set east [get_ports {map_valid map_data[*]}]
set_output_delay {*}$outside -max 6.25 $east
set_output_delay {*}$outside -min 0.0 $east

# NORTH
set north [get_ports {stat_frame_done stat_overrun stat_cfg_error}]
set_output_delay {*}$outside -max 5.6 $north
set_output_delay {*}$outside -min 0.0 $north

# SOUTH
# rst_n comes from the chip's reset synchronizer and is given 5.0 ns in
# every mode, the figure that it had at 80 MHz (40% of 12.5 ns), now held in
# ns as the west, east and north budgets are. At 10 ns this leaves 5.0 ns
# inside the block: the ingress, egress, status unit and banks take rst_n
# directly, the banks' gate enables included; the lanes, accumulator and
# configuration unit take a local reset register one cycle behind it
# (specification, section Reset).
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# The scan ports get half the period each way. Inside, scan_in reaches the
# first flop of its chain and scan_out leaves the last one, with no logic.
# scan_en reaches every scan enable pin through its buffer tree. It is free
# in the capture mode and the router's, and held in the other two.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $port_period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.5 * $port_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
