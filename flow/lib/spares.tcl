proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc unit_registers {prefixes} {
    set registers {}
    foreach inst [scan_flops] {
        foreach prefix $prefixes {
            if {[string first "$prefix." [$inst getName]] == 0} {
                lappend registers $inst
                break
            }
        }
    }
    return $registers
}

# Boxes in um that no spare cluster may overlap: the mouth of each column
# channel at the four edges of the macro rows, and everything above the north
# strip's lower edge. The macros and their halos are kept out as well.
proc spare_keepouts {mouth_um halo_um strip_bottom_um} {
    set columns {}
    set edges {}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
        lappend columns [list $x0 $x1]
        lappend edges $y0 $y1
        lappend macros [list [expr {$x0 - $halo_um}] [expr {$y0 - $halo_um}] [expr {$x1 + $halo_um}] [expr {$y1 + $halo_um}]]
    }
    set columns [lsort -unique -real -index 0 $columns]
    set boxes $macros
    for {set index 1} {$index < [llength $columns]} {incr index} {
        set gap_x0 [lindex $columns [expr {$index - 1}] 1]
        set gap_x1 [lindex $columns $index 0]
        foreach y [lsort -unique -real $edges] {
            lappend boxes [list [expr {$gap_x0 - $mouth_um}] [expr {$y - $mouth_um}] \
                [expr {$gap_x1 + $mouth_um}] [expr {$y + $mouth_um}]]
        }
    }
    lappend boxes [list -1e6 [expr {$strip_bottom_um - $mouth_um}] 1e6 1e6]
    return $boxes
}

# Centres of count clusters over the given registers: the registers are cut
# into equal runs along the longer side of their spread, and each cluster
# takes the median position of its run.
proc spare_centres {registers count} {
    set points [lmap inst $registers {
        set box [$inst getBBox]
        list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }]
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set centres {}
    for {set cluster 0} {$cluster < $count} {incr cluster} {
        set first [expr {$cluster * [llength $points] / $count}]
        set last [expr {($cluster + 1) * [llength $points] / $count - 1}]
        set run [lrange $points $first $last]
        set run_x [lsort -real [lmap point $run {lindex $point 0}]]
        set run_y [lsort -real [lmap point $run {lindex $point 1}]]
        set middle [expr {[llength $run] / 2}]
        lappend centres [list [lindex $run_x $middle] [lindex $run_y $middle]]
    }
    return $centres
}

proc overlaps_keepout {x y reach boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $reach > $x0 && $x - $reach < $x1 && $y + $reach > $y0 && $y - $reach < $y1} {
            return 1
        }
    }
    return 0
}

# Cell area over each square bin of the core, as a fraction of the bin.
proc cell_density {bin_um} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set density [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} {
            continue
        }
        set box [$inst getBBox]
        set column [expr {int(([microns [$box xMin]] - $x0) / $bin_um)}]
        set row [expr {int(([microns [$box yMin]] - $y0) / $bin_um)}]
        dict incr density $column,$row [expr {round([master_area $master] * 1000)}]
    }
    dict for {key area} $density {
        dict set density $key [expr {$area / 1000.0 / ($bin_um * $bin_um)}]
    }
    return [list $x0 $y0 $bin_um $density]
}

# The nearest bin centre to a point whose cell density is under the limit
# and whose cluster stays clear of the keep-outs, so that a cluster displaces
# little of the logic that it serves. The bin is then taken.
proc sparse_spot {x y reach boxes grid_name limit search_um} {
    upvar $grid_name grid
    lassign $grid x0 y0 bin_um density
    set core [[ord::get_db_block] getCoreArea]
    set x1 [microns [$core xMax]]
    set y1 [microns [$core yMax]]
    set best {}
    set best_distance 1e12
    set span [expr {int(ceil($search_um / $bin_um))}]
    set centre_column [expr {int(($x - $x0) / $bin_um)}]
    set centre_row [expr {int(($y - $y0) / $bin_um)}]
    for {set column [expr {$centre_column - $span}]} {$column <= $centre_column + $span} {incr column} {
        for {set row [expr {$centre_row - $span}]} {$row <= $centre_row + $span} {incr row} {
            set bx [expr {$x0 + ($column + 0.5) * $bin_um}]
            set by [expr {$y0 + ($row + 0.5) * $bin_um}]
            if {$bx - $reach < $x0 || $by - $reach < $y0 || $bx + $reach > $x1 || $by + $reach > $y1} {
                continue
            }
            set used [expr {[dict exists $density $column,$row] ? [dict get $density $column,$row] : 0.0}]
            if {$used > $limit || [overlaps_keepout $bx $by $reach $boxes]} {
                continue
            }
            set distance [expr {hypot($bx - $x, $by - $y)}]
            if {$distance < $best_distance} {
                set best [list $bx $by]
                set best_bin $column,$row
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        flow_fail "no bin under $limit cell density within $search_um um of $x $y"
    }
    dict set density $best_bin 1.0
    lset grid 3 $density
    return $best
}

# One cluster: each kind of the mix, as many times as the mix says, laid out
# in rows of about a cell's width around the centre, with one tie cell that
# holds every input low. Detailed placement legalizes them with the rest.
proc add_spare_cluster {name x y mix tie_master clock_net} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set row_height [microns [[lindex [[lindex [$db getLibs] 0] getSites] 0] getHeight]]
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] tie_$name]
    set tie_net [odb::dbNet_create $block tie_${name}_low]
    [$tie findITerm LO] connect $tie_net
    set placed [list $tie]
    foreach {kind copies} $mix {
        set master [$db findMaster sky130_fd_sc_hd__$kind]
        if {$master eq "NULL"} {
            flow_fail "spare kind $kind is not in the library"
        }
        for {set copy 0} {$copy < $copies} {incr copy} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    [$inst findITerm [$mterm getName]] connect $clock_net
                } else {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            lappend placed $inst
        }
    }
    set columns 4
    set index 0
    foreach inst $placed {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        set px [expr {$x + ($column - $columns / 2) * 10.0}]
        set py [expr {$y + ($row - 1) * $row_height}]
        $inst setLocation [dbu $px] [dbu $py]
        $inst setPlacementStatus PLACED
        incr index
    }
    return [expr {[llength $placed] - 1}]
}
