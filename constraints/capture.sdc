set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# CAPTURE MODE
# test_mode high selects scan_clk at the root mux, opens every clock gate and
# deselects the SRAMs. scan_en is left free, so that its buffer tree to every
# scan enable pin is timed against scan_clk with the scan input budget.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints cells.sdc]
set port_clock scan_clk
source [file join $constraints ports.sdc]
