source [file join [file dirname [info script]] setup.tcl]

# NETLIST
foreach lef [env_value LEF_FILES] {
    read_lef $lef
}
read_verilog [env_value NETLIST]
link_design jongsong_dem

set db [ord::get_db]
set site [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set sram [$db findMaster $sram_master]
if {$sram eq "NULL"} {
    flow_fail "macro $sram_master is not in the LEF"
}
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]

# REVISION A'S OUTLINE AND PINS
# The committed pin file of revision A gives the die and every pin centre.
set pin_file [file join $flow_dir .. views jongsong_dem_a.pins]
set handle [open $pin_file]
set pin_rows {}
set die_x1 ""
while {[gets $handle line] >= 0} {
    if {[regexp {^# die ([0-9.]+) x ([0-9.]+) um} $line -> die_x1 die_y1]} {
        continue
    }
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 5} {
        flow_fail "unreadable line in $pin_file: $line"
    }
    lappend pin_rows $line
}
close $handle
if {$die_x1 eq "" || [llength $pin_rows] == 0} {
    flow_fail "$pin_file gives no die or no pins"
}

set core_x0 $core_margin_um
set core_y0 [expr {$core_margin_rows * $row_height}]
set core_x1 [expr {$die_x1 - $core_margin_um}]
set core_y1 [expr {$die_y1 - $core_y0}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# MACROS BY BANK AND HALF
set banks [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {u_bank_([01])_([0-3])[./]u_sram_(lo|hi)$} [$inst getName] -> buffer bank half]} {
        flow_fail "macro [$inst getName] is not u_bank_<buffer>_<bank>.u_sram_<half>"
    }
    dict set banks $buffer,$bank,$half $inst
}
if {[dict size $banks] != 16} {
    flow_fail "found [dict size $banks] SRAM macros, expected 16"
}

# MACRO ORIENTATION
# Turned a quarter, the macro is macro_height wide and macro_width high. Of
# the eight orientations, each macro takes the turned one that puts its pair
# pins (pair_faces) on the side facing its partner, and central_faces on
# the side facing the central channel.
set turned_width $macro_height
set turned_height $macro_width

