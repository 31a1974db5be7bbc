proc give_up {message} {
    puts stderr "write_views: $message"
    exit 1
}

# INPUTS
# A session writes either the netlists and the abstract, or, with VIEW_MODE
# set, that mode's constraints.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set needed {LEF_FILES VIEW_DEF VIEW_DIR}
if {$mode ne ""} {
    lappend needed SLOW_LIBS VIEW_SPEF VIEW_SDC
}
if {$mode eq "func"} {
    lappend needed VIEW_MODEL_SDC
}
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set inputs [concat $::env(LEF_FILES) $::env(VIEW_DEF)]
if {$mode ne ""} {
    lappend inputs {*}$::env(SLOW_LIBS) $::env(VIEW_SPEF) $::env(VIEW_SDC)
}
foreach file $inputs {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
if {[info exists ::env(NUM_THREADS)]} {
    set_thread_count $::env(NUM_THREADS)
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

set block [ord::get_db_block]
set design [$block getName]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the constraints
# look up on the routed tree. Written out, they name the reference pin.
if {$mode ne ""} {
    foreach library $::env(SLOW_LIBS) {
        read_liberty $library
    }
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    set sdc_file [file join $view_dir ${design}_$mode.sdc]
    write_sdc -no_timestamp $sdc_file
    puts "write_views: $mode constraints written to $sdc_file"
    if {$mode ne "func"} {
        exit 0
    }

    # The timing views are written from a copy without any driving cell,
    # because the timing model counts a driving cell's delay into every arc.
    set handle [open $sdc_file]
    set kept {}
    set dropped 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr dropped
        } else {
            lappend kept $line
        }
    }
    close $handle
    if {$dropped == 0} {
        give_up "$sdc_file has no set_driving_cell line, so its driving cells cannot be dropped"
    }
    file mkdir [file dirname $::env(VIEW_MODEL_SDC)]
    set handle [open $::env(VIEW_MODEL_SDC) w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    puts "write_views: model constraints without $dropped driving cells"
    exit 0
}

# NETLISTS
write_verilog [file join $view_dir $design.v]
write_verilog -include_pwr_gnd [file join $view_dir ${design}_pg.v]

# ABSTRACT
# met5 holds only the supply straps, which are also the supply pins. Their
# wires and the via4 stacks under them are taken out of this session, so that
# the abstract obstructs met1 to met4 and leaves met5 to the pins.
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] eq "met5"} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
if {$removed == 0} {
    give_up "the layout has no met5 supply wires"
}
write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
puts "write_views: abstract written without $removed met5 supply shapes"
