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

# MACRO ARRAY
# Trial F2: a 4 x 4 array of unturned macros at the east of the core, lane
# k's four macros (both buffers of bank k) in row k from the south, with the
# lanes at the east ends of their rows beside the egress and the projection
# and accumulator in the west band. Rows alternate R0 and MX, so that read
# data pins of rows 0 and 1, and of rows 2 and 3, face each other.
set west_band_width_um 1200.0
set array_channel_um 40.0
set row_count 4
set rows_height [expr {$row_count * $macro_height}]
set row_gap [expr {($core_y1 - $core_y0 - $rows_height) / ($row_count + 1)}]
set array_x0 [snap_nearest [expr {$core_x0 + $west_band_width_um}] $core_x0 $site_width]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [snap_nearest [expr {$array_x0 + $column * ($macro_width + $array_channel_um)}] $core_x0 $site_width]
}
set array_x1 [expr {[lindex $column_x end] + $macro_width}]
set row_y {}
for {set row 0} {$row < $row_count} {incr row} {
    set nominal [expr {$core_y0 + $row_gap + $row * ($macro_height + $row_gap)}]
    set top [expr {$nominal + $macro_height - $macro_top_over_gcell_um}]
    set top [expr {round($top / $gcell_um) * $gcell_um + $macro_top_over_gcell_um}]
    lappend row_y [expr {round(($top - $macro_height) * 1000) / 1000.0}]
}
dict for {key inst} $banks {
    lassign [split $key ,] buffer bank half
    set column [expr {2 * $buffer + ($half eq "hi" ? 1 : 0)}]
    $inst setOrient [expr {$bank % 2 ? "MX" : "R0"}]
    $inst setLocation [dbu [lindex $column_x $column]] [dbu [lindex $row_y $bank]]
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
dict for {key inst} $banks {
    set box [$inst getBBox]
    set halo [dbu $macro_halo_um]
    odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# REGIONS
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

set guides [list projection [list $core_x0 $core_y0 [expr {$core_x0 + 0.55 * $west_band_width_um}] $core_y1] \
    $west_band_units]
for {set bank 0} {$bank < 4} {incr bank} {
    set y0 [expr {$bank == 0 ? $core_y0 : [lindex $row_y $bank] - $row_gap / 2.0}]
    set y1 [expr {$bank == 3 ? $core_y1 : [lindex $row_y $bank] + $macro_height + $row_gap / 2.0}]
    lappend guides lane_$bank [list [expr {$array_x1 + $macro_halo_um}] $y0 $core_x1 $y1] \
        [list u_lane_$bank u_lane_gate_$bank]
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
record_figure array_row_y_um [join [lmap y $row_y {format %.2f $y}] " "]
record_figure column_x_um [join [lmap x $column_x {format %.2f $x}] " "]
record_figure lane_band_um [format %.2f [expr {$core_x1 - $array_x1}]]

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
