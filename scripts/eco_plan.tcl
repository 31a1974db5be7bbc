source [file join $::env(FLOW_DIR) jongsong_dem setup.tcl]

# BASE LAYOUT
foreach lef [env_value LEF_FILES] {
    read_lef $lef
}
read_def [env_value ECO_BASE_DEF]
set plan_file [env_value ECO_PLAN]
set report [open [env_value ECO_PLAN_REPORT] w]

proc say {line} {
    puts $line
    puts $::report $line
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "instance $name is not in the base layout"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_fail "$inst_name/$pin has no net"
    }
    return [[$iterm getNet] getName]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Distance from a point to the nearest pin of a net: a new load joins the
# net's tree wherever it passes closest.
proc net_distance {point net_name {skip ""}} {
    set net [[block] findNet $net_name]
    set best 1e9
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $skip} {
            continue
        }
        set best [expr {min($best, [distance $point [inst_center [$iterm getInst]]])}]
    }
    return $best
}

# TIMING BEFORE
# Both estimates use placement wires, so that their difference is the delay
# that the patch adds. The 1.1 sign-off slack is the base of each figure.
read_constraints FUNC_SDC
set_propagated_clock [all_clocks]
set_wire_estimates
estimate_parasitics -placement

proc endpoint_slacks {} {
    set slacks [dict create]
    foreach pin [all_registers -data_pins] {
        dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    foreach port [get_ports stat_*] {
        dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}
set slacks_before [endpoint_slacks]

# SPARE CLUSTERS
# A cluster is free while none of its cells has left its tie.
set clusters [dict create]
foreach inst [[block] getInsts] {
    if {[regexp {^spare_(.*)_(nand2_2|nor2_2|inv_2|inv_4|buf_2|buf_8|mux2_2|xor2_2|a21oi_2|o21ai_2|conb_1|sdfxtp_1)_\d+$} [$inst getName] -> cluster kind]} {
        dict lappend clusters $cluster $kind
    }
}
set used_clusters {}
set cluster_costs {}

proc cluster_center {cluster} {
    return [inst_center [find_inst spare_${cluster}_nand2_2_0]]
}

proc nearest_cluster {nets weights kinds {points {}}} {
    set best ""
    set best_cost 1e12
    foreach cluster [dict keys $::clusters] {
        if {[lsearch -exact $::used_clusters $cluster] >= 0} {
            continue
        }
        set missing 0
        foreach kind $kinds {
            if {[lsearch -exact [dict get $::clusters $cluster] $kind] < 0} {
                set missing 1
            }
        }
        if {$missing} {
            continue
        }
        set point [cluster_center $cluster]
        set cost 0.0
        foreach net $nets weight $weights {
            set cost [expr {$cost + $weight * [net_distance $point $net]}]
        }
        foreach {target weight} $points {
            set cost [expr {$cost + $weight * [distance $point $target]}]
        }
        lappend ::cluster_costs [list [format %.0f $cost] $cluster]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $cluster
        }
    }
    if {$best eq ""} {
        flow_fail "no free spare cluster holds $kinds"
    }
    say "  nearest clusters by weighted distance, um: [lrange [lsort -integer -index 0 $::cluster_costs] 0 3]"
    set ::cluster_costs {}
    lappend ::used_clusters $best
    return $best
}

# PATCH RECORDING
# Each change is applied to the database at once, so that the timing
# estimate after it sees the patch, and written to the plan.
set plan_lines {}
set new_nets {}

proc plan {line} {
    lappend ::plan_lines $line
}

proc new_net {name} {
    if {[[block] findNet $name] ne "NULL"} {
        flow_fail "net $name already exists"
    }
    odb::dbNet_create [block] $name
    lappend ::new_nets $name
    plan "net $name"
}

proc rewire {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        plan "cut $inst_name $pin [$old getName]"
        $iterm disconnect
    }
    $iterm connect [[block] findNet $net_name]
    plan "connect $inst_name $pin $net_name"
}

# A gate of the patch: a spare of one kind, its input pins on existing or
# new nets, and its output on a new net.
proc spare_gate {cluster kind inputs output_pin output_net} {
    set inst spare_${cluster}_${kind}_0
    new_net $output_net
    foreach {pin net} $inputs {
        rewire $inst $pin $net
    }
    rewire $inst $output_pin $output_net
    set point [inst_center [find_inst $inst]]
    foreach {pin net} $inputs {
        lappend ::distances [list $inst $pin $net [format %.0f [net_distance $point $net $inst]]]
    }
}

