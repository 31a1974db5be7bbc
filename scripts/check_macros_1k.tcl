# MACROS OF THE 1 KB DERIVATIVE
set banks [dict create]
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getName] ne $sram_master} {
        lappend problems "unexpected macro [$inst getName]"
        continue
    }
    if {![regexp {u_bank_([01])_([0-3])[./]u_sram_(lo|hi)$} [$inst getName] -> buffer bank half]} {
        lappend problems "macro [$inst getName] is not a bank half"
        continue
    }
    dict set banks $buffer,$bank,$half $inst
}
result macro_count [expr {[dict size $banks] == 16 && [llength $problems] == 0}] \
    "[dict size $banks] bank halves [join $problems {, }]"
if {[dict size $banks] != 16} {
    puts "check_floorplan: $passed passed, $failed failed"
    exit 1
}
set south_box [[dict get $banks 0,0,lo] getBBox]
set north_box [[dict get $banks 1,0,lo] getBBox]

proc pin_centre_um {inst pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            incr count
        }
    }
    return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

proc facing {inst pattern} {
    set box [$inst getBBox]
    lassign [pin_centre_um $inst $pattern] x y
    set best ""
    foreach {side distance} [list west [expr {$x - [um [$box xMin]]}] east [expr {[um [$box xMax]] - $x}] \
            south [expr {$y - [um [$box yMin]]}] north [expr {[um [$box yMax]] - $y}]] {
        if {$best eq "" || $distance < $best_distance} {
            set best $side
            set best_distance $distance
        }
    }
    return $best
}

# ORIENTATION
# Every macro is turned a quarter, with its pair pins facing its partner
# and the central_faces pins facing the central channel.
set orient_faults {}
set status_faults {}
set grid_faults {}
dict for {key inst} $banks {
    lassign [split $key ,] buffer bank half
    set pair_side [expr {$half eq "lo" ? "east" : "west"}]
    set central_side [expr {$buffer == 0 ? "north" : "south"}]
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}
        || [facing $inst "${pair_faces}*"] ne $pair_side || [facing $inst "${central_faces}*"] ne $central_side} {
        lappend orient_faults "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend status_faults "[$inst getName] [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    set offset [expr {fmod([um [$box xMin]] - $core_x0, 0.46)}]
    if {min($offset, 0.46 - $offset) > 1e-6} {
        lappend grid_faults [$inst getName]
    }
}
result macro_orientation [expr {[llength $orient_faults] == 0}] \
    "turned, $pair_faces toward the pair, $central_faces toward the central channel [join [lrange $orient_faults 0 4] {, }]"
result macro_fixed [expr {[llength $status_faults] == 0}] [join $status_faults {, }]
result macro_grid [expr {[llength $grid_faults] == 0}] "site grid [join $grid_faults {, }]"

# FIELD
# Buffer 0 is the south row and buffer 1 the north row, bank k in columns 2k
# (low half) and 2k + 1 (high half).
set layout_faults {}
set columns {}
for {set bank 0} {$bank < 4} {incr bank} {
    foreach half {lo hi} {
        set south [[dict get $banks 0,$bank,$half] getBBox]
        set north [[dict get $banks 1,$bank,$half] getBBox]
        if {[$south xMin] != [$north xMin]} {
            lappend layout_faults "bank $bank $half is not one column"
        }
        if {[$south yMin] != [$south_box yMin] || [$north yMin] != [$north_box yMin]} {
            lappend layout_faults "bank $bank $half is off its row"
        }
        lappend columns [list [um [$south xMin]] [um [$south xMax]]]
    }
}
for {set column 1} {$column < 8} {incr column} {
    set gap [expr {[lindex $columns $column 0] - [lindex $columns [expr {$column - 1}] 1]}]
    set expected [expr {$column % 2 ? $pair_channel_um : $bank_channel_um}]
    if {$gap < 2 * $macro_halo_um || abs($gap - $expected) > 0.5} {
        lappend layout_faults [format "channel west of column %d is %.2f um" $column $gap]
    }
}
set central [um [expr {[$north_box yMin] - [$south_box yMax]}]]
result macro_field [expr {[llength $layout_faults] == 0}] \
    [format "central channel %.2f um, pair %.1f, bank %.1f um %s" $central $pair_channel_um $bank_channel_um \
        [join [lrange $layout_faults 0 4] {, }]]

# SUPPLY TIES
# A VPWR via must land on a vccd1 met4 side of every macro, and a VGND via
# on a vssd1 met4 side.
proc supply_shapes {net_name} {
    global block
    set shapes {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        return {}
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "met4"} {
                    lappend shapes [list via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            } elseif {[[$shape getTechLayer] getName] eq "met4"} {
                lappend shapes [list met4 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

proc ring_sides {inst pin} {
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne $pin} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "met4"} {
                lappend sides [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $sides
}

proc overlaps {shape side kind} {
    lassign $shape type x0 y0 x1 y1
    lassign $side sx0 sy0 sx1 sy1
    if {$type ne $kind} {
        return 0
    }
    if {$kind eq "via"} {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        return [expr {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1}]
    }
    return [expr {$x1 > $sx0 && $x0 < $sx1 && $y1 > $sy0 && $y0 < $sy1}]
}

set vpwr_shapes [supply_shapes VPWR]
set vgnd_shapes [supply_shapes VGND]
set tie_faults {}
set vias 0
set stubs 0
dict for {key inst} $banks {
    set vpwr_tied 0
    foreach side [ring_sides $inst vccd1] {
        foreach shape $vpwr_shapes {
            if {[overlaps $shape $side via]} {
                incr vpwr_tied
            }
        }
    }
    set vgnd_tied 0
    foreach side [ring_sides $inst vssd1] {
        foreach shape $vgnd_shapes {
            if {[overlaps $shape $side via]} {
                incr vgnd_tied
            }
        }
    }
    if {$vpwr_tied == 0} {
        lappend tie_faults "[$inst getName] has no VPWR via on vccd1"
    }
    if {$vgnd_tied == 0} {
        lappend tie_faults "[$inst getName] has no VGND via on vssd1"
    }
    incr vias $vpwr_tied
    incr stubs $vgnd_tied
}
result macro_supply_ties [expr {[llength $tie_faults] == 0}] \
    "$vias VPWR vias on vccd1 sides, $stubs VGND vias on vssd1 sides [join [lrange $tie_faults 0 4] {, }]"
