set passed 0
set failed 0

proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-26s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-26s %s" $name $detail]
    }
}

proc give_up {message} {
    puts "FAIL  input                      $message"
    puts "check_floorplan: 0 passed, 1 failed"
    exit 1
}

# INPUTS
foreach name {LEF_FILES CHECK_DEF FLOW_DIR RESULTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}

# "sizing" holds the global placement to the target utilization. "layout"
# reads a placed or routed layout, whose repair and clock buffers raise the
# utilization, so there it is shown against the outline and not judged.
set mode sizing
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} {
    set mode $::env(CHECK_MODE)
}
if {$mode ni {sizing layout}} {
    give_up "CHECK_MODE $mode is neither sizing nor layout"
}

set flow_dir $::env(FLOW_DIR)
foreach file [concat $::env(LEF_FILES) $::env(CHECK_DEF) \
    [file join $flow_dir jongsong_dem settings.tcl] [file join $flow_dir lib scan.tcl]] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
if {[catch {
    source [file join $flow_dir jongsong_dem settings.tcl]
    source [file join $flow_dir lib scan.tcl]
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} message]} {
    give_up "reading the inputs: $message"
}
if {[info exists ::env(REVISION)] && $::env(REVISION) ne ""} {
    set revision $::env(REVISION)
}
if {$revision eq "1K"} {
    set settings_1k [file join $flow_dir jongsong_dem settings_1k.tcl]
    if {![file readable $settings_1k]} {
        give_up "$settings_1k is missing"
    }
    source $settings_1k
    set cell_area_um2 netlist
}
foreach name {utilization_target utilization_tolerance aspect_ratio north_strip_um cell_area_um2
        revision_b_target column_channel_um central_channel_um west_band_um gcell_um
        macro_top_over_gcell_um macro_halo_um sram_master scan_chain_count
        scan_chain_balance_pct signal_layers clock_layers power_only_layers} {
    if {![info exists $name]} {
        give_up "setting $name is missing"
    }
}

# The floorplan stage records the strip height that it used when the
# settings leave it to the sizing.
if {$north_strip_um eq "auto"} {
    set metrics [file join $::env(RESULTS_DIR) reports 1_floorplan metrics.txt]
    if {![file readable $metrics]} {
        give_up "$metrics is missing"
    }
    set handle [open $metrics]
    set text [read $handle]
    close $handle
    if {![regexp -line {^north_strip_um ([0-9.]+)$} $text -> north_strip_um]} {
        give_up "$metrics has no north_strip_um line"
    }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
proc um {value} {
    return [expr {double($value) / $::units}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] == 0 || [$core dy] == 0} {
    give_up "the DEF has no rows or core area"
}
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# OUTLINE
if {$revision eq "A"} {
    set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
    result outline_aspect [expr {abs($aspect / $aspect_ratio - 1.0) < 0.05}] \
        [format "core %.2f x %.2f um, width over height %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
}

# UTILIZATION
set used 0.0
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match CORE_SPACER* $type] || [string match *decap* [$master getName]]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        incr cell_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set utilization [expr {100.0 * $used / $core_area}]
set target [expr {$revision eq "B" ? $revision_b_target : $utilization_target}]
set areas [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
    $cell_area $tap_area $macro_area $core_area]
if {$mode eq "sizing" && [string is double -strict $cell_area_um2]} {
    # A frozen outline is judged with the frozen cell area, which is that of
    # the placed layout. Global placement comes before repair, so its own
    # figure lies below the target and is only shown.
    set frozen [expr {100.0 * ($cell_area_um2 + $tap_area + $macro_area) / $core_area}]
    result utilization [expr {abs($frozen - $target) <= $utilization_tolerance}] \
        [format "%.2f%% of the core with the frozen cell area %.0f um2 (target %.1f +- %.1f), %s" \
            $frozen $cell_area_um2 $target $utilization_tolerance $areas]
    puts [format "NOTE  %-26s %.2f%% at global placement, before repair" utilization $utilization]
} elseif {$mode eq "sizing"} {
    result utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
        [format "%.2f%% of the core (target %.1f +- %.1f), %d cells and taps, %s" \
            $utilization $target $utilization_tolerance $cell_count $areas]
} else {
    puts [format "NOTE  %-26s %.2f%% of the outline, %+.2f over the sizing target %.1f, %s" \
        utilization $utilization [expr {$utilization - $target}] $target $areas]
}

# MACROS
# Revisions A and B share one macro field, and the derivative on the 1 KB
# SRAM has its own. Each file sets banks, south_box and north_box.
if {$revision eq "1K"} {
    source [file join [file dirname [info script]] check_macros_1k.tcl]
} else {
    source [file join [file dirname [info script]] check_macros_ab.tcl]
}

# A gap between a macro and the core edge is either closed or wide enough for
# tapped rows.
set edge_faults {}
foreach inst [dict values $banks] {
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
            [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap > 0 && [um $gap] < 14.0} {
            lappend edge_faults "[$inst getName] [format %.2f [um $gap]] um"
        }
    }
}
result macro_edge_gaps [expr {[llength $edge_faults] == 0}] [join $edge_faults {, }]