set distances {}
set late_paths {}
set split_reach_um 150

# STEP AT A STEEP GAP
# window_step[1] takes old D OR (E AND NOT tilt_ok), where E is the D of
# window_observed[1] AND previous_valid AND gap_span in 2..9, and the D of
# fill_mark[2] is E AND tilt_ok with the reset in both. The span test is
# gap_span[3] XOR (gap_span[2] OR gap_span[1]), exact for all 16 codes.
# fill_mark[2]'s D comes from a NOR2 of one drive, which a long branch
# would slow on its own path, so the patch taps that NOR's two inputs
# instead: NOT D is exactly their OR. The last gate, an AOI of drive 2,
# then drives the step flop's D, and a wire of 230 um there cost 0.8 ns in
# the first estimate. The cluster is chosen mainly by that wire, weighted
# threefold, and by the two tapped nets; the early nets weigh a fifth.
# Beyond 100 um the spare BUF8 of the cluster drives the wire. Beyond
# 150 um even that missed by 0.36 ns on the routed lane 3 of revision A,
# so the patch is split over two clusters to shorten the late path.
set changes [env_value ECO_CHANGES]
for {set lane 0} {$lane < 4 && "step" in $changes} {incr lane} {
    set prefix u_lane_$lane
    set span1 [pin_net "$prefix.gap_span\\\[1\\\]\$_SDFFE_PP0P_" Q]
    set span2 [pin_net "$prefix.gap_span\\\[2\\\]\$_SDFFE_PP0P_" Q]
    set span3 [pin_net "$prefix.gap_span\\\[3\\\]\$_SDFFE_PP0P_" Q]
    set previous [pin_net "$prefix.previous_valid\$_SDFFE_PP0P_" Q]
    set observed [pin_net "$prefix.window_observed\\\[1\\\]\$_SDFF_PP0_" D]
    set step_flop "$prefix.window_step\\\[1\\\]\$_SDFF_PP0_"
    set spread_step [pin_net $step_flop D]
    set fill_net [[block] findNet [pin_net "$prefix.fill_mark\\\[2\\\]\$_SDFF_PP0_" D]]
    set fill_gate [[$fill_net getFirstOutput] getInst]
    if {![regexp {__nor2_\d+$} [[$fill_gate getMaster] getName]]} {
        flow_fail "$prefix fill_mark\[2\] D comes from [[$fill_gate getMaster] getName], not a NOR2"
    }
    set tilt_a [[[$fill_gate findITerm A] getNet] getName]
    set tilt_b [[[$fill_gate findITerm B] getNet] getName]
    set step_point [inst_center [find_inst $step_flop]]

    set nets [list $span1 $span2 $span3 $previous $observed $spread_step $tilt_a $tilt_b]
    set weights {0.2 0.2 0.2 0.2 0.2 0.2 1 1}
    set kinds {nor2_2 xor2_2 nand2_2 mux2_2 inv_4 o21ai_2 inv_2 a21oi_2 conb_1}
    set cluster [nearest_cluster $nets $weights $kinds [list $step_point 3]]
    set reach [distance $step_point [cluster_center $cluster]]
    set net eco_lane_${lane}
    say "lane $lane: cluster $cluster at [cluster_center $cluster], window_step\[1\] at $step_point, fill_mark\[2\] D from [$fill_gate getName]"

    if {$reach <= $split_reach_um} {
        plan "# lane $lane: cluster $cluster, fill_mark\[2\] D = NOR2 [$fill_gate getName] ($tilt_a, $tilt_b)"
        spare_gate $cluster nor2_2 [list A $span2 B $span1] Y ${net}_span_short
        spare_gate $cluster xor2_2 [list A $span3 B ${net}_span_short] X ${net}_span_outside
        spare_gate $cluster nand2_2 [list A $observed B $previous] Y ${net}_close_blocked
        new_net ${net}_tie_high
        rewire spare_${cluster}_conb_1_0 HI ${net}_tie_high
        spare_gate $cluster mux2_2 [list A0 ${net}_span_outside A1 ${net}_tie_high S ${net}_close_blocked] X ${net}_not_close
        spare_gate $cluster inv_4 [list A ${net}_not_close] Y ${net}_close
        spare_gate $cluster o21ai_2 [list A1 $tilt_a A2 $tilt_b B1 ${net}_close] Y ${net}_steep_blocked
        spare_gate $cluster inv_2 [list A $spread_step] Y ${net}_not_spread_step
        # B1 stays on the cluster's tie, which makes the AOI a NAND2
        if {$reach > 100} {
            spare_gate $cluster a21oi_2 [list A1 ${net}_not_spread_step A2 ${net}_steep_blocked] Y ${net}_step_near
            spare_gate $cluster buf_8 [list A ${net}_step_near] X ${net}_step
        } else {
            spare_gate $cluster a21oi_2 [list A1 ${net}_not_spread_step A2 ${net}_steep_blocked] Y ${net}_step
        }
    } else {
        # Split form: the later of the two tapped nets passes two NAND
        # stages, the second an OAI whose A2 stays tied so that it acts as
        # a NAND with the late input on B1, and the rest comes from a second
        # cluster. D = (old D OR (E AND a)) OR (E AND b), where b is the
        # input of fill_mark[2]'s NOR that the tilt comparison drives.
        set used_clusters [lrange $used_clusters 0 end-1]
        set late_cluster [nearest_cluster [list $tilt_b] {1} {nor2_2 nand2_2 o21ai_2} [list $step_point 3]]
        set early_cluster [nearest_cluster [list $span1 $span2 $span3 $previous $observed $spread_step $tilt_a] \
            {1 1 1 1 1 1 1} {nor2_2 xor2_2 nand2_2 a21oi_2} [list [cluster_center $late_cluster] 2]]
        set cluster "$early_cluster $late_cluster"
        say "lane $lane: split over $early_cluster and $late_cluster, the step flop [format %.0f $reach] um from $cluster"
        plan "# lane $lane: clusters $early_cluster and $late_cluster, fill_mark\[2\] D = NOR2 [$fill_gate getName] ($tilt_a, $tilt_b)"
        spare_gate $early_cluster nor2_2 [list A $span2 B $span1] Y ${net}_span_short
        spare_gate $early_cluster xor2_2 [list A $span3 B ${net}_span_short] X ${net}_span_outside
        spare_gate $early_cluster nand2_2 [list A $observed B $previous] Y ${net}_close_blocked
        spare_gate $late_cluster nor2_2 [list A ${net}_close_blocked B ${net}_span_outside] Y ${net}_close
        spare_gate $early_cluster a21oi_2 [list A1 ${net}_close A2 $tilt_a B1 $spread_step] Y ${net}_early_quiet
        spare_gate $late_cluster nand2_2 [list A ${net}_close B $tilt_b] Y ${net}_late_quiet
        spare_gate $late_cluster o21ai_2 [list A1 ${net}_early_quiet B1 ${net}_late_quiet] Y ${net}_step
        set cluster $late_cluster
    }
    rewire $step_flop D ${net}_step
    lappend distances [list $step_flop D ${net}_step [format %.0f [distance $step_point [cluster_center $cluster]]]]
    lappend late_paths $step_flop "$prefix.fill_mark\\\[2\\\]\$_SDFF_PP0_"
}

