# Read the SDC with every object query watched. A name or pattern that
# matches nothing, in a query without -quiet, is a constraint that does not
# apply, and stops the flow.
proc watched_query {query args} {
    set result [::sdc_query_$query {*}$args]
    if {[lsearch -exact $args -quiet] >= 0 || [lsearch -regexp $args {^-(of_objects|filter)$}] >= 0} {
        return $result
    }
    set flags [lsearch -all -inline -regexp $args {^-(regexp|nocase|hierarchical)$}]
    foreach argument $args {
        if {[string match -* $argument]} {
            continue
        }
        foreach pattern $argument {
            if {[llength [::sdc_query_$query -quiet {*}$flags $pattern]] == 0} {
                lappend ::sdc_unmatched "$query $pattern"
            }
        }
    }
    return $result
}

proc read_constraints {{variable SDC_FILE}} {
    set sdc [env_value $variable]
    if {![file exists $sdc]} {
        flow_fail "constraints $sdc are missing"
    }
    set ::sdc_unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::sdc_query_$query
        interp alias {} $query {} watched_query $query
    }
    set status [catch {read_sdc $sdc} message]
    foreach query $queries {
        interp alias {} $query {}
        rename ::sdc_query_$query $query
    }
    if {$status} {
        flow_fail "reading $sdc: $message"
    }
    foreach query $::sdc_unmatched {
        puts stderr "SDC query matches nothing: $query"
    }
    if {[llength $::sdc_unmatched] > 0} {
        flow_fail "[llength $::sdc_unmatched] constraint queries in $sdc match nothing"
    }
}

# Wire values in the session's units, kilohm and picofarad per micron.
proc set_wire_estimates {} {
    set resistance [expr {$::wire_resistance_ohm_per_um * 1e-3}]
    set capacitance [expr {$::wire_capacitance_ff_per_um * 1e-3}]
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

proc report_slack_summary {tag} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set tns [sta::total_negative_slack_cmd max]
    record_figure ${tag}_setup_wns_ns [format %.3f [expr {min(0.0, $setup * 1e9)}]]
    record_figure ${tag}_setup_worst_ns [format %.3f [expr {$setup * 1e9}]]
    record_figure ${tag}_setup_tns_ns [format %.3f [expr {$tns * 1e9}]]
    record_figure ${tag}_hold_worst_ns [format %.3f [expr {$hold * 1e9}]]
}

proc report_utilization {tag} {
    set core [[block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used 0.0
    set cells 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[string match CORE_SPACER* $type] || [string match *decap* [$master getName]]} {
            continue
        }
        set area [master_area $master]
        set used [expr {$used + $area}]
        if {$type eq "CORE"} {
            set cells [expr {$cells + $area}]
        }
    }
    record_figure ${tag}_cell_area_um2 [format %.0f $cells]
    record_figure ${tag}_utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]]
}

# Every register input and output port must be timed in the functional mode.
proc check_unconstrained_endpoints {} {
    set report [report_file unconstrained.rpt]
    check_setup -unconstrained_endpoints -verbose > $report
    if {![file exists $report]} {
        flow_fail "the constraint check wrote no report"
    }
    if {[file size $report] > 0} {
        set handle [open $report]
        puts stderr [read $handle]
        close $handle
        flow_fail "unconstrained endpoints, listed in $report"
    }
}

# The router's constraints hold test_mode at 0, and the timer then gives its
# nets no slew, so design-rule repair and its reports would pass over them.
# Those nets cross the block to every clock gate, the root mux and the SRAM
# selects. The case analysis is lifted for the body and set again after it.
proc with_test_mode_released {body} {
    set port [get_ports test_mode]
    unset_case_analysis $port
    set status [catch {uplevel 1 $body} message]
    set_case_analysis 0 $port
    if {$status} {
        flow_fail "with test_mode released: $message"
    }
}

# CLOCK TREE NETS
proc is_clock_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc is_clock_repeater {inst} {
    return [regexp {__(clkbuf|clkinv|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

# The first cell above a clock net that is not a tree buffer: a clock gate,
# the root mux, or the port's own net when nothing drives it.
proc clock_domain {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![is_clock_repeater $inst]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [$inst getName]
        }
    }
}

# Leaf nets of the tree: driven by a tree buffer, with flop clock pins on
# them. Each entry: net, driver, driver position in um, ordinary flop count,
# and the cell that heads its branch.
proc clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_repeater [$driver getInst]]} {
            continue
        }
        set flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [$iterm getInst]] && ![is_spare [$iterm getInst]]} {
                incr flops
            }
        }
        if {$flops == 0} {
            continue
        }
        set inst [$driver getInst]
        lappend leaves [list $net $inst [centre_um $inst] $flops [clock_domain $net]]
    }
    return $leaves
}

# POWER RECOVERY
# Cells on paths with slack to spare are sized down, as long as each path
# keeps the margin. The cells between the ports and the first
# registers are left as they are: recovery took rst_n's path to the bank
# gates from or3_4 to or3_1, and sign-off then read +0.004 ns on it.
# The repair takes itself back whole when its result leaves a path under
# its margin, as at 0.05 ns in revision B and the derivative, so the
# margins are tried from the smallest up and the first that holds stays.
proc recover_power {margins} {
    set port_cells {}
    foreach inst [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] \
            [get_fanin -to [all_outputs] -only_cells]] {
        if {[get_full_name $inst] ne ""} {
            lappend port_cells $inst
        }
    }
    set_dont_touch $port_cells
    set kept none
    foreach margin $margins {
        set before [cell_masters]
        repair_timing -recover_power 100 -setup_margin $margin
        if {[cell_masters] ne $before} {
            set kept $margin
            break
        }
    }
    unset_dont_touch $port_cells
    record_figure power_recovery_margin_ns $kept
}

proc cell_masters {} {
    return [lmap inst [[block] getInsts] {[$inst getMaster] getName}]
}
