source [file join [file dirname [info script]] setup.tcl]
open_stage 3_scan
read_constraints
set_wire_estimates
set_dont_use $dont_use_cells

# TIMING-DRIVEN PLACEMENT
# The regions have set out the units. They are removed now, because the
# placer keeps every cell that is not a member out of a region, and repair
# buffers on nets inside one would be pushed to its edge. The placement is
# incremental, so the units stay where they are, and a fresh run would also
# drop the scan enable buffers.
foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -density $place_density
report_utilization timing_driven

# REPAIR
estimate_parasitics -placement
with_test_mode_released repair_design
report_utilization repair

# LEGALIZE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding_sites -right $conb_padding_sites
detailed_placement
check_placement -verbose -report_file_name [report_file placement.rpt]

# REPORTS
estimate_parasitics -placement
report_utilization place
report_slack_summary place
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > [report_file setup_paths.rpt]
with_test_mode_released {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical.rpt]
}

# The functional mode adds scan_en held low to the flow's constraints.
read_constraints FUNC_SDC
report_slack_summary place_func
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > [report_file func_setup_paths.rpt]
save_stage 4_place