# STATUS FLAGS HELD
# stat_overrun D = old D OR (rst_n AND stat_overrun AND NOT stat_frame_done),
# and stat_cfg_error alike. A status flop's Q, of drive 1, reached 0.71 to
# 1.56 ns of slew over the 200 to 400 um to a cluster in the first layout,
# against 0.5 ns, and an inverter of drive 2 after it 0.57 ns. So each flag
# is tapped at the first net of its port path, within 80 um of the flop,
# that a cell of drive 4 or more drives, true or inverted as that path
# gives it. The frame-done flop, 250 to 400 um from the others, is re-driven
# by a spare of the cluster nearest it. The gates take one of two forms, as
# the taps come out.
if {"status" ni $changes} {
    flow_fail "ECO_CHANGES names no status change"
}
set overrun_flop "u_status.stat_overrun\$_SDFF_PP0_"
set error_flop "u_status.stat_cfg_error\$_SDFF_PP0_"
set done_flop "u_status.stat_frame_done\$_SDFF_PP0_"
set overrun_event [pin_net $overrun_flop D]
set error_event [pin_net $error_flop D]

# The first net along a flop's port path that a buffer or inverter of drive
# 4 or more drives near the flop: the net and its polarity (1 true).
proc port_tap {flop} {
    set origin [inst_center [find_inst $flop]]
    set net [[block] findNet [pin_net $flop Q]]
    set polarity 1
    for {set stage 0} {$stage < 4} {incr stage} {
        set next ""
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isOutputSignal] && [regexp {__(clk)?(buf|inv)_(\d+)$} $master -> - kind drive]} {
                set next [$iterm getInst]
                break
            }
        }
        if {$next eq "" || [distance $origin [inst_center $next]] > 80} {
            say "  $flop: port path leaves at [$net getName]"
            break
        }
        if {$kind eq "inv"} {
            set polarity [expr {!$polarity}]
        }
        foreach output [$next getITerms] {
            if {[$output isOutputSignal]} {
                set net [$output getNet]
            }
        }
        if {$drive >= 4} {
            return [list [$net getName] $polarity]
        }
    }
    flow_fail "$flop has no cell of drive 4 or more on its port path within 80 um"
}
lassign [port_tap $overrun_flop] overrun_tap overrun_true
lassign [port_tap $error_flop] error_tap error_true
if {!$overrun_true} {
    flow_fail "the overrun tap $overrun_tap is inverted, which neither form takes"
}
set done_point [inst_center [find_inst $done_flop]]