# KEEP-OUTS
set halo [expr {round($macro_halo_um * $units)}]
set keepout_faults {}
foreach inst [dict values $banks] {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo
            && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend keepout_faults "[$inst getName] has no placement blockage over its halo"
    }
}
foreach row [$block getRows] {
    set area [$row getBBox]
    foreach macro [dict values $banks] {
        set box [$macro getBBox]
        if {[$area xMax] > [$box xMin] - $halo && [$area xMin] < [$box xMax] + $halo
            && [$area yMax] > [$box yMin] - $halo && [$area yMin] < [$box yMax] + $halo} {
            lappend keepout_faults "row [$row getName] runs into the halo of [$macro getName]"
        }
    }
}

# Cells are held to the halos once they are legalized. A global placement
# still overlaps its blockages a little, so there the rows and blockages
# above are the keep-outs that count.
set legal 1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
        set legal 0
        break
    }
}
set intruders 0
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro [dict values $banks] {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
            && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                lappend keepout_faults "[$inst getName] inside the halo of [$macro getName]"
            }
        }
    }
}
set judged [expr {$legal ? "$intruders cells inside" : "cells not legalized yet"}]
result macro_keepouts [expr {[llength $keepout_faults] == 0}] \
    "halo $macro_halo_um um, $judged [join $keepout_faults {, }]"

# NORTH STRIP
# Revision A keeps every macro and every west, east and south pin out of the
# strip, so that revision B can take it away without moving them.
set strip_bottom [expr {$core_y1 - $north_strip_um}]
set strip_faults {}
if {$revision eq "A"} {
    foreach inst [dict values $banks] {
        if {[um [[$inst getBBox] yMax]] > $strip_bottom} {
            lappend strip_faults "[$inst getName] reaches into the strip"
        }
    }
}

# PINS
proc pin_box {bterm} {
    set box ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set box $shape
        }
    }
    return $box
}

set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
proc edge_of {box} {
    global die_x0 die_y0 die_x1 die_y1
    if {[$box xMin] == $die_x0} { return west }
    if {[$box xMax] == $die_x1} { return east }
    if {[$box yMin] == $die_y0} { return south }
    if {[$box yMax] == $die_y1} { return north }
    return inside
}

set side_faults {}
set layer_faults {}
set positions [dict create]
set south_ports {clk rst_n test_mode scan_en scan_clk}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend side_faults "$name has no pin"
        continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer ni {met1 met2 met3 met4}} {
        lappend layer_faults "$name on $layer"
    }
    switch -glob -- $name {
        pt_* { set expected west }
        map_* { set expected east }
        stat_* { set expected north }
        default { set expected south }
    }
    set edge [edge_of $box]
    if {$edge ne $expected} {
        lappend side_faults "$name on the $edge edge"
    }
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set positions $name [list $centre_x $centre_y]
    if {$revision eq "A" && $expected ne "north" && $centre_y > $strip_bottom} {
        lappend strip_faults "pin $name lies in the strip"
    }
}
if {$revision eq "A"} {
    result north_strip [expr {[llength $strip_faults] == 0}] \
        [format "%.2f um from y %.2f %s" $north_strip_um $strip_bottom [join $strip_faults {, }]]
}
result pin_sides [expr {[llength $side_faults] == 0}] [join [lrange $side_faults 0 9] {, }]
result pin_layers [expr {[llength $layer_faults] == 0}] "signal pins on met1 to met4 [join [lrange $layer_faults 0 9] {, }]"

set order_faults {}
set previous -1e9
foreach name {stat_frame_done stat_overrun stat_cfg_error} {
    if {![dict exists $positions $name]} {
        lappend order_faults "$name missing"
        continue
    }
    set x [lindex [dict get $positions $name] 0]
    if {$x <= $previous} {
        lappend order_faults "$name out of order"
    }
    set previous $x
}
result north_pin_order [expr {[llength $order_faults] == 0}] "west to east: stat_frame_done stat_overrun stat_cfg_error [join $order_faults {, }]"