proc pin_centre {inst pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set y [expr {$y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr count
    }
    if {$count == 0} {
        flow_fail "no pin $pattern on [$inst getName]"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc side_of {inst pattern} {
    set box [$inst getBBox]
    lassign [pin_centre $inst $pattern] x y
    set distances [list \
        west [expr {$x - [microns [$box xMin]]}] east [expr {[microns [$box xMax]] - $x}] \
        south [expr {$y - [microns [$box yMin]]}] north [expr {[microns [$box yMax]] - $y}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $best_distance} {
            set best $side
            set best_distance $distance
        }
    }
    return $best
}

proc orient_macro {inst pair_side central_side} {
    global pair_faces central_faces
    foreach orient {R90 R270 MXR90 MYR90} {
        $inst setOrient $orient
        $inst setLocation 0 0
        if {[side_of $inst "${pair_faces}*"] eq $pair_side && [side_of $inst "${central_faces}*"] eq $central_side} {
            return $orient
        }
    }
    flow_fail "no turned orientation of [$inst getName] puts $pair_faces $pair_side and $central_faces $central_side"
}

# MACRO ROWS
# Turned, the vccd1 met4 ring sides run east-west, parallel to the met5
# straps. Each row sits where a VPWR strap covers one of them, and among
# those places, within the window around its nominal place, where its top
# edge comes nearest macro_top_over_gcell_um above the gcell grid.
set vccd1_offsets {}
foreach mterm [$sram getMTerms] {
    if {[$mterm getName] ne "vccd1"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "met4" && [$box getDX] < [$box getDY]} {
                lappend vccd1_offsets [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
            }
        }
    }
}
if {[llength $vccd1_offsets] != 2} {
    flow_fail "expected two vccd1 met4 sides on $sram_master, found [llength $vccd1_offsets]"
}
set vpwr_strap_y0 [expr {$core_y0 + $met5_strap_offset_um + $met5_strap_pitch_um / 2.0}]

proc row_candidates {nominal} {
    global vccd1_offsets vpwr_strap_y0 met5_strap_pitch_um row_snap_window_um
    set candidates {}
    foreach offset $vccd1_offsets {
        set base [expr {$vpwr_strap_y0 - $offset}]
        set first [expr {int(ceil(($nominal - $row_snap_window_um - $base) / $met5_strap_pitch_um))}]
        set last [expr {int(floor(($nominal + $row_snap_window_um - $base) / $met5_strap_pitch_um))}]
        for {set k $first} {$k <= $last} {incr k} {
            lappend candidates [expr {round(($base + $k * $met5_strap_pitch_um) * 1000) / 1000.0}]
        }
    }
    return $candidates
}

proc gcell_error {top} {
    global gcell_um macro_top_over_gcell_um
    set offset [expr {fmod($top - $macro_top_over_gcell_um, $gcell_um)}]
    if {$offset < 0} {
        set offset [expr {$offset + $gcell_um}]
    }
    return [expr {min($offset, $gcell_um - $offset)}]
}

proc pick_row {nominal} {
    global turned_height
    set best ""
    foreach y [row_candidates $nominal] {
        set error [gcell_error [expr {$y + $turned_height}]]
        if {$best eq "" || $error < $best_error - 1e-6} {
            set best $y
            set best_error $error
        }
    }
    if {$best eq ""} {
        flow_fail "no row position under a VPWR strap within the window around $nominal"
    }
    return $best
}

set south_y [pick_row [expr {$core_y0 + $outer_channel_um}]]
set north_y [pick_row [expr {$core_y1 - $outer_channel_um - $turned_height}]]
set south_top [expr {$south_y + $turned_height}]
set north_top [expr {$north_y + $turned_height}]
if {$south_y < $core_y0 + $macro_halo_um || $north_top > $core_y1 - $macro_halo_um} {
    flow_fail "a macro row leaves the core"
}

# MACRO COLUMNS
# Eight pairs and the channels between them take the core width, and both
# ends share what is left.
set rows_width [expr {8 * $turned_width + 4 * $pair_channel_um + 3 * $bank_channel_um}]
set end_width [expr {($core_x1 - $core_x0 - $rows_width) / 2.0}]
if {$end_width < $macro_halo_um} {
    flow_fail "the macro rows need $rows_width um of the [expr {$core_x1 - $core_x0}] um core width"
}
set column_x {}
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$core_x0 + $end_width + $bank * (2 * $turned_width + $pair_channel_um + $bank_channel_um)}]
    lappend column_x [snap_nearest $x $core_x0 $site_width]
    lappend column_x [snap_nearest [expr {$x + $turned_width + $pair_channel_um}] $core_x0 $site_width]
}

dict for {key inst} $banks {
    lassign [split $key ,] buffer bank half
    set column [expr {2 * $bank + ($half eq "hi" ? 1 : 0)}]
    set pair_side [expr {$half eq "lo" ? "east" : "west"}]
    set central_side [expr {$buffer == 0 ? "north" : "south"}]
    set orient [orient_macro $inst $pair_side $central_side]
    $inst setLocation [dbu [lindex $column_x $column]] [dbu [expr {$buffer == 0 ? $south_y : $north_y}]]
    $inst setPlacementStatus FIRM
    puts [format "MACRO %-24s %-6s at %8.2f %8.2f" [$inst getName] $orient \
        [lindex $column_x $column] [expr {$buffer == 0 ? $south_y : $north_y}]]
}

# KEEP-OUTS
dict for {key inst} $banks {
    set box [$inst getBBox]
    set halo [dbu $macro_halo_um]
    odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# REGIONS
# The projection fills the west end of the central channel beside the west
# pins. Lane k fills the central channel under bank k's pair. Each bank's
# capture registers, read select and macro gates sit in the central channel
# at the mouth of its pair channel, where the read data pins' wires come
# out. There they also give the lanes' spare clusters the ungated clock
# leaves that a place deep in the pair channel, 150 to 330 um off, did not.
proc is_register {inst} {
    return [expr {[scan_twin_name [[$inst getMaster] getName]] ne ""}]
}

proc unit_of_register {inst prefixes} {
    foreach prefix $prefixes {
        if {[string first "$prefix." [$inst getName]] == 0} {
            return 1
        }
    }
    return 0
}

proc fanin_cells {registers} {
    set seen [dict create]
    set pending {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]] || [is_register $inst] \
            || [[$inst getMaster] getType] ne "CORE" || [$net isSpecial]} {
            continue
        }
        dict set seen [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return $seen
}

