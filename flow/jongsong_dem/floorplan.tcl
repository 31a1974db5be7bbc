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

# SRAM PIN SIDES
# The rows face each other with their read ports, so the south row is R0 and
# the north row its mirror (MX). That holds only while dout1 leaves the top
# edge of the macro and din0 the bottom edge.
proc pin_extent {master pattern} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x0 [expr {min($x0, [microns [$box xMin]])}]
                set y0 [expr {min($y0, [microns [$box yMin]])}]
                set x1 [expr {max($x1, [microns [$box xMax]])}]
                set y1 [expr {max($y1, [microns [$box yMax]])}]
            }
        }
    }
    if {$x1 < $x0} {
        flow_fail "$pattern matches no pin of [$master getName]"
    }
    return [list $x0 $y0 $x1 $y1]
}

proc pin_side {master pattern} {
    global macro_width macro_height
    lassign [pin_extent $master $pattern] x0 y0 x1 y1
    if {$y1 >= $macro_height - 1.0} { return top }
    if {$y0 <= 1.0} { return bottom }
    if {$x0 <= 1.0} { return left }
    if {$x1 >= $macro_width - 1.0} { return right }
    return inside
}

set expected_sides [list dout1* top din0* bottom {addr0\[[2-8]\]} left csb0 left \
    {addr1\[[2-6]\]} right csb1 right]
foreach {pattern expected} $expected_sides {
    set side [pin_side $sram $pattern]
    if {$side ne $expected} {
        flow_fail "SRAM pins $pattern leave the $side edge, not the $expected edge"
    }
}
lassign [pin_extent $sram dout1*] read_pins_x0 - read_pins_x1 -

# MACROS BY BANK
# Buffer 0 is the south row and buffer 1 the north row; bank k is column k.
set banks [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {u_bank_([01])_([0-3])[./]} [$inst getName] -> buffer bank]} {
        flow_fail "macro [$inst getName] is not inside a u_bank_<buffer>_<bank> wrapper"
    }
    if {[dict exists $banks $buffer,$bank]} {
        flow_fail "two macros for buffer $buffer bank $bank"
    }
    dict set banks $buffer,$bank $inst
}
if {[dict size $banks] != 8} {
    flow_fail "found [dict size $banks] SRAM macros, expected 8"
}

# CORE SIZE
# Flops are counted as their scan twins, since the swap follows the floorplan.
set netlist_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set twin [scan_twin_name [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set netlist_area [expr {$netlist_area + [master_area $master]}]
}
set sizing_area [expr {$cell_area_um2 eq "netlist" ? $netlist_area : $cell_area_um2}]
set macro_area [expr {8 * $macro_width * $macro_height}]

# Taps cover a fixed share of every row that remains after the macros.
set tap [$db findMaster $tap_master]
set tap_share [expr {[master_area $tap] / (2.0 * $tap_distance_um * $row_height)}]
set fill [expr {$utilization_target / 100.0}]
set core_area [expr {($sizing_area + $macro_area * (1.0 - $tap_share)) / ($fill - $tap_share)}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# The north strip is sized so that revision B holds the same cells at its own
# target utilization.
set revision_b_height [expr {($sizing_area + $macro_area * (1.0 - $tap_share)) / ($revision_b_target / 100.0 - $tap_share) / $core_width}]
set strip_for_b [expr {$core_height - $revision_b_height}]
if {$north_strip_um eq "auto"} {
    set north_strip_um [expr {ceil($strip_for_b / $row_height) * $row_height}]
}
record_figure sizing_cell_area_um2 [format %.0f $sizing_area]
record_figure netlist_scan_cell_area_um2 [format %.0f $netlist_area]
record_figure strip_for_revision_b_um [format %.1f $strip_for_b]
record_figure north_strip_um [format %.2f $north_strip_um]

set core_x0 $core_margin_um
set core_y0 [expr {$core_margin_rows * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_um}]
set die_y1 [expr {$core_y1 + $core_y0}]
set strip_bottom [expr {$core_y1 - $north_strip_um}]
if {$revision eq "B"} {
    set core_y1 [expr {$core_y1 - round($north_strip_um / $row_height) * $row_height}]
    set die_y1 [expr {$core_y1 + $core_y0}]
}
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# MACRO ROWS
# The outer channels share what the two rows, the central channel and the
# strip leave of the height. Each row then moves to the nearest position whose
# top edge keeps its offset to the gcell grid.
set outer_channel [expr {($core_height - $north_strip_um - 2 * $macro_height - $central_channel_um) / 2.0}]
proc macro_row_y {nominal_y} {
    global gcell_um macro_top_over_gcell_um macro_height
    set top [expr {$nominal_y + $macro_height - $macro_top_over_gcell_um}]
    set top [expr {round($top / $gcell_um) * $gcell_um + $macro_top_over_gcell_um}]
    return [expr {round(($top - $macro_height) * 1000) / 1000.0}]
}
set south_y [macro_row_y [expr {$core_y0 + $outer_channel}]]
set north_y [macro_row_y [expr {$south_y + $macro_height + $central_channel_um}]]
set field_top [expr {$north_y + $macro_height}]
if {$field_top > $strip_bottom} {
    flow_fail "north macro row reaches the north strip"
}

# MACRO COLUMNS
set column_x {}
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$core_x0 + $west_band_um + $bank * ($macro_width + $column_channel_um)}]
    lappend column_x [snap_nearest $x $core_x0 $site_width]
}
set east_band [expr {$core_x1 - [lindex $column_x 3] - $macro_width}]
if {$east_band < 100.0} {
    flow_fail "east band of $east_band um is too narrow for the egress"
}

