#!/usr/bin/env tclsh

set cells {
    inv_1 inv_2 buf_1 buf_2 clkbuf_1 nand2_1 nand3_1 nor2_1 nor3_1 and2_1
    or2_1 xor2_1 xnor2_1 a21oi_1 o21ai_0 a22o_1 mux2_1 dfxtp_1
}
set reference tt_025C_1v80
set late_corner ss_100C_1v60
set early_corner ff_n40C_1v95
set ocv 0.05

if {$argc > 0} {
    set pdk_root [lindex $argv 0]
} elseif {[info exists env(PDK_ROOT)]} {
    set pdk_root $env(PDK_ROOT)
} else {
    puts stderr "sram_derate: PDK_ROOT is not set"
    exit 1
}
set lib_dir [file join $pdk_root sky130A libs.ref sky130_fd_sc_hd lib]

proc numbers {text} {
    set found {}
    foreach word [split [string map {\" " " \\ " " , " "} $text]] {
        if {$word eq ""} continue
        if {![string is double -strict $word]} {
            error "not a number: $word"
        }
        lappend found $word
    }
    return $found
}

# First cell_rise table of each wanted cell: {index_1 index_2 values}
proc read_tables {path wanted} {
    set channel [open $path r]
    set tables {}
    set cell ""
    set state idle
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?sky130_fd_sc_hd__(\w+)"?\s*\)} $line -> name]} {
            set cell [expr {$name in $wanted && ![dict exists $tables $name] ? $name : ""}]
            set state idle
            continue
        }
        if {$cell eq ""} continue
        switch $state {
            idle {
                if {[regexp {^\s*cell_rise\s*\(} $line]} {
                    set state table
                    set index_1 {}
                    set index_2 {}
                    set values ""
                }
            }
            table {
                if {[regexp {^\s*index_1\s*\((.*)\)} $line -> text]} {
                    set index_1 [numbers $text]
                } elseif {[regexp {^\s*index_2\s*\((.*)\)} $line -> text]} {
                    set index_2 [numbers $text]
                } elseif {[regexp {^\s*values\s*\((.*)$} $line -> text]} {
                    set values $text
                    set state values
                } elseif {[regexp {^\s*\}} $line]} {
                    error "$path: cell_rise of $cell has no values"
                }
            }
            values {
                append values " " $line
            }
        }
        if {$state eq "values" && [string match "*)*" $values]} {
            set rows [numbers [string range $values 0 [string first ")" $values]-1]]
            set width [llength $index_2]
            if {[llength $index_1] < 2 || $width < 2 || [llength $rows] != [llength $index_1] * $width} {
                error "$path: cell_rise of $cell is not a full table"
            }
            dict set tables $cell [list $index_1 $index_2 $rows]
            set cell ""
            set state idle
        }
    }
    close $channel
    foreach name $wanted {
        if {![dict exists $tables $name]} {
            error "$path: no cell_rise table for sky130_fd_sc_hd__$name"
        }
    }
    return $tables
}

proc bracket {axis x} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$x <= [lindex $axis $i+1]} break
    }
    set low [lindex $axis $i]
    set high [lindex $axis $i+1]
    return [list $i [expr {($x - $low) / ($high - $low)}]]
}

# Bilinear interpolation of a delay table at one slew and load
proc lookup {table slew load} {
    lassign $table index_1 index_2 rows
    set width [llength $index_2]
    lassign [bracket $index_1 $slew] row u
    lassign [bracket $index_2 $load] column v
    set first [expr {$row * $width + $column}]
    set second [expr {$first + $width}]
    set d00 [lindex $rows $first]
    set d01 [lindex $rows $first+1]
    set d10 [lindex $rows $second]
    set d11 [lindex $rows $second+1]
    return [expr {(1 - $u) * ((1 - $v) * $d00 + $v * $d01) + $u * ((1 - $v) * $d10 + $v * $d11)}]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc library {lib_dir corner} {
    return [file join $lib_dir sky130_fd_sc_hd__$corner.lib]
}

if {[catch {
    set typical [read_tables [library $lib_dir $reference] $cells]
    set slow [read_tables [library $lib_dir $late_corner] $cells]
    set fast [read_tables [library $lib_dir $early_corner] $cells]
} message]} {
    puts stderr "sram_derate: $message"
    exit 1
}

# MID TABLE POINT
# The typical table's middle entry, looked up at the same slew and load in
# the other corners, whose axes differ.
set sample [dict get $typical inv_1]
set middle [expr {[llength [lindex $sample 0]] / 2}]
set slew [lindex $sample 0 $middle]
set load [lindex $sample 1 [expr {[llength [lindex $sample 1]] / 2}]]

set late_ratios {}
set early_ratios {}
puts [format "%-10s %9s %9s %9s %7s %7s" cell tt_ns ss_ns ff_ns ss/tt ff/tt]
foreach cell $cells {
    set base [lookup [dict get $typical $cell] $slew $load]
    set late [lookup [dict get $slow $cell] $slew $load]
    set early [lookup [dict get $fast $cell] $slew $load]
    if {$base <= 0} {
        puts stderr "sram_derate: $cell has no positive delay at the sample point"
        exit 1
    }
    lappend late_ratios [expr {$late / $base}]
    lappend early_ratios [expr {$early / $base}]
    puts [format "%-10s %9.4f %9.4f %9.4f %7.3f %7.3f" $cell $base $late $early \
        [expr {$late / $base}] [expr {$early / $base}]]
}

set late_ratio [median $late_ratios]
set early_ratio [median $early_ratios]
puts [format "sample point: input slew %.4f ns, load %.5f pF" $slew $load]
puts [format "median ratio: late %.3f, early %.3f" $late_ratio $early_ratio]
puts [format "derate with %.0f%% OCV: late %.2f, early %.2f" [expr {100 * $ocv}] \
    [expr {ceil(100 * $late_ratio * (1 + $ocv)) / 100}] \
    [expr {floor(100 * $early_ratio * (1 - $ocv)) / 100}]]
