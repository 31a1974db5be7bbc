source [file join [file dirname [info script]] setup.tcl]
open_stage 4_place
read_constraints
set_wire_estimates
set_dont_use $dont_use_cells

# TREE
# One tree is built from clk through the root mux and behind every clock
# gate. The gated nets are not named with -clk_nets, because the tree builder
# then leaves the gated branches unbalanced, and the lanes and SRAMs were
# clocked 1.5 ns after the other registers. Options of the router's own, such
# as a bound on skew, come from the tool include.
set tool_options {}
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
    set tool_options $::env(CTS_TOOL_OPTIONS)
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding_sites -right $conb_padding_sites
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$tool_options
set_propagated_clock [all_clocks]

# Port delays count from the mean arrival at the registers, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
# Setup repair sizes and buffers only and leaves the synthesized logic as it
# is, so that both revisions hold one netlist up to sizing and buffering.
estimate_parasitics -placement
with_test_mode_released repair_design
repair_timing -setup -setup_margin $setup_margin_ns -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose -report_file_name [report_file placement.rpt]

# REPORTS
estimate_parasitics -placement
report_utilization cts
report_slack_summary cts
report_clock_skew > [report_file clock_skew.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > [report_file setup_paths.rpt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [report_file hold_paths.rpt]
save_stage 5_cts