foreach key [dict keys $banks] {
    lassign [split $key ,] buffer bank
    set inst [dict get $banks $key]
    set x [lindex $column_x $bank]
    if {$buffer == 0} {
        $inst setOrient R0
        $inst setLocation [dbu $x] [dbu $south_y]
    } else {
        $inst setOrient MX
        $inst setLocation [dbu $x] [dbu $north_y]
    }
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
foreach inst [dict values $banks] {
    set box [$inst getBBox]
    set halo [dbu $macro_halo_um]
    odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# REGIONS
# Each unit's registers, with the logic that only they read from, are held to
# the unit's part of the data flow. The projection fills the west band beside
# the west pins, and lane k sits in the central channel under column k,
# between the two banks that it reads. Logic that feeds several units stays
# free.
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

# Cells in the fan-in of the given registers, back to registers, ports and
# macros.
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

# Each bank's capture registers and clock gate sit in a band in front of its
# read data pins, which face the central channel in both rows. Lane k fills
# the channel between the bands of column k.
set guides [list projection [list $core_x0 $south_y \
    [expr {[lindex $column_x 0] - $macro_halo_um}] $field_top] $west_band_units]
set south_band [expr {$south_y + $macro_height + $macro_halo_um}]
set north_band [expr {$north_y - $macro_halo_um}]
for {set bank 0} {$bank < 4} {incr bank} {
    set x [lindex $column_x $bank]
    set read_x0 [expr {$x + $read_pins_x0 - $capture_band_um}]
    set read_x1 [expr {$x + $read_pins_x1 + $capture_band_um}]
    lappend guides bank_0_$bank [list $read_x0 $south_band $read_x1 [expr {$south_band + $capture_band_um}]] \
        [list u_bank_0_$bank]
    lappend guides bank_1_$bank [list $read_x0 [expr {$north_band - $capture_band_um}] $read_x1 $north_band] \
        [list u_bank_1_$bank]
    lappend guides lane_$bank [list $x [expr {$south_band + $capture_band_um}] \
        [expr {$x + $macro_width}] [expr {$north_band - $capture_band_um}]] \
        [list u_lane_$bank u_lane_gate_$bank]
}
set owners [dict create]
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
record_figure core_um [format "%.2f x %.2f" $core_width [expr {$core_y1 - $core_y0}]]
record_figure south_row_y_um [format %.3f $south_y]
record_figure north_row_y_um [format %.3f $north_y]
record_figure column_x_um [join [lmap x $column_x {format %.2f $x}] " "]
record_figure outer_channel_south_um [format %.2f [expr {$south_y - $core_y0}]]
record_figure central_channel_um [format %.2f [expr {$north_y - $south_y - $macro_height}]]
record_figure outer_channel_north_um [format %.2f [expr {$strip_bottom - $field_top}]]
record_figure east_band_um [format %.2f $east_band]

# TAPS
tapcell -tapcell_master $tap_master -distance $tap_distance_um \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# PINS
# Each port bus is sorted by bit so that buses leave the edge in order.
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -command compare_port_names $names]
}

proc compare_port_names {left right} {
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $left -> left_base left_bit
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $right -> right_base right_bit
    if {$left_base ne $right_base} {
        return [string compare $left_base $right_base]
    }
    return [expr {($left_bit eq "" ? -1 : $left_bit) - ($right_bit eq "" ? -1 : $right_bit)}]
}

proc track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    return [[block] findTrackGrid $layer]
}

# Place a row of pins centred on a point of one edge, on the layer's tracks.
proc place_pin_row {names edge layer centre pitch} {
    global pin_size_um die_x1 die_y1
    set grid [track_grid $layer]
    set count [llength $names]
    set index 0
    foreach name $names {
        set offset [expr {($index - ($count - 1) / 2.0) * $pitch}]
        set position [expr {$centre + $offset}]
        if {$edge eq "west" || $edge eq "east"} {
            lassign [$grid getGridPatternY 0] origin lines step
            set y [snap_nearest $position [microns $origin] [microns $step]]
            set size [list [lindex $pin_size_um 1] [lindex $pin_size_um 0]]
            set inset [expr {[lindex $size 0] / 2.0}]
            set x [expr {$edge eq "west" ? $inset : $die_x1 - $inset}]
        } else {
            lassign [$grid getGridPatternX 0] origin lines step
            set x [snap_nearest $position [microns $origin] [microns $step]]
            set size $pin_size_um
            set inset [expr {[lindex $size 1] / 2.0}]
            set y [expr {$edge eq "south" ? $inset : $die_y1 - $inset}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        incr index
    }
}

set field_centre [expr {($south_y + $field_top) / 2.0}]
set core_centre [expr {($core_x0 + $core_x1) / 2.0}]
place_pin_row [concat pt_valid [ports_matching pt_data*]] west $pin_layer_vertical_edge \
    $field_centre $pin_pitch_west_east_um
place_pin_row [concat map_valid [ports_matching map_data*]] east $pin_layer_vertical_edge \
    $field_centre $pin_pitch_west_east_um
place_pin_row {stat_frame_done stat_overrun stat_cfg_error} north $pin_layer_horizontal_edge \
    $core_centre $pin_pitch_north_um

# Clocks at the centre, then reset and test controls beside them. Each scan
# chain gets its own pair of pins under the slab of flops that it collects.
place_pin_row {scan_en rst_n clk scan_clk test_mode} south $pin_layer_horizontal_edge \
    $core_centre $pin_pitch_south_um
set slab_width [expr {$core_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set centre [expr {$core_x0 + ($chain + 0.5) * $slab_width}]
    place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south \
        $pin_layer_horizontal_edge $centre $pin_pitch_south_um
}

foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        flow_fail "port [$bterm getName] has no pin position"
    }
}

report_utilization floorplan
save_stage 1_floorplan
