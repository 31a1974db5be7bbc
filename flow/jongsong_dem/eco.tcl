source [file join [file dirname [info script]] setup.tcl]
open_stage 6_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# PORT BUFFERS
# Repair may take out the buffer behind an input port and leave the port on
# logic, which the electrical sign-off refuses (pt_data[50] met an and2 in run
# a4). Each such port gets a buffer next to its pin, wired by an incremental
# route. Clock ports feed the root mux cell and stay as they are.
set port_buffer sky130_fd_sc_hd__buf_2
set clock_ports {clk scan_clk}
set changed_nets {}
global_route -start_incremental
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer_$name -net_name port_net_$name
    lappend changed_nets [$net getName]
    puts "ECO port buffer on [$bterm getName]"
}
record_figure eco_port_buffers [llength $changed_nets]

# CLOCK TRUNK DRIVERS
# Sign-off's extraction put 0.5005 ns on trunk buffer inputs of revision B
# that this one timed at 0.476 ns, against a limit of 0.5 ns. Each clock
# tree buffer whose input passes the margin gets its driver one size up.
read_spef [stage_file 6_route spef]
set upsized 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $cts_buffers $master] < 0} {
        continue
    }
    set input [$inst findITerm A]
    set slew [get_property [get_pins [$inst getName]/A] slew_max]
    if {$slew <= $clock_input_slew_ns} {
        continue
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_inst [$driver getInst]
    set size [lsearch -exact $cts_buffers [[$driver_inst getMaster] getName]]
    if {$size < 0 || $size == [llength $cts_buffers] - 1} {
        flow_fail "[$inst getName]/A at $slew ns has a driver that can't be upsized"
    }
    replace_cell [$driver_inst getName] [lindex $cts_buffers [expr {$size + 1}]]
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend changed_nets [[$iterm getNet] getName]
        }
    }
    puts "ECO clock driver [$driver_inst getName] up for [$inst getName]/A at [format %.3f $slew] ns"
    incr upsized
}
record_figure eco_clock_drivers $upsized

# SRAM OUTPUTS
# Sign-off also put 27.99 fF on an SRAM read data pin, over the view's
# 27.56 fF, where this extraction gave 24.2 fF. Capacitance is repaired again
# with a fifth of each limit in hand. Slews keep the route stage's margin,
# since resizing for them here cost revision A 0.1 ns of setup.
with_test_mode_released {
    repair_design -cap_margin 20 -slew_margin 0
}

set changed_nets [lsort -unique $changed_nets]
detailed_placement
foreach name $changed_nets {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc [report_file eco_drc.rpt]
check_unique_names

# ROUTED CLOCK TREE AGAIN
# A clock driver resized here moves the arrivals that the route stage's
# repair balanced, so the repair runs again on the extracted wires.
if {$upsized > 0} {
    extract_parasitics -ext_model_file [env_value RCX_RULES]
    write_spef [stage_file 7_eco spef]
    read_spef [stage_file 7_eco spef]
    source [env_value ROUTED_CLOCK_HOOK]
}

# SPARE FLOP LEAVES
# The routed clock repair may move a leaf's ordinary flops to another leaf
# and leave spare flops alone on it, or move the leaf's driver away from
# them (revision A, s34: stubs of 260 to 347 um). Each such spare flop moves
# to the nearest ungated leaf that clocks ordinary flops, and an emptied
# leaf buffer goes. This comes after the last clock repair, which would
# move sinks again, and only these nets are routed anew.
# Leaf driver to clock pin, Manhattan between cell centres. The spare report
# measures between the pins, so the flow keeps a few microns in hand.
proc spare_flop_stub {inst} {
    lassign [centre_um $inst] x y
    lassign [centre_um [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]] dx dy
    return [expr {abs($dx - $x) + abs($dy - $y)}]
}

proc spare_flop_alone {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop $other] && ![is_spare $other]} {
            return 0
        }
    }
    return 1
}

