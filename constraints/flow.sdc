set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# ROUTER MODE
# The functional mode with scan_en left free, so that the router also repairs
# hold on the shift paths. Both clocks share the tree behind the root mux, so
# hold timed on clk holds on scan_clk too.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints cells.sdc]
set port_clock clk
source [file join $constraints ports.sdc]