set nets [list $overrun_tap $overrun_event $error_tap $error_event]
set cluster [nearest_cluster $nets {1 1 1 1} {nand2_2 inv_2 inv_4 o21ai_2 a21oi_2 mux2_2 buf_2 buf_8} [list $done_point 0.5]]
set cluster_point [cluster_center $cluster]
set net eco_status
plan "# status: cluster $cluster, flags tapped at $overrun_tap and $error_tap"
set done_cluster [nearest_cluster [list [pin_net $done_flop Q]] {1} {inv_4 buf_8}]
plan "# status: frame done re-driven from cluster $done_cluster"
if {$error_true} {
    spare_gate $done_cluster buf_8 [list A [pin_net $done_flop Q]] X ${net}_done
} else {
    spare_gate $done_cluster inv_4 [list A [pin_net $done_flop Q]] Y ${net}_done_inverted
}
say "status: cluster $cluster at $cluster_point, taps $overrun_tap ($overrun_true) $error_tap ($error_true), frame done from $done_cluster"

# reset tree nets with rst_n's polarity
set reset_nets {}
set todo [list [list [[[block] findBTerm rst_n] getNet] 1]]
while {[llength $todo] > 0} {
    lassign [lindex $todo 0] reset polarity
    set todo [lrange $todo 1 end]
    if {$polarity} {
        lappend reset_nets [$reset getName]
    }
    foreach iterm [$reset getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {__(clk)?buf_\d+$} $master]} {
            set next $polarity
        } elseif {[regexp {__(clk)?inv_\d+$} $master]} {
            set next [expr {!$polarity}]
        } else {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend todo [list [$output getNet] $next]
            }
        }
    }
}
set reset_net ""
set reset_best 1e9
foreach candidate $reset_nets {
    set reach [net_distance $cluster_point $candidate]
    if {$reach < $reset_best} {
        set reset_best $reach
        set reset_net $candidate
    }
}
say "status: reset from $reset_net ([llength $reset_nets] nets with rst_n's polarity)"

# Each next-state net that crosses more than 100 um to its flop is driven
# by a buffer of the cluster.
proc flag_output {cluster flop gate_net buffer} {
    set reach [distance [inst_center [find_inst $flop]] [cluster_center $cluster]]
    if {$reach > 100} {
        spare_gate $cluster $buffer [list A $gate_net] X ${gate_net}_driven
        set gate_net ${gate_net}_driven
    }
    rewire $flop D $gate_net
    lappend ::distances [list $flop D $gate_net [format %.0f $reach]]
}