# The derivative keeps revision A's pins, which the committed pin file
# lists, and its west and east pins must open into the central channel.
if {$revision eq "1K"} {
    set pin_file [file join $flow_dir .. views jongsong_dem_a.pins]
    if {![file readable $pin_file]} {
        give_up "$pin_file is missing"
    }
    set handle [open $pin_file]
    set pin_faults {}
    set listed 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line edge name layer x y
        incr listed
        set bterm [$block findBTerm $name]
        set box [expr {$bterm eq "NULL" ? "" : [pin_box $bterm]}]
        if {$box eq ""} {
            lappend pin_faults "$name missing"
            continue
        }
        set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {abs($centre_x - $x) > 0.001 || abs($centre_y - $y) > 0.001 || [[$box getTechLayer] getName] ne $layer
            || [edge_of $box] ne $edge} {
            lappend pin_faults [format "%s at %s %.3f %.3f, revision A %s %s %s" $name \
                [[$box getTechLayer] getName] $centre_x $centre_y $layer $x $y]
        }
    }
    close $handle
    result revision_a_pin_file [expr {$listed > 0 && $listed == [dict size $positions] && [llength $pin_faults] == 0}] \
        "$listed pins listed, [dict size $positions] here [join [lrange $pin_faults 0 4] {, }]"
    set channel_faults {}
    dict for {name position} $positions {
        if {([string match pt_* $name] || [string match map_* $name])
            && ([lindex $position 1] < [um [$south_box yMax]] + $macro_halo_um
                || [lindex $position 1] > [um [$north_box yMin]] - $macro_halo_um)} {
            lappend channel_faults "$name at y [format %.2f [lindex $position 1]]"
        }
    }
    result port_channel [expr {[llength $channel_faults] == 0}] \
        [format "west and east pins between %.2f and %.2f um %s" [um [$south_box yMax]] [um [$north_box yMin]] \
            [join [lrange $channel_faults 0 4] {, }]]
} else {
    set field_centre [um [expr {([$south_box yMin] + [$north_box yMax]) / 2}]]
    set centre_faults {}
    foreach {pattern label} {pt_* west map_* east} {
        set ys {}
        dict for {name position} $positions {
            if {[string match $pattern $name]} {
                lappend ys [lindex $position 1]
            }
        }
        if {[llength $ys] == 0} {
            lappend centre_faults "no $label pins"
            continue
        }
        set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        if {abs($middle - $field_centre) > 5.0} {
            lappend centre_faults [format "%s pins centred at %.2f" $label $middle]
        }
    }
    result port_centring [expr {[llength $centre_faults] == 0}] \
        [format "macro field centre %.2f um %s" $field_centre [join $centre_faults {, }]]
}

set clock_faults {}
set core_centre [expr {($core_x0 + $core_x1) / 2.0}]
foreach name {clk scan_clk} {
    if {![dict exists $positions $name] || abs([lindex [dict get $positions $name] 0] - $core_centre) > 20.0} {
        lappend clock_faults "$name away from the centre"
    }
}
result clock_pins [expr {[llength $clock_faults] == 0}] [join $clock_faults {, }]

