source [file join [file dirname [info script]] setup.tcl]
open_stage 4_place
read_constraints
set_wire_estimates
set_dont_use $dont_use_cells

# TREE
# One tree is built from clk through the root mux and behind every clock
# gate. The gated nets are not named with -clk_nets, because the tree builder
# then leaves the gated branches unbalanced, and the lanes and SRAMs were
# clocked 1.5 ns after the other registers. Options of the router's own, such
# as a bound on skew, come from the tool include.
set tool_options {}
if {[info exists ::env(CTS_TOOL_OPTIONS)]} {
    set tool_options $::env(CTS_TOOL_OPTIONS)
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding_sites -right $conb_padding_sites

# Spare flops stay out of the tree builder's clusters, so that none gets a
# leaf of its own or one behind a lane gate. They are hung on the tree below.
set spare_flops [lmap inst [scan_flops] {
    if {![is_spare $inst]} continue
    set inst
}]
foreach inst $spare_flops {
    [$inst findITerm CLK] disconnect
}

# The lane and bank gates keep their sdlclkp_4. Left free, the tree builder
# and the repairs took them to sdlclkp_1 and balanced the rest around them:
# at 10 ns the tree came out with 0.089 ns of skew at 4.7 ns and 0.193 ns
# once routed and extracted as sign-off does (run a15), against 0.036 ns at
# 5.5 ns and 0.150 ns with the gates held (run a16).
foreach inst [[block] getInsts] {
    if {[is_clock_gate $inst]} {
        set_dont_touch [$inst getName]
    }
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$tool_options

# SMALL LEAVES
# A leaf of a few flops is lightly loaded and sets the early end of the
# spread. Its flops move to the nearest leaf of the same branch, and its
# buffer goes.
set leaves [clock_leaves]
set merged 0
foreach leaf $leaves {
    lassign $leaf net driver spot flops domain
    if {$flops >= $clock_leaf_min_flops} {
        continue
    }
    set best {}
    set best_distance 1e12
    foreach other $leaves {
        lassign $other other_net other_driver other_spot other_flops other_domain
        if {$other_domain ne $domain || $other_flops < $clock_leaf_min_flops} {
            continue
        }
        set distance [expr {abs([lindex $spot 0] - [lindex $other_spot 0]) + abs([lindex $spot 1] - [lindex $other_spot 1])}]
        if {$distance < $best_distance} {
            set best $other_net
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        flow_fail "leaf [$net getName] of $flops flops has no larger leaf in $domain"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $best
        }
    }
    puts [format "CLOCK leaf %s of %d flops into %s, %.1f um away" [$net getName] $flops [$best getName] $best_distance]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr merged
}
record_figure clock_leaves_merged $merged

# SPARE FLOP CLOCKS
# Each spare flop hangs on the nearest leaf that clocks ordinary flops
# straight from clk, with no lane or bank gate above it.
set ungated_leaves {}
foreach leaf [clock_leaves] {
    set domain [lindex $leaf 4]
    set head [[block] findInst $domain]
    if {$head ne "NULL" && [is_clock_gate $head]} {
        continue
    }
    lappend ungated_leaves $leaf
}
set longest_stub 0.0
set hung [dict create]

# Flops whose nearest ungated leaf lies farthest go first, so that a flop in
# a thin part of the tree is not left without room by its neighbours.
set spare_order {}
foreach inst $spare_flops {
    lassign [centre_um $inst] x y
    set nearest 1e12
    foreach leaf $ungated_leaves {
        lassign $leaf net driver spot flops
        if {$flops < $spare_leaf_min_flops} {
            continue
        }
        lassign $spot lx ly
        set nearest [expr {min($nearest, abs($lx - $x) + abs($ly - $y))}]
    }
    lappend spare_order [list $inst $nearest]
}
foreach entry [lsort -real -decreasing -index 1 $spare_order] {
    set inst [lindex $entry 0]
    lassign [centre_um $inst] x y
    set best {}
    set best_distance 1e12
    foreach leaf $ungated_leaves {
        lassign $leaf net driver spot flops
        set key [$net getName]
        if {$flops < $spare_leaf_min_flops || ([dict exists $hung $key] && [dict get $hung $key] >= $spare_flops_per_leaf)} {
            continue
        }
        lassign $spot lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq {} || $best_distance > $spare_clock_stub_um} {
        set near {}
        foreach leaf $ungated_leaves {
            lassign $leaf net driver spot flops
            lassign $spot lx ly
            lappend near [list [$net getName] $flops [format %.1f [expr {abs($lx - $x) + abs($ly - $y)}]]]
        }
        puts "nearest ungated leaves (net, flops, um): [lrange [lsort -real -index 2 $near] 0 5]"
        flow_fail "spare flop [$inst getName] is [format %.1f $best_distance] um from the nearest ungated leaf with room"
    }
    [$inst findITerm CLK] connect $best
    dict incr hung [$best getName]
    set longest_stub [expr {max($longest_stub, $best_distance)}]
}
record_figure spare_clock_stub_um [format %.1f $longest_stub]

# The spare flops' loads and the merged leaves are evened out on the
# estimated wires before the repairs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_tree -max_skew $cts_repair_skew_ns -no_timing
set_propagated_clock [all_clocks]

# Port delays count from the mean arrival at the registers, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
# Setup repair sizes and buffers only and leaves the synthesized logic as it
# is, so that both revisions hold one netlist up to sizing and buffering.
estimate_parasitics -placement
with_test_mode_released repair_design
repair_timing -setup -setup_margin $setup_margin_ns -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose -report_file_name [report_file placement.rpt]

# REPORTS
estimate_parasitics -placement
report_utilization cts
report_slack_summary cts
report_clock_skew > [report_file clock_skew.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > [report_file setup_paths.rpt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [report_file hold_paths.rpt]
save_stage 5_cts
