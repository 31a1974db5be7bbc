set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# SHIFT MODE
# test_mode high selects scan_clk at the root mux, opens every clock gate and
# deselects the SRAMs. scan_en high puts every flop on its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints cells.sdc]
set port_clock scan_clk
source [file join $constraints ports.sdc]
