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
# Clusters of the fixed groups go where each unit's registers sit, clear of
# the channel mouths and of the north strip. The sweep group is spread over the lanes' window, decision and
# output registers, the egress and the status unit by a cover of the fewest
# microns for its count, on bins with ungated flops nearby, whose leaves can
# then clock the spare flops. Spare flops join the root clock net, the mux
# output ahead of every clock gate, for now.
set clock_mux [[block] findInst u_clock_mux.u_cell]
if {$clock_mux eq "NULL"} {
    flow_fail "the root clock mux u_clock_mux.u_cell is missing"
}
set clock_net [[$clock_mux findITerm X] getNet]

set core [[block] getCoreArea]
set strip_bottom [microns [$core yMax]]
if {$revision eq "A"} {
    set strip_bottom [expr {$strip_bottom - $north_strip_um}]
}
set keepouts [spare_keepouts $spare_mouth_um $macro_halo_um $strip_bottom]
set grid [cell_density $spare_bin_um]
set clusters {}
# A fixed group's clusters follow its units' ungated registers, because its
# spare flops need a leaf of those within a stub's reach. Most of the
# projection's registers sit behind stage gates.
foreach {group prefixes count} $spare_groups {
    set registers [lmap inst [unit_registers $prefixes] {
        if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
        set inst
    }]
    if {[llength $registers] < $count} {
        flow_fail "spare group $group finds [llength $registers] ungated registers of $prefixes"
    }
    set index 0
    foreach centre [spare_centres $registers $count] {
        lappend clusters spare_${group}_$index [sparse_spot {*}$centre $spare_cluster_reach_um $keepouts grid \
            $spare_bin_density $spare_search_um]
        incr index
    }
}
set ungated [lmap inst [scan_flops] {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
    centre_um $inst
}]
set covered [name_registers $spare_distance_registers]
set candidates [spare_candidates $spare_cluster_reach_um $keepouts $grid $spare_bin_density \
    $ungated $spare_leaf_flops $spare_leaf_reach_um]
set cover_file [stage_file spare_cover txt]
set handle [open $cover_file w]
puts $handle "count $spare_cover_clusters"
puts $handle "radius $spare_cover_radius_um"
puts $handle "spacing [expr {2 * $spare_cluster_reach_um}]"
foreach inst $covered {
    puts $handle "register [centre_um $inst]"
}
foreach candidate $candidates {
    puts $handle "candidate $candidate"
}
close $handle
if {[catch {exec [env_value PYTHON_EXE] [file join $flow_dir lib spare_cover.py] $cover_file} answer]} {
    flow_fail "spare cover: $answer"
}
set index 0
foreach line [split $answer \n] {
    if {[regexp {^radius (\S+)$} $line -> radius]} {
        record_figure spare_cover_radius_um $radius
    } elseif {[regexp {^centre (\S+) (\S+)$} $line -> x y]} {
        lappend clusters spare_${spare_cover_group}_$index [sparse_spot $x $y $spare_cluster_reach_um $keepouts grid \
            $spare_bin_density $spare_search_um]
        incr index
    }
}
if {$index != $spare_cover_clusters} {
    flow_fail "spare cover gave $index clusters of $spare_cover_clusters"
}

set spares 0
foreach {name spot} $clusters {
    puts [format "SPARE cluster %-24s at %8.2f %8.2f" $name {*}$spot]
    incr spares [add_spare_cluster $name {*}$spot $spare_mix $spare_tie_master $clock_net]
}
global_connect
record_figure spare_clusters [expr {[llength $clusters] / 2}]
record_figure spare_cells $spares

# SPARE FLOPS ON THE CHAINS
# Each spare flop goes into the chain hop after its nearest chain flop that
# has a successor, on the shortest chain within the balance. Revision B puts
# each one after the same predecessor as revision A's list does.
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set traced [trace_scan_chain $chain]
    if {[string match FAIL* $traced]} {
        flow_fail $traced
    }
    lappend chains $traced
}
set spare_flops [lsort [lmap inst [scan_flops] {
    if {![is_spare $inst]} continue
    $inst getName
}]]
if {$revision eq "B"} {
    set predecessors [spare_predecessors [env_value REVISION_A_SCAN_CHAINS]]
    foreach name $spare_flops {
        if {![dict exists $predecessors $name]} {
            flow_fail "spare flop $name is on no chain of revision A's list"
        }
    }
    set pending $spare_flops
    while {[llength $pending] > 0} {
        set waiting {}
        foreach name $pending {
            lassign [dict get $predecessors $name] chain before
            set order [lindex $chains $chain]
            set position [lsearch -exact [lmap inst $order {$inst getName}] $before]
            if {$position < 0} {
                lappend waiting $name
                continue
            }
            lset chains $chain [insert_spare_flop $order $position [[block] findInst $name]]
        }
        if {[llength $waiting] == [llength $pending]} {
            flow_fail "spare flops $waiting follow no flop of their chains"
        }
        set pending $waiting
    }
} else {
    set total [expr {[llength [scan_flops]]}]
    set capacity [expr {($total + $scan_chain_count - 1) / $scan_chain_count + $scan_chain_spare_slack}]
    foreach name $spare_flops {
        set spare [[block] findInst $name]
        lassign [centre_um $spare] sx sy
        set best {}
        set best_distance 1e12
        for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
            set order [lindex $chains $chain]
            if {[llength $order] >= $capacity} {
                continue
            }
            for {set position 0} {$position < [llength $order] - 1} {incr position} {
                set inst [lindex $order $position]
                if {[is_spare $inst]} {
                    continue
                }
                lassign [centre_um $inst] x y
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$distance < $best_distance} {
                    set best [list $chain $position]
                    set best_distance $distance
                }
            }
        }
        if {$best eq {}} {
            flow_fail "no chain has room for spare flop $name"
        }
        lassign $best chain position
        lset chains $chain [insert_spare_flop [lindex $chains $chain] $position $spare]
    }
}

set lengths {}
set lines {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set traced [trace_scan_chain $chain]
    if {[string match FAIL* $traced]} {
        flow_fail $traced
    }
    if {[lmap inst $traced {$inst getName}] ne [lmap inst [lindex $chains $chain] {$inst getName}]} {
        flow_fail "chain $chain traces other than it was stitched"
    }
    lappend lengths [llength $traced]
    foreach inst $traced {
        lappend lines "$chain [$inst getName]"
    }
}
record_figure scan_chain_lengths $lengths
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > $scan_chain_balance_pct / 100.0 * $shortest} {
    flow_fail "scan chains are out of balance: $lengths"
}
if {[tcl::mathop::+ {*}$lengths] != [llength [scan_flops]]} {
    flow_fail "[llength [scan_flops]] scan flops but [tcl::mathop::+ {*}$lengths] on chains"
}
if {$revision eq "B"} {
    set handle [open [env_value REVISION_A_SCAN_CHAINS]]
    set expected [split [string trim [read $handle]] \n]
    close $handle
    if {$lines ne $expected} {
        flow_fail "the chains with spare flops differ from revision A's list"
    }
}
set handle [open [stage_file scan_chains txt] w]
puts $handle [join $lines \n]
close $handle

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
