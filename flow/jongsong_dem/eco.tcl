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
# and leave spare flops alone on it. Each such spare flop moves to the
# nearest ungated leaf that clocks ordinary flops, and an emptied leaf
# buffer goes. This comes after the last clock repair, which would move
# sinks again, and only these nets are routed anew.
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
    if {![is_spare $inst] || ![spare_flop_alone $inst]} {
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
    if {$best eq {} || $best_distance > $spare_clock_stub_um} {
        flow_fail "spare flop [$inst getName] is alone on its leaf and [format %.1f $best_distance] um from another"
    }
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    lappend changed_nets [$best getName]

    # A stub of 150 um on a clkbuf_4 leaf passed the clock pin slew limit at
    # the typical corner (164 ps on 150 in revision B), so such a leaf's
    # driver goes one size up.
    set driver [[$best getFirstOutput] getInst]
    set size [lsearch -exact $cts_buffers [[$driver getMaster] getName]]
    if {$size == 0} {
        replace_cell [$driver getName] [lindex $cts_buffers 1]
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


# REPORTS
extract_parasitics -ext_model_file [env_value RCX_RULES]
write_spef [stage_file 7_eco spef]
read_spef [stage_file 7_eco spef]
report_slack_summary eco
save_stage 7_eco
