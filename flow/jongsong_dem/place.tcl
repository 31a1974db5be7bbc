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

# SPARE CELLS
# Clusters go where each unit's registers sit, and one more beside the east
# and north pins, clear of the channel mouths and of the north strip. Spare
# flops join the register tree at the root clock net, the net that clocks
# the most flops.
set clock_sinks [dict create]
foreach inst [scan_flops] {
    dict incr clock_sinks [[[$inst findITerm CLK] getNet] getName]
}
set clock_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_sinks] 0]
set clock_net [[block] findNet $clock_net]

set core [[block] getCoreArea]
set strip_bottom [microns [$core yMax]]
if {$revision eq "A"} {
    set strip_bottom [expr {$strip_bottom - $north_strip_um}]
}
set keepouts [spare_keepouts $spare_mouth_um $macro_halo_um $strip_bottom]
set clusters {}
foreach {group prefixes count} $spare_groups {
    set registers [unit_registers $prefixes]
    if {[llength $registers] < $count} {
        flow_fail "spare group $group finds [llength $registers] registers of $prefixes"
    }
    set index 0
    foreach centre [spare_centres $registers $count] {
        lappend clusters spare_${group}_$index $centre
        incr index
    }
}
foreach {group edge} $spare_pin_groups {
    set ports [lsearch -all -inline -glob [lmap bterm [[block] getBTerms] {$bterm getName}] [dict get $spare_pin_ports $edge]]
    set xs {}
    set ys {}
    foreach name $ports {
        set box [[[block] findBTerm $name] getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$edge eq "east"} {
        set x [expr {[microns [$core xMax]] - $spare_pin_distance_um}]
    } else {
        set y [expr {$strip_bottom - $spare_mouth_um - $spare_pin_distance_um}]
    }
    lappend clusters spare_${group}_pins [list $x $y]
}
set spares 0
set grid [cell_density $spare_bin_um]
foreach {name centre} $clusters {
    lassign [sparse_spot {*}$centre $spare_cluster_reach_um $keepouts grid $spare_bin_density $spare_search_um] x y
    puts [format "SPARE cluster %-24s at %8.2f %8.2f for %8.2f %8.2f" $name $x $y {*}$centre]
    incr spares [add_spare_cluster $name $x $y $spare_mix $spare_tie_master $clock_net]
}
global_connect
record_figure spare_clusters [expr {[llength $clusters] / 2}]
record_figure spare_cells $spares

# LEGALIZE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding_sites -right $conb_padding_sites
detailed_placement
check_placement -verbose -report_file_name [report_file placement.rpt]

# Spares and their ties stay where they are from here on. Only the flops
# stay open to the tree builder, which must connect their clock pins.
foreach inst [[block] getInsts] {
    if {![is_spare $inst] && ![string match tie_spare_* [$inst getName]]} {
        continue
    }
    $inst setPlacementStatus FIRM
    if {![is_scan_flop $inst]} {
        $inst setDoNotTouch 1
    }
}
foreach net [[block] getNets] {
    if {[string match tie_spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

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
