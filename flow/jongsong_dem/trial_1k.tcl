source [file join [file dirname [info script]] setup.tcl]
open_stage 3_scan
read_constraints
set_wire_estimates
set_dont_use $dont_use_cells

# FLOORPLAN TRIAL
# A candidate floorplan of the derivative is judged here, on ideal clocks,
# without spares or a tree: placement and repair as in the place stage, then
# global routing with its overflow, and the slack of the accumulator and
# lane endpoints on the global routes.
foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
with_test_mode_released repair_design
detailed_placement
estimate_parasitics -placement
report_slack_summary trial_placed

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding_sites -right $conb_padding_sites
global_route -congestion_report_file [report_file congestion.rpt] -allow_congestion
estimate_parasitics -global_routing
report_slack_summary trial_routed

# CLASSES
proc class_slack {pattern} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        flow_fail "no endpoint matches $pattern"
    }
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
record_figure trial_accum_setup_ns [format %.3f [class_slack u_accum.*/D]]
record_figure trial_lane_setup_ns [format %.3f [class_slack u_lane_*/D]]
record_figure trial_capture_setup_ns [format %.3f [class_slack u_bank_*.cap_data*/D]]
record_figure trial_sram_input_setup_ns [format %.3f [class_slack u_bank_*.u_sram*/*]]
report_wire_length -summary
report_utilization trial
write_def [stage_file trial def]