# REVISION A
# Revision B keeps the west, east and south pins and every macro where
# revision A has them, and the north pins in their order on its lower north
# edge. Its die is revision A's without the strip.
if {$revision eq "B"} {
    if {![info exists ::env(REVISION_A_DEF)] || $::env(REVISION_A_DEF) eq ""} {
        give_up "REVISION_A_DEF is not set"
    }
    set reference_def $::env(REVISION_A_DEF)
    if {![file readable $reference_def]} {
        give_up "revision A's layout $reference_def is missing"
    }
    if {[catch {
        set reference_db [odb::dbDatabase_create]
        foreach lef $::env(LEF_FILES) {
            odb::read_lef $reference_db $lef
        }
        set reference_chip [odb::read_def [$reference_db getTech] $reference_def]
    } message] || $reference_chip eq "NULL" || $reference_chip eq ""} {
        give_up "reading revision A's layout $reference_def: $message"
    }
    set reference [$reference_chip getBlock]
    set reference_units [$reference getDefUnits]

    proc shape_um {box units} {
        return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.3f [expr {double($value) / $units}]
        }]
    }

    set reference_die [$reference getDieArea]
    set strip [expr {double([$reference_die yMax]) / $reference_units - [um [$die yMax]]}]
    set outline_ok [expr {[$reference_die xMin] * $units == [$die xMin] * $reference_units
        && [$reference_die xMax] * $units == [$die xMax] * $reference_units
        && [$reference_die yMin] * $units == [$die yMin] * $reference_units
        && abs($strip - $north_strip_um) < 0.001}]
    result revision_a_outline $outline_ok \
        [format "die %s, %.2f um lower than revision A's %s" [shape_um $die $units] $strip \
            [shape_um $reference_die $reference_units]]

    set moved {}
    set kept 0
    set north_b {}
    set north_a {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$bterm getName]
        set box [pin_box $bterm]
        set other [$reference findBTerm $name]
        set other_box [expr {$other eq "NULL" ? "" : [pin_box $other]}]
        if {$box eq "" || $other_box eq ""} {
            lappend moved "$name has no pin in one revision"
            continue
        }
        if {[string match stat_* $name]} {
            lappend north_b [list [um [$box xMin]] $name]
            lappend north_a [list [expr {double([$other_box xMin]) / $reference_units}] $name]
            continue
        }
        set here [shape_um $box $units]
        set there [shape_um $other_box $reference_units]
        set layer [[$box getTechLayer] getName]
        set other_layer [[$other_box getTechLayer] getName]
        if {$here ne $there || $layer ne $other_layer} {
            lappend moved "$name at $layer $here, revision A $other_layer $there"
        } else {
            incr kept
        }
    }
    foreach bterm [$reference getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" && [$block findBTerm [$bterm getName]] eq "NULL"} {
            lappend moved "[$bterm getName] is missing"
        }
    }
    result revision_a_pins [expr {[llength $moved] == 0}] \
        "$kept west, east and south pins in place [join [lrange $moved 0 4] {, }]"

    set order_b [lmap item [lsort -real -index 0 $north_b] {lindex $item 1}]
    set order_a [lmap item [lsort -real -index 0 $north_a] {lindex $item 1}]
    result revision_a_north_order [expr {[llength $order_a] > 0 && $order_b eq $order_a}] \
        "west to east: $order_b, revision A: $order_a"

    set macro_faults {}
    set macros_a 0
    foreach other [$reference getInsts] {
        if {![[$other getMaster] isBlock]} {
            continue
        }
        incr macros_a
        set inst [$block findInst [$other getName]]
        if {$inst eq "NULL"} {
            lappend macro_faults "[$other getName] is missing"
            continue
        }
        set here [shape_um [$inst getBBox] $units]
        set there [shape_um [$other getBBox] $reference_units]
        if {$here ne $there || [$inst getOrient] ne [$other getOrient]} {
            lappend macro_faults "[$inst getName] at $here [$inst getOrient], revision A $there [$other getOrient]"
        }
    }
    result revision_a_macros [expr {$macros_a == [dict size $banks] && [llength $macro_faults] == 0}] \
        "$macros_a macros of revision A, [dict size $banks] here [join [lrange $macro_faults 0 4] {, }]"
}

# ROUTING LAYERS
set route_faults {}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    if {$low ni {met1 met2 met3 met4} || $high ni {met1 met2 met3 met4}} {
        lappend route_faults "$name layers $range leave met1 to met4"
    }
}
set met5 [$tech findLayer met5]
if {[lsearch -exact $power_only_layers met5] < 0} {
    lappend route_faults "met5 is not kept for power"
}
set power_on_met5 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
                    incr power_on_met5
                }
            }
        }
    }
}
if {$power_on_met5 == 0} {
    lappend route_faults "no power strap on met5"
}
set handle [open $::env(CHECK_DEF)]
set in_nets 0
set signal_on_met5 0
while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {\mmet5\M} $line]} {
        incr signal_on_met5
    }
}
close $handle
if {$signal_on_met5 > 0} {
    lappend route_faults "$signal_on_met5 signal wire segments on met5"
}
result routing_layers [expr {[llength $route_faults] == 0}] \
    "signals $signal_layers, clocks $clock_layers, $power_on_met5 power shapes on met5 [join $route_faults {, }]"

# SUPPLIES
set supply_faults 0
set example ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr supply_faults
            set example "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {$supply_faults == 0}] "$supply_faults unconnected $example"

# SCAN
set plain [llength [plain_flops]]
result scan_flops [expr {$plain == 0}] "$plain flops without scan"
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set traced [trace_scan_chain $chain]
    if {[string match FAIL* $traced]} {
        lappend chain_faults $traced
        lappend lengths 0
    } else {
        lappend lengths [llength $traced]
    }
}
set total [tcl::mathop::+ {*}$lengths]
set flop_count [llength [scan_flops]]
if {$total != $flop_count} {
    lappend chain_faults "$total flops on chains of $flop_count"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balanced [expr {$shortest > 0 && $longest - $shortest <= $scan_chain_balance_pct / 100.0 * $shortest}]
result scan_chains [expr {$balanced && [llength $chain_faults] == 0}] \
    "lengths $lengths [join $chain_faults {, }]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
