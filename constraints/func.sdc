set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# FUNCTIONAL MODE
# test_mode low selects clk at the root mux and lets every clock gate follow
# its enable. scan_en low keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints cells.sdc]
set port_clock clk
source [file join $constraints ports.sdc]
