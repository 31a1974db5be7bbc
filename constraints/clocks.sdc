# FUNCTIONAL CLOCK
create_clock -name clk -period 10.0 [get_ports clk]

# SCAN CLOCK
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.375 [get_clocks {clk scan_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk scan_clk}]
