source [file join [file dirname [info script]] setup.tcl]
open_stage 2_pdn
read_constraints
set_wire_estimates
set_dont_use $dont_use_cells

set db [ord::get_db]
set scan_enable [[block] findBTerm scan_en]
set test_mode [[block] findBTerm test_mode]
if {$scan_enable eq "NULL" || $test_mode eq "NULL"} {
    flow_fail "the netlist has no scan_en or test_mode port"
}

# CLOCK GATES
# The test enable of every gate must come from test_mode, through buffers at
# most, so that shift and capture see free-running clocks.
proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return ""
        }
        set net "NULL"
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
    }
    return ""
}
set gates 0
foreach inst [[block] getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        incr gates
        if {[driving_port [[$inst findITerm SCE] getNet]] ne "test_mode"} {
            flow_fail "clock gate [$inst getName] has its test enable off test_mode"
        }
    }
}
record_figure clock_gates $gates

# FLOP SWAP
# Each flop is rebuilt as its scan twin with the same name and nets. The scan
# data input stays open until the chains are stitched.
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create [block] scan_en]
    $scan_enable connect $enable_net
}
set swapped 0
foreach inst [plain_flops] {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin_name [[$inst getMaster] getName]]]
    if {$twin eq "NULL"} {
        flow_fail "flop $name of [[$inst getMaster] getName] has no scan twin"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [block] $twin $name]
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
}
global_connect
record_figure scan_swapped_flops $swapped

# FIRST PLACEMENT
# Wire length only, so that the netlist that the outline was sized for is
# what this stage saves. Timing-driven placement and its repairs follow in the
# placement stage.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding_sites -right $conb_padding_sites
global_placement -density $place_density

# CHAINS BY LOCATION
# The flops are cut into one vertical slab per chain, west to east, with equal
# counts. Each chain climbs the west half of its slab and comes down the east
# half in a serpentine of horizontal bands, so that both ends lie near its
# pins on the south edge.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops band upward} {
    set keyed {}
    foreach inst $flops {
        lassign [centre_of $inst] x y
        set row [expr {int($y / $band)}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set key [expr {($row % 2 == 0) ? $x : -$x}]
        lappend keyed [list $row $key $inst]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

set flops {}
foreach inst [scan_flops] {
    lappend flops [list [lindex [centre_of $inst] 0] $inst]
}
set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    flow_fail "only $flop_count scan flops"
}

# Revision B keeps the chains that revision A stitched, flop for flop and in
# the same order, so that both revisions share one scan test. Its own
# placement moves only the scan enable buffers. The spare flops on revision
# A's list join in the placement stage, once they exist.
if {$revision eq "B"} {
    set chain_file [env_value REVISION_A_SCAN_CHAINS]
    if {![file readable $chain_file]} {
        flow_fail "revision A's chain list $chain_file is missing"
    }
    set chains [lrepeat $scan_chain_count {}]
    set listed [dict create]
    set handle [open $chain_file]
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        if {![regexp {^([0-9]+) (\S+)$} $line -> chain name] || $chain >= $scan_chain_count} {
            flow_fail "$chain_file line $line_number is not a chain and a flop: $line"
        }
        if {[string match spare_* $name]} {
            continue
        }
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || ![is_scan_flop $inst]} {
            flow_fail "$chain_file line $line_number names $name, which is no scan flop here"
        }
        if {[dict exists $listed $name]} {
            flow_fail "$chain_file lists $name twice"
        }
        dict set listed $name $chain
        set order [lindex $chains $chain]
        lappend order $inst
        lset chains $chain $order
    }
    close $handle
    set unlisted {}
    foreach inst $flops {
        if {![dict exists $listed [$inst getName]]} {
            lappend unlisted [$inst getName]
        }
    }
    if {[llength $unlisted] > 0} {
        flow_fail "[llength $unlisted] scan flops are on no chain of $chain_file, such as [lrange $unlisted 0 4]"
    }
    record_figure scan_flops_from_revision_a [dict size $listed]
} else {
    set band [dbu $scan_band_um]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
        set slab [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
        set half [expr {($length + 1) / 2}]
        set order [concat [serpentine [lrange $slab 0 [expr {$half - 1}]] $band 1] \
            [serpentine [lrange $slab $half end] $band 0]]
        lappend chains $order
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove cells whose outputs no longer drive anything, such as the tie cells
# and buffers that held scan_out low in the synthesized netlist.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set loads [llength [lsearch -all -inline -not [lmap term [$other getITerms] {$term isInputSignal}] 0]]
                if {$loads > 0 || [llength [$other getBTerms]] > 0} {
                    return
                }
            } else {
                lappend inputs $other
            }
        }
        odb::dbInst_destroy $inst
        foreach other $inputs {
            remove_dead_drivers $other
        }
    }
}

set chain 0
foreach order $chains {
    set scan_in [[block] findBTerm "scan_in\[$chain\]"]
    set scan_out [[block] findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        flow_fail "scan ports of chain $chain are missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q] "scan_chain_${chain}_[$inst getId]"]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
        remove_dead_drivers $old
    }
    incr chain
}

# SCAN ENABLE TREE
# Leaf buffers drive runs of consecutive flops along the chains, and each
# upper level drives runs of the level below, so every buffer sits at the
# centroid of what it drives. A buffer never shares its name with a net,
# because a SPEF node such as net:43 would then read as a pin of the buffer.
set loads {}
foreach order $chains {
    foreach inst $order {
        lappend loads [$inst findITerm SCE]
    }
}
set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
set fanout $scan_enable_leaf_fanout
while {[llength $loads] > $scan_enable_branch_fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        set index "${level}_[llength $drivers]"
        set buffer [odb::dbInst_create [block] $buffer_master scan_enable_buffer_$index]
        set net [odb::dbNet_create [block] scan_enable_net_$index]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [centre_of [$iterm getInst]] px py
            incr x $px
            incr y $py
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    set fanout $scan_enable_branch_fanout
    incr level
}
foreach iterm $loads {
    $iterm connect $enable_net
}
global_connect
record_figure scan_enable_levels $level

global_placement -incremental -density $place_density

# CHAIN CHECK
set lengths {}
set traced_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set traced [trace_scan_chain $chain]
    if {[string match FAIL* $traced]} {
        flow_fail $traced
    }
    lappend lengths [llength $traced]
    lappend traced_chains $traced
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
record_figure scan_chain_lengths $lengths
if {[expr {$longest - $shortest}] > $scan_chain_balance_pct / 100.0 * $shortest} {
    flow_fail "scan chains are out of balance: $lengths"
}
if {[tcl::mathop::+ {*}$lengths] != [llength [scan_flops]]} {
    flow_fail "[llength [scan_flops]] scan flops but [tcl::mathop::+ {*}$lengths] on chains"
}

# CHAIN LIST
# One line per flop, chain by chain from scan_in to scan_out, before the
# spare flops join in the placement stage. Revision B reads revision A's
# final list and must trace back the same one without the spares.
set lines {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach inst [lindex $traced_chains $chain] {
        lappend lines "$chain [$inst getName]"
    }
}
set handle [open [stage_file 3_scan chains] w]
puts $handle [join $lines \n]
close $handle
if {$revision eq "B"} {
    set expected {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        foreach inst [lindex $chains $chain] {
            lappend expected "$chain [$inst getName]"
        }
    }
    if {$lines ne $expected} {
        flow_fail "the stitched chains differ from revision A's list $chain_file"
    }
}

# TIMING
check_unique_names
check_unconstrained_endpoints
estimate_parasitics -placement
report_utilization gpl
report_slack_summary gpl
save_stage 3_scan