set channel_y0 [expr {$south_top + $macro_halo_um}]
set channel_y1 [expr {$north_y - $macro_halo_um}]
set projection_x1 [expr {$core_x0 + $projection_width_um}]
set guides [list projection [list $core_x0 $channel_y0 $projection_x1 $channel_y1] $west_band_units]
for {set bank 0} {$bank < 4} {incr bank} {
    set left_x [lindex $column_x [expr {2 * $bank}]]
    set right_x [lindex $column_x [expr {2 * $bank + 1}]]
    if {$pair_faces eq "dout1"} {
        set pair_x0 [expr {$left_x + $turned_width}]
        set pair_x1 $right_x
        lappend guides bank_0_$bank [list [expr {$pair_x0 - $capture_band_um}] $channel_y0 \
            [expr {$pair_x1 + $capture_band_um}] [expr {$channel_y0 + $capture_band_um}]] [list u_bank_0_$bank]
        lappend guides bank_1_$bank [list [expr {$pair_x0 - $capture_band_um}] [expr {$channel_y1 - $capture_band_um}] \
            [expr {$pair_x1 + $capture_band_um}] $channel_y1] [list u_bank_1_$bank]
    }
    set lane_x0 [expr {max($left_x, $projection_x1)}]
    set lane_x1 [expr {$right_x + $turned_width}]
    lappend guides lane_$bank [list $lane_x0 [expr {$channel_y0 + $capture_band_um}] \
        $lane_x1 [expr {$channel_y1 - $capture_band_um}]] [list u_lane_$bank u_lane_gate_$bank]
}
set owners [dict create]
set members [dict create]
foreach {name box prefixes} $guides {
    set registers {}
    set gates {}
    foreach inst [[block] getInsts] {
        if {![unit_of_register $inst $prefixes]} {
            continue
        }
        if {[is_register $inst]} {
            lappend registers $inst
        } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $registers] == 0} {
        flow_fail "region $name holds no register of $prefixes"
    }
    dict set members $name [concat $registers $gates]
    dict for {cell inst} [fanin_cells $registers] {
        dict lappend owners $cell $name
    }
}
dict for {cell names} $owners {
    if {[llength [lsort -unique $names]] == 1} {
        dict lappend members [lindex $names 0] [[block] findInst $cell]
    }
}
foreach {name box prefixes} $guides {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    foreach inst [dict get $members $name] {
        $region addInst $inst
    }
    record_figure region_${name}_cells [llength [dict get $members $name]]
}

record_figure die_um [format "%.2f x %.2f" $die_x1 $die_y1]
record_figure core_um [format "%.2f x %.2f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
record_figure south_row_y_um [format %.3f $south_y]
record_figure north_row_y_um [format %.3f $north_y]
record_figure south_row_gcell_error_um [format %.2f [gcell_error $south_top]]
record_figure north_row_gcell_error_um [format %.2f [gcell_error $north_top]]
record_figure column_x_um [join [lmap x $column_x {format %.2f $x}] " "]
record_figure end_channel_um [format %.2f $end_width]
record_figure outer_channel_south_um [format %.2f [expr {$south_y - $core_y0}]]
record_figure central_channel_um [format %.2f [expr {$north_y - $south_top}]]
record_figure outer_channel_north_um [format %.2f [expr {$core_y1 - $north_top}]]

# TAPS
tapcell -tapcell_master $tap_master -distance $tap_distance_um \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# PINS
foreach row $pin_rows {
    lassign $row edge name layer x y
    if {[[block] findBTerm $name] eq "NULL"} {
        flow_fail "pin $name of revision A is not a port here"
    }
    if {$edge eq "west" || $edge eq "east"} {
        set size [list [lindex $pin_size_um 1] [lindex $pin_size_um 0]]
    } else {
        set size $pin_size_um
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        flow_fail "port [$bterm getName] has no pin position"
    }
}

report_utilization floorplan
save_stage 1_floorplan
