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
    set columns 3
    set index 0
    foreach inst $placed {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        set px [expr {$x + ($column - 1) * 10.0}]
        set py [expr {$y + ($row - 2) * $row_height}]
        $inst setLocation [dbu $px] [dbu $py]
        $inst setPlacementStatus PLACED
        incr index
    }
    return [expr {[llength $placed] - 1}]
}

proc centre_um {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan flops whose names match any of the patterns, spares left out.
proc name_registers {patterns} {
    set registers {}
    foreach inst [scan_flops] {
        if {[is_spare $inst]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend registers $inst
                break
            }
        }
    }
    return $registers
}

# Bin centres that may take a cluster: under the density limit, clear of the
# keep-outs, and with enough ungated flops within reach for a clock leaf.
proc spare_candidates {reach boxes grid limit ungated flops reach_um} {
    lassign $grid x0 y0 bin_um density
    set core [[ord::get_db_block] getCoreArea]
    set x1 [microns [$core xMax]]
    set y1 [microns [$core yMax]]
    set buckets [dict create]
    foreach point $ungated {
        lassign $point x y
        dict lappend buckets [expr {int($x / $reach_um)}],[expr {int($y / $reach_um)}] $point
    }
    set candidates {}
    set columns [expr {int(($x1 - $x0) / $bin_um)}]
    set rows [expr {int(($y1 - $y0) / $bin_um)}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set bx [expr {$x0 + ($column + 0.5) * $bin_um}]
            set by [expr {$y0 + ($row + 0.5) * $bin_um}]
            if {$bx - $reach < $x0 || $by - $reach < $y0 || $bx + $reach > $x1 || $by + $reach > $y1} {
                continue
            }
            set used [expr {[dict exists $density $column,$row] ? [dict get $density $column,$row] : 0.0}]
            if {$used > $limit || [overlaps_keepout $bx $by $reach $boxes]} {
                continue
            }
            set near 0
            set bucket_x [expr {int($bx / $reach_um)}]
            set bucket_y [expr {int($by / $reach_um)}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key [expr {$bucket_x + $dx}],[expr {$bucket_y + $dy}]
                    if {![dict exists $buckets $key]} {
                        continue
                    }
                    foreach point [dict get $buckets $key] {
                        lassign $point x y
                        if {hypot($x - $bx, $y - $by) <= $reach_um} {
                            incr near
                        }
                    }
                }
            }
            if {$near >= $flops} {
                lappend candidates [list $bx $by]
            }
        }
    }
    return $candidates
}

# A spare flop goes into the hop after position in a chain's order: its scan
# input takes the hop's net, its output drives the next flop's scan input,
# and its scan enable shares the net of the flop before it.
proc insert_spare_flop {order position spare} {
    set before [lindex $order $position]
    set after [lindex $order [expr {$position + 1}]]
    if {$after eq ""} {
        flow_fail "spare flop [$spare getName] would end a chain after [$before getName]"
    }
    set scan_input [$after findITerm SCD]
    set net [$scan_input getNet]
    $scan_input disconnect
    foreach pin {SCD SCE} {
        [$spare findITerm $pin] disconnect
    }
    [$spare findITerm SCD] connect $net
    [$spare findITerm SCE] connect [[$before findITerm SCE] getNet]
    set hop [odb::dbNet_create [ord::get_db_block] scan_hop_[$spare getName]]
    [$spare findITerm Q] connect $hop
    $scan_input connect $hop
    return [linsert $order [expr {$position + 1}] $spare]
}

# Chain and predecessor of each spare flop in a chain list.
proc spare_predecessors {path} {
    if {![file readable $path]} {
        flow_fail "chain list $path is missing"
    }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set predecessors [dict create]
    set previous {}
    foreach line $lines {
        if {![regexp {^([0-9]+) (\S+)$} $line -> chain name]} {
            flow_fail "$path holds a line that is not a chain and a flop: $line"
        }
        if {[string match spare_* $name]} {
            if {[lindex $previous 0] ne $chain} {
                flow_fail "$path starts chain $chain with spare flop $name"
            }
            dict set predecessors $name [list $chain [lindex $previous 1]]
        }
        set previous [list $chain $name]
    }
    return $predecessors
}
