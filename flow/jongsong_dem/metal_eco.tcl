source [file join [file dirname [info script]] setup.tcl]

# The metal-only change of release 1.2 runs in two sessions of this script.
# The patch session applies the plan's connections to the 1.1 final layout
# and writes it with the old wiring. The route session reads that DEF,
# holds every other net's wiring as special wiring, so that the router
# treats it as fixed, and routes only the touched nets. Splicing their new
# wiring into the patched DEF is done by scripts/eco_splice.py.
foreach lef [env_value LEF_FILES] {
    read_lef $lef
}
set session [env_value ECO_SESSION]
set touched_file [file join [env_value RESULTS_DIR] touched_nets.txt]

proc touched_nets {} {
    set handle [open $::touched_file]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

# PATCH SESSION
# Every line of the plan is checked against the layout: a cut names the
# pin's present net, and a connect finds the pin free.
if {$session eq "patch"} {
    read_def [env_value ECO_BASE_DEF]
    set handle [open [env_value ECO_PLAN]]
    set lines [split [read $handle] "\n"]
    close $handle
    set touched [dict create]
    set new_nets 0
    set changes 0
    foreach line $lines {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            net {
                set name [lindex $words 1]
                if {[[block] findNet $name] ne "NULL"} {
                    flow_fail "plan: net $name exists already"
                }
                odb::dbNet_create [block] $name
                dict set touched $name 1
                incr new_nets
            }
            cut -
            connect {
                lassign $words action inst_name pin net_name
                set inst [[block] findInst $inst_name]
                if {$inst eq "NULL"} {
                    flow_fail "plan: no instance $inst_name"
                }
                set iterm [$inst findITerm $pin]
                set net [[block] findNet $net_name]
                if {$iterm eq "NULL" || $net eq "NULL"} {
                    flow_fail "plan: no pin $inst_name/$pin or net $net_name"
                }
                if {$action eq "cut"} {
                    if {[$iterm getNet] ne $net} {
                        flow_fail "plan: $inst_name/$pin is not on $net_name"
                    }
                    $iterm disconnect
                } else {
                    if {[$iterm getNet] ne "NULL"} {
                        flow_fail "plan: $inst_name/$pin is still on [[$iterm getNet] getName]"
                    }
                    $iterm connect $net
                }
                dict set touched $net_name 1
                incr changes
            }
            default {
                flow_fail "plan: unreadable line '$line'"
            }
        }
    }
    set handle [open $touched_file w]
    puts $handle [join [lsort [dict keys $touched]] "\n"]
    close $handle
    record_figure eco_new_nets $new_nets
    record_figure eco_pin_changes $changes
    record_figure eco_touched_nets [dict size $touched]
    write_def [stage_file 1_patched def]
    exit 0
}

# FINISH SESSION
# The spliced layout is checked, extracted and timed as the finish stage
# does, and streamed out. Fill and taps are the base layout's.
if {$session eq "finish"} {
    read_def [stage_file final def]
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]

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

    set_cut_resistances
    extract_parasitics -ext_model_file [env_value RCX_RULES]
    write_spef [stage_file final spef]
    read_spef [stage_file final spef]
    report_slack_summary final
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > [report_file setup_paths.rpt]
    report_checks -path_delay min -group_path_count 10 -digits 3 > [report_file hold_paths.rpt]
    with_test_mode_released {
        report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical.rpt]
    }
    set handle [open [report_file electrical.rpt]]
    set electrical_faults [regexp -all -line {\(VIOLATED\)$} [read $handle]]
    close $handle
    record_figure electrical_violations $electrical_faults
    read_constraints FUNC_SDC
    set_propagated_clock [all_clocks]
    report_slack_summary final_func
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > [report_file func_setup_paths.rpt]
    foreach pattern {u_lane_*.window_step?1?$_SDFF_PP0_/D u_status.stat_*$_SDFF_PP0_/D} {
        report_checks -to [get_pins $pattern] -group_path_count 10 -fields {slew cap} -digits 3 >> [report_file eco_paths.rpt]
        report_checks -path_delay min -to [get_pins $pattern] -group_path_count 10 -digits 3 >> [report_file eco_paths.rpt]
    }
    check_unique_names
    write_verilog [stage_file final v]
    if {$antenna_faults > 0 || $drc_markers > 0 || $electrical_faults > 0} {
        flow_fail "$drc_markers DRC markers, $antenna_faults antenna and $electrical_faults slew, load or fanout violations"
    }

    set ::env(MERGE_DEF) [stage_file final def]
    set ::env(MERGE_GDS) [stage_file final gds]
    exec [env_value PYTHON_EXE] [file join $flow_dir lib merge_gds.py] >@ stdout 2>@ stderr
    exit 0
}

if {$session ne "route"} {
    flow_fail "ECO_SESSION is $session, not patch, route or finish"
}

# ROUTE SESSION
read_def [stage_file 1_patched def]
set touched [dict create]
foreach name [touched_nets] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        flow_fail "touched net $name is not in the patched layout"
    }
    dict set touched $name 1
}

# HELD WIRING
# A held net's routed shapes become special wires of the same net, vias at
# their own origin. The touched nets lose their old wiring.
set held 0
set held_nets {}
set shape [odb::dbShape]
foreach net [[block] getNets] {
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
record_figure eco_held_nets $held

# ROUTING
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Antennas are cured by metal bridges alone, since a diode or a repeater
# would be a new cell.
global_route -congestion_report_file [report_file eco_congestion.rpt]
detailed_route -output_drc [report_file eco_route_drc.rpt] -bridge_antennas

# Only the touched nets' wiring leaves this session. A held net's patch
# shapes can be odd in both directions, which DEF can't write as special
# wiring, so the held copies are dropped first.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def [stage_file 2_routed def]
