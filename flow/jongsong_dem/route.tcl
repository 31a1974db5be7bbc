source [file join [file dirname [info script]] setup.tcl]
open_stage 5_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_estimates
set_dont_use $dont_use_cells

# LAYERS
# Signals and clocks stay on met1 to met4. met5 carries the power grid only.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding_sites -right $conb_padding_sites
global_route -congestion_report_file [report_file congestion.rpt]
estimate_parasitics -global_routing
report_slack_summary global_route
with_test_mode_released repair_design
repair_timing -setup -setup_margin $setup_margin_ns -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
global_route -congestion_report_file [report_file congestion_repaired.rpt]
repair_antennas -ratio_margin $antenna_margin
estimate_parasitics -global_routing
report_slack_summary global_route_repaired

# DETAILED ROUTE
detailed_route -output_drc [report_file route_drc.rpt]

# ROUTED REPAIR
# Limits, setup and hold are repaired again on extracted wires, because the
# estimates before routing leave some paths short at both corners.
extract_parasitics -ext_model_file [env_value RCX_RULES]
write_spef [stage_file 6_route spef]
read_spef [stage_file 6_route spef]
report_slack_summary routed

# ROUTED CLOCK TREE
# The tree was balanced on estimated wires. It is evened out again on the
# extracted ones by the router's own step, which the tool include names.
source [env_value ROUTED_CLOCK_HOOK]
write_spef [stage_file 6_route spef]
read_spef [stage_file 6_route spef]
report_slack_summary routed_clock
global_route -start_incremental

# Sign-off's extraction put 0.537 ns on an SRAM data pin where this one gave
# 0.436 ns, so the routed repair keeps a quarter of each slew limit in hand.
with_test_mode_released {
    repair_design -slew_margin 25
}

# POWER RECOVERY
# On the extracted wires, once the setup repair has brought every path to
# meet. On the global routes it went by estimates that read the worst path
# about 0.9 ns better than this extraction, and the repair below then sized
# over 5,000 cells up again in revision B.
repair_timing -setup -setup_margin 0 -skip_pin_swap
recover_power $power_recovery_margins_ns
report_slack_summary power_recovered

repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $routed_hold_margin_ns
detailed_placement
global_route -end_incremental
detailed_route -output_drc [report_file route_drc.rpt]
extract_parasitics -ext_model_file [env_value RCX_RULES]
write_spef [stage_file 6_route spef]
read_spef [stage_file 6_route spef]
report_slack_summary routed_repaired

set violations [check_antennas -report_file [report_file antenna.rpt]]
record_figure antenna_violations $violations
report_wire_length -summary
report_utilization route
save_stage 6_route