if {$error_true} {
    # all true: Q1, Q2 and F, the frame-done flag
    spare_gate $cluster nand2_2 [list A $reset_net B $overrun_tap] Y ${net}_overrun_released
    spare_gate $cluster inv_2 [list A $overrun_event] Y ${net}_overrun_quiet
    spare_gate $cluster o21ai_2 [list A1 ${net}_done A2 ${net}_overrun_released B1 ${net}_overrun_quiet] Y ${net}_overrun_next
    spare_gate $cluster a21oi_2 [list A1 $reset_net A2 $error_tap B1 $error_event] Y ${net}_error_dropped
    spare_gate $cluster inv_4 [list A ${net}_error_dropped] Y ${net}_error_kept
    spare_gate $cluster mux2_2 [list A0 ${net}_error_kept A1 $error_event S ${net}_done] X ${net}_error_next
} else {
    # Q1 true, Q2 and F inverted: W = NOT (rst_n AND NOT F) serves both;
    # the AOI's B1 stays on the tie, which makes it a NAND2
    spare_gate $cluster nand2_2 [list A $reset_net B ${net}_done_inverted] Y ${net}_hold_blocked
    spare_gate $cluster inv_2 [list A $error_event] Y ${net}_error_quiet
    spare_gate $cluster o21ai_2 [list A1 ${net}_hold_blocked A2 $error_tap B1 ${net}_error_quiet] Y ${net}_error_next
    spare_gate $cluster inv_4 [list A $overrun_event] Y ${net}_overrun_quiet
    spare_gate $cluster a21oi_2 [list A1 ${net}_overrun_quiet A2 ${net}_hold_blocked] Y ${net}_overrun_held
    spare_gate $cluster mux2_2 [list A0 $overrun_event A1 ${net}_overrun_held S $overrun_tap] X ${net}_overrun_next
}
flag_output $cluster $overrun_flop ${net}_overrun_next buf_8
flag_output $cluster $error_flop ${net}_error_next buf_2

# DISTANCES
say "\nspare pin to the nearest pin of its net, um"
foreach row $distances {
    say [format "  %-36s %-3s %-44s %6s" {*}$row]
}

# TIMING AFTER
estimate_parasitics -placement
set slacks_after [endpoint_slacks]
say "\nendpoints whose estimated slack moved by 5 ps or more, ns (slow corner setup, fast corner hold)"
say [format "  %-52s %9s %9s %9s %9s" endpoint setup_1.1 setup_1.2 hold_1.1 hold_1.2]
dict for {pin after} $slacks_after {
    set before [dict get $slacks_before $pin]
    lassign $before setup_before hold_before
    lassign $after setup_after hold_after
    set numbers 1
    foreach value [list $setup_before $setup_after $hold_before $hold_after] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            set numbers 0
        }
    }
    if {!$numbers} {
        continue
    }
    if {abs($setup_after - $setup_before) >= 0.005 || abs($hold_after - $hold_before) >= 0.005} {
        say [format "  %-52s %9.3f %9.3f %9.3f %9.3f" $pin $setup_before $setup_after $hold_before $hold_after]
    }
}

# LATE PATHS
foreach flop $late_paths {
    report_checks -through [get_pins $flop/D] -format full_clock_expanded -fields {cap slew} -digits 3 > [file rootname [env_value ECO_PLAN_REPORT]]_path.tmp
    set handle [open [file rootname [env_value ECO_PLAN_REPORT]]_path.tmp]
    say [read $handle]
    close $handle
    file delete [file rootname [env_value ECO_PLAN_REPORT]]_path.tmp
}

# PLAN FILE
set touched [dict create]
foreach line $plan_lines {
    if {[lindex $line 0] in {cut connect}} {
        dict set touched [lindex $line 3] 1
    }
}
set handle [open $plan_file w]
puts $handle "# Release 1.2 metal-only change, revision [env_value REVISION], on the 1.1 final layout."
puts $handle "# Generated by scripts/eco_plan.tcl (make eco-plan) from that layout and"
puts $handle "# eco/rtl.patch's logic; do not edit. Lines: net NAME (a new net),"
puts $handle "# cut INST PIN NET (an old connection removed), connect INST PIN NET."
puts $handle "# Status: each flag's D = old D OR (reset AND flag AND NOT stat_frame_done),"
puts $handle "# with the flags tapped after the first cell of their port paths."
puts $handle "# touched nets: [dict size $touched]"
foreach line $plan_lines {
    puts $handle $line
}
close $handle
say "\nplan: [llength $new_nets] new nets, [dict size $touched] touched nets, clusters $used_clusters"
close $report
