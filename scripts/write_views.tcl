proc give_up {message} {
    puts stderr "write_views: $message"
    exit 1
}

# INPUTS
foreach name {LEF_FILES SLOW_LIBS VIEW_DEF VIEW_SPEF VIEW_SDC VIEW_DIR VIEW_MODEL_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach file [concat $::env(LEF_FILES) $::env(SLOW_LIBS) $::env(VIEW_DEF) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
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
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

set block [ord::get_db_block]
set design [$block getName]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the constraints
# look up on the routed tree. Written out, they name the reference pin.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set sdc_file [file join $view_dir $design.sdc]
write_sdc -no_timestamp $sdc_file

# The timing views are written from a copy without the clock ports' driving
# cell, because the timing model adds that cell's delay to every arc.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set handle [open $sdc_file]
set lines [split [read $handle] \n]
close $handle
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]
        && [lsearch -exact $clock_ports $port] >= 0} {
        incr dropped
        continue
    }
    lappend kept $line
}
foreach line $kept {
    if {[string match set_driving_cell* $line]} {
        foreach port $clock_ports {
            if {[string first "\{$port\}" $line] >= 0} {
                give_up "a driving cell on $port is left in the model constraints: $line"
            }
        }
    }
}
file mkdir [file dirname $::env(VIEW_MODEL_SDC)]
set handle [open $::env(VIEW_MODEL_SDC) w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "write_views: model constraints without $dropped driving cells on $clock_ports"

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
