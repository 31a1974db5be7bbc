source [file join [file dirname [info script]] setup.tcl]
open_stage 7_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [report_file placement.rpt]

# CHECKS
set antenna_faults [check_antennas -report_file [report_file antenna.rpt]]
record_figure antenna_violations $antenna_faults
set drc_report [report_file drc.rpt]
drt::check_drc -output_file $drc_report
set drc_markers 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set drc_markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
record_figure drc_markers $drc_markers
if {$antenna_faults > 0 || $drc_markers > 0} {
    flow_fail "$drc_markers DRC markers and $antenna_faults antenna violations"
}

# PARASITICS
# The slow corner is timed on the kit's maximum RC rules, as sign-off does.
extract_parasitics -ext_model_file [env_value RCX_RULES]
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_utilization final
report_slack_summary final
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > [report_file setup_paths.rpt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [report_file hold_paths.rpt]
report_clock_skew > [report_file clock_skew.rpt]

# REGISTER SKEW
# The spread of clk's rising arrivals over the flop clock pins, without the
# derates, as the clock report measures it. The SRAM clock pins are left
# out, since their view is typical only.
proc register_skew {} {
    unset_timing_derate
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![is_scan_flop $inst]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

record_figure final_register_skew_ns [format %.3f [register_skew]]
read_constraints
set_propagated_clock [all_clocks]
read_spef [stage_file final spef]
with_test_mode_released {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical.rpt]
}
report_wire_length -summary

# The functional mode adds scan_en held low to the flow's constraints.
read_constraints FUNC_SDC
set_propagated_clock [all_clocks]
report_slack_summary final_func
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > [report_file func_setup_paths.rpt]

check_unique_names
save_stage 8_finish
write_def [stage_file final def]
write_verilog [stage_file final v]

# GDS
set ::env(MERGE_DEF) [stage_file final def]
set ::env(MERGE_GDS) [stage_file final gds]
exec [env_value PYTHON_EXE] [file join $flow_dir lib merge_gds.py] >@ stdout 2>@ stderr

# SKEW ON SIGN-OFF'S EXTRACTION
# The limit holds on OpenROAD's extraction, which sign-off and the ECO trim
# use. The router's own read revision B's spread 0.036 ns wider (0.158 ns
# against 0.122 ns after the trim), so the flow stops on the former. The
# layout is written for a look before the flow fails.
set ::env(EXTRACT_CUT_RESISTANCES) $cut_resistance_ohm
set ::env(EXTRACT_DEF) [stage_file final def]
set ::env(EXTRACT_SPEF) [stage_file final_openroad spef]
exec [env_value OPENROAD] -no_init -no_splash -exit [file join $flow_dir lib extract_openroad.tcl] \
    > [file join [env_value RESULTS_DIR] logs 8_finish_extract.log] 2>@ stderr
read_constraints
set_propagated_clock [all_clocks]
read_spef [stage_file final_openroad spef]
set signoff_skew [register_skew]
record_figure final_register_skew_openroad_ns [format %.3f $signoff_skew]
if {$signoff_skew > $clock_skew_limit_ns} {
    flow_fail "register skew [format %.3f $signoff_skew] ns on OpenROAD's extraction is over $clock_skew_limit_ns ns"
}