set rehung 0
set changed_nets {}
global_route -start_incremental
set ungated_leaves {}
foreach leaf [clock_leaves] {
    set head [[block] findInst [lindex $leaf 4]]
    if {($head eq "NULL" || ![is_clock_gate $head]) && [lindex $leaf 3] >= $spare_leaf_min_flops} {
        lappend ungated_leaves $leaf
    }
}
foreach inst [scan_flops] {
    if {![is_spare $inst]} {
        continue
    }
    if {![spare_flop_alone $inst] && [spare_flop_stub $inst] <= $spare_clock_stub_um - $spare_stub_allowance_um} {
        continue
    }
    lassign [centre_um $inst] x y
    set best {}
    set best_distance 1e12
    foreach leaf $ungated_leaves {
        lassign [lindex $leaf 2] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best [lindex $leaf 0]
            set best_distance $distance
        }
    }
    if {$best eq {} || $best_distance > $spare_clock_stub_um - $spare_stub_allowance_um} {
        flow_fail "spare flop [$inst getName] needs a new leaf and is [format %.1f $best_distance] um from the nearest"
    }
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    lappend changed_nets [$best getName]

    # A stub of 150 um on a clkbuf_4 leaf passed the clock pin slew limit at
    # the typical corner (164 ps on 150 in revision B), so a leaf driver
    # smaller than clkbuf_8 becomes a clkbuf_8.
    set driver [[$best getFirstOutput] getInst]
    set size [lsearch -exact $cts_buffers [[$driver getMaster] getName]]
    set stub_driver_size [lsearch -exact $cts_buffers sky130_fd_sc_hd__clkbuf_8]
    if {$size >= 0 && $size < $stub_driver_size} {
        replace_cell [$driver getName] [lindex $cts_buffers $stub_driver_size]
        lappend changed_nets [[[$driver findITerm A] getNet] getName]
        puts "ECO clock driver [$driver getName] up for the spare flops on [$best getName]"
    }
    puts "ECO spare flop [$inst getName] from [$old getName] to [$best getName], [format %.1f $best_distance] um"
    set loads 0
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        set driver [[$old getFirstOutput] getInst]
        set feed [[$driver findITerm A] getNet]
        set changed_nets [lsearch -all -inline -exact -not $changed_nets [$old getName]]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        lappend changed_nets [$feed getName]
    } else {
        lappend changed_nets [$old getName]
    }
    incr rehung
}
record_figure eco_spare_flops_rehung $rehung
detailed_placement
foreach name [lsort -unique $changed_nets] {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc [report_file eco_spare_drc.rpt]
foreach inst [scan_flops] {
    if {[is_spare $inst] && [spare_flop_alone $inst]} {
        flow_fail "spare flop [$inst getName] is still alone on its leaf"
    }
}


# CLOCK BRANCH TRIM
# The routed repair balances the tree on this tool's extraction and by its
# own measure, which takes in the clock gate and macro pins. OpenROAD's
# extraction, which sign-off uses, put 0.05 to 0.16 ns more on the register
# arrivals at 10 ns, more on some branches than on others, and read the
# spread 0.193 ns where this one read 0.156 (run a14). The trim therefore
# times the tree on OpenROAD's extraction of the routed layout. Each round
# tries the buffers above the registers furthest outside a band of the aim's
# width around the median, one size down and one size up, and keeps the
# change that brings them nearest the band without widening the spread.
# Sizing leaves the wires as they are, so one extraction serves every round.
# Setup and hold are then repaired, and only the changed nets are routed anew.
proc register_arrivals {} {
    set arrivals [dict create]
    foreach inst [scan_flops] {
        set pin [get_pins [$inst getName]/CLK]
        dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc clock_pin_slew_ok {inst} {
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set limit [expr {[is_clock_repeater $load] || [is_clock_gate $load] ? $::clock_input_slew_ns : $::trim_register_slew_ns}]
        if {[get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] slew_max] > $limit} {
            return 0
        }
    }
    return 1
}

proc clock_ancestors {name} {
    set ancestors {}
    set net [[[[block] findInst $name] findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[is_clock_repeater $inst]} {
            lappend ancestors $inst
            set net [[$inst findITerm A] getNet]
        } elseif {[is_clock_gate $inst]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $ancestors
}

proc spread_of {arrivals} {
    set values [dict values $arrivals]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc band_excess {arrivals low high} {
    set excess 0.0
    foreach value [dict values $arrivals] {
        if {$value < $low} {
            set excess [expr {$excess + ($low - $value) ** 2}]
        } elseif {$value > $high} {
            set excess [expr {$excess + ($value - $high) ** 2}]
        }
    }
    return $excess
}

set ::env(EXTRACT_CUT_RESISTANCES) $cut_resistance_ohm
set trimmed {}
for {set pass 0} {$pass < $trim_passes} {incr pass} {
    set ::env(EXTRACT_DEF) [stage_file 7_eco_trim_$pass def]
    set ::env(EXTRACT_SPEF) [stage_file 7_eco_trim_$pass spef]
    write_def $::env(EXTRACT_DEF)
    exec [env_value OPENROAD] -no_init -no_splash -exit [file join $flow_dir lib extract_openroad.tcl] \
        > [file join [env_value RESULTS_DIR] logs 7_eco_extract_$pass.log] 2>@ stderr
    read_spef $::env(EXTRACT_SPEF)
    unset_timing_derate

    set changed_nets {}
    set changed_cells {}

    # Leaves whose clock pins pass the slew aim go one size up first. The
    # stubs to spare flops made the sharpest edge 147 ps at typical in
    # revision B (run b6), against a limit of 150 ps.
    set tree_cells [dict create]
    foreach name [dict keys [register_arrivals]] {
        foreach inst [clock_ancestors $name] {
            dict set tree_cells $inst 1
        }
    }
    foreach inst [dict keys $tree_cells] {
        if {[clock_pin_slew_ok $inst]} {
            continue
        }
        set size [lsearch -exact $trim_sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $trim_sizes] - 1} {
            continue
        }
        replace_cell [$inst getName] [lindex $trim_sizes [expr {$size + 1}]]
        lappend changed_cells $inst
        puts "ECO clock leaf [$inst getName] up for its pin slew"
    }
    record_figure eco_trim_slew_cells_${pass} [llength $changed_cells]

    # EARLY GATED BRANCHES
    # Sizing buffers that a gated branch shares with the rest can't slow
    # that branch alone. Where the settings name a branch buffer, a gate
    # whose registers come well ahead of the median gets one clock buffer
    # ahead of its clock pin, which the rounds below size with the rest.
    if {$pass == 0 && [info exists trim_branch_buffer]} {
        set arrivals [register_arrivals]
        set ordered [lsort -real [dict values $arrivals]]
        set median [lindex $ordered [expr {[llength $ordered] / 2}]]
        set branches [dict create]
        dict for {name arrival} $arrivals {
            dict lappend branches [clock_domain [[[[block] findInst $name] findITerm CLK] getNet]] $arrival
        }
        set delayed 0
        dict for {domain values} $branches {
            set gate [[block] findInst $domain]
            if {$gate eq "NULL" || ![is_clock_gate $gate] || [llength $values] < $trim_branch_min_flops} {
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            if {$mean > $median - $trim_branch_early_ns} {
                continue
            }
            set tag [string map {. _ [ _ ] _ \\ {}} $domain]
            $gate setDoNotTouch 0
            set buffer [insert_buffer -buffer_cell $trim_branch_buffer -load_pins [list $domain/CLK] \
                -location [centre_um $gate] -buffer_name eco_branch_delay_$tag -net_name eco_branch_clock_$tag]
            $gate setDoNotTouch 1
            lappend changed_cells [[block] findInst [get_full_name $buffer]]
            puts [format "ECO clock branch %s: %d registers %.3f ns ahead of the median, buffer %s" \
                $domain [llength $values] [expr {$median - $mean}] [get_full_name $buffer]]
            incr delayed
        }
        record_figure eco_trim_branch_buffers $delayed
    }

    set arrivals [register_arrivals]
    set spread [spread_of $arrivals]
    record_figure eco_trim_skew_before_${pass}_ns [format %.3f $spread]

    for {set round 0} {$round < $trim_rounds && $spread > $trim_skew_ns} {incr round} {
        set ordered [lsort -real -stride 2 -index 1 $arrivals]
        set median [lindex $ordered [expr {2 * ([llength $ordered] / 4) + 1}]]
        set low [expr {$median - $trim_skew_ns / 2}]
        set high [expr {$median + $trim_skew_ns / 2}]
        set excess [band_excess $arrivals $low $high]

        # Buffers above the registers furthest outside the band, a few per leaf.
        set candidates {}
        set leaves {}
        foreach end [list $ordered [lreverse $ordered]] {
            set taken 0
            foreach {name arrival} [lrange $end 0 1999] {
                if {[string is double -strict $name]} {
                    lassign [list $arrival $name] name arrival
                }
                if {$arrival >= $low && $arrival <= $high} {
                    break
                }
                set leaf [lindex [clock_ancestors $name] 0]
                if {[dict exists $leaves $leaf]} {
                    continue
                }
                dict set leaves $leaf 1
                lappend candidates {*}[lrange [clock_ancestors $name] 0 $trim_levels]
                if {[incr taken] >= $trim_leaves} {
                    break
                }
            }
        }

        set best {}
        set best_excess [expr {$excess * (1.0 - $trim_gain)}]
        foreach inst [lsort -unique $candidates] {
            set old_master [[$inst getMaster] getName]
            set size [lsearch -exact $trim_sizes $old_master]
            if {$size < 0} {
                continue
            }
            foreach step {-1 1} {
                set new_master [lindex $trim_sizes [expr {$size + $step}]]
                if {$new_master eq {}} {
                    continue
                }
                replace_cell [$inst getName] $new_master
                set trial [register_arrivals]
                set trial_excess [band_excess $trial $low $high]
                if {$trial_excess < $best_excess && [spread_of $trial] <= $spread && [clock_pin_slew_ok $inst]} {
                    set best [list $inst $old_master $new_master]
                    set best_excess $trial_excess
                }
                replace_cell [$inst getName] $old_master
            }
        }
        if {$best eq {}} {
            break
        }
        lassign $best inst old_master new_master
        replace_cell [$inst getName] $new_master
        lappend trimmed $inst
        lappend changed_cells $inst
        set arrivals [register_arrivals]
        set new_spread [spread_of $arrivals]
        puts [format "ECO clock trim %s %s to %s, spread %.3f to %.3f ns" [$inst getName] \
            $old_master $new_master $spread $new_spread]
        set spread $new_spread
    }

    record_figure eco_trim_skew_after_${pass}_ns [format %.3f $spread]
    read_constraints
    set_propagated_clock [all_clocks]

    foreach inst [lsort -unique $changed_cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                lappend changed_nets [[$iterm getNet] getName]
            }
        }
    }
    if {$changed_nets eq {}} {
        break
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -skip_pin_swap
    repair_timing -hold -hold_margin $routed_hold_margin_ns
    detailed_placement
    foreach name [lsort -unique $changed_nets] {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [report_file eco_trim_drc_$pass.rpt]
    check_unique_names
}
record_figure eco_trim_cells [llength [lsort -unique $trimmed]]

# REPORTS
extract_parasitics -ext_model_file [env_value RCX_RULES]
write_spef [stage_file 7_eco spef]
read_spef [stage_file 7_eco spef]
report_slack_summary eco
save_stage 7_eco
