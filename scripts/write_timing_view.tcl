proc give_up {message} {
    puts stderr "write_timing_view: $message"
    exit 1
}

# INPUTS
foreach name {LEF_FILES VIEW_STEP VIEW_DEF VIEW_CORNER VIEW_LIBS VIEW_SPEF VIEW_SLEWS VIEW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set step $::env(VIEW_STEP)
switch $step {
    parasitics {
        set needed {VIEW_RCX_RULES VIEW_CUT_LEF VIEW_PORT_SDC}
    }
    model {
        set needed {VIEW_MODEL_SDC VIEW_PORTS}
    }
    default {
        give_up "VIEW_STEP is $step, not parasitics or model"
    }
}
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set inputs [concat $::env(LEF_FILES) $::env(VIEW_DEF) $::env(VIEW_LIBS)]
if {$step eq "parasitics"} {
    lappend inputs $::env(VIEW_RCX_RULES) $::env(VIEW_CUT_LEF) $::env(VIEW_PORT_SDC)
} else {
    lappend inputs $::env(VIEW_SPEF) $::env(VIEW_SLEWS) $::env(VIEW_MODEL_SDC)
}
foreach file $inputs {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
if {[info exists ::env(NUM_THREADS)]} {
    set_thread_count $::env(NUM_THREADS)
}

# Only this corner's cell library is loaded. With a second corner in the
# session the model takes the slow clock-to-output at every corner.
set cell_libraries [lsearch -all -inline -glob $::env(VIEW_LIBS) *sky130_fd_sc_hd__*]
if {[llength $cell_libraries] != 1} {
    give_up "VIEW_LIBS holds [llength $cell_libraries] cell libraries, not one: $cell_libraries"
}
set corner $::env(VIEW_CORNER)
if {[string first $corner [lindex $cell_libraries 0]] < 0} {
    give_up "the cell library [lindex $cell_libraries 0] is not of corner $corner"
}
source [file join [file dirname [info script]] port_timing.tcl]

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)
set design [[ord::get_db_block] getName]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# PARASITICS
# The platform's technology LEF gives the cuts no resistance. They get the
# kit's, as in sign-off's extraction, or every via would count as a short.
if {$step eq "parasitics"} {
    set handle [open $::env(VIEW_CUT_LEF)]
    set layer ""
    set is_cut 0
    set cuts 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^LAYER (\S+)} $line -> layer]} {
            set is_cut 0
        } elseif {[regexp {^\s*TYPE CUT ;} $line]} {
            set is_cut 1
        } elseif {$is_cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer eq "NULL"} {
                give_up "the kit's cut layer $layer is not in the technology"
            }
            $tech_layer setResistance $ohms
            puts "write_timing_view: $layer $ohms ohm per cut"
            incr cuts
        }
    }
    close $handle
    if {$cuts != 5} {
        give_up "$::env(VIEW_CUT_LEF) gives $cuts cut resistances, not 5"
    }
    extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
    write_spef $::env(VIEW_SPEF)
}

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_spef $::env(VIEW_SPEF)

# PORT SLEWS
# The model is written without driving cells, which it would count into every
# arc. Their slews are kept: the sign-off constraints are read here with the
# driving cells, and the slew at each input is written for the model session.
if {$step eq "parasitics"} {
    set ::clock_tree_built 1
    source $::env(VIEW_PORT_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
    set count [write_input_slews $::env(VIEW_SLEWS)]
    puts "write_timing_view: $corner slews of $count inputs written"
    exit 0
}

# TIMING MODEL
set handle [open $::env(VIEW_MODEL_SDC)]
set model_sdc [read $handle]
close $handle
if {[regexp -line {^\s*set_driving_cell.*$} $model_sdc line]} {
    give_up "the model constraints set a driving cell: $line"
}
read_sdc $::env(VIEW_MODEL_SDC)
read_sdc $::env(VIEW_SLEWS)
set_operating_conditions -analysis_type on_chip_variation
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "write_timing_view: %s worst setup slack %.3f ns, hold %.3f ns" $corner $setup $hold]
set nominal_file [file join [file dirname $::env(VIEW_PORTS)] ${design}_${corner}_nominal.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $nominal_file

# DERATED FIGURES
# write_timing_model leaves out set_timing_derate, so its figures are those
# of a block without on-chip variation. The same session measures each port
# with the derates, and those figures replace the model's: setup and hold
# requirements as measured, clock-to-output tables scaled to the late figure
# at the constrained load, and the clock tree's latest and earliest arrival.
measure_port_timing clk $::env(VIEW_PORTS)
set measured [dict create]
set clock_tree [dict create max_rise {} min_rise {} max_fall {} min_fall {}]
set handle [open $::env(VIEW_PORTS)]
foreach row [split [string trim [read $handle]] \n] {
    set fields [split $row \t]
    switch [lindex $fields 0] {
        setup - hold - output_late - output_early {
            lassign $fields kind port edge value
            dict set measured $port $kind $edge $value
        }
        load {
            lassign $fields kind port value
            dict set measured $port load $value
        }
        sink {
            lassign $fields kind pin max_rise min_rise max_fall min_fall
            foreach key {max_rise min_rise max_fall min_fall} {
                dict lappend clock_tree $key [set $key]
            }
        }
    }
}
close $handle
set tree_figures [dict create \
    max_clock_tree_path [list rise [tcl::mathfunc::max {*}[dict get $clock_tree max_rise]] \
                              fall [tcl::mathfunc::max {*}[dict get $clock_tree max_fall]]] \
    min_clock_tree_path [list rise [tcl::mathfunc::min {*}[dict get $clock_tree min_rise]] \
                              fall [tcl::mathfunc::min {*}[dict get $clock_tree min_fall]]]]

proc table_at {indices values load} {
    set indices [split [string map {" " ""} $indices] ,]
    set values [split [string map {" " ""} $values] ,]
    set last [expr {[llength $indices] - 1}]
    set at 0
    while {$at < $last - 1 && $load > [lindex $indices $at+1]} {
        incr at
    }
    set x0 [lindex $indices $at]
    set x1 [lindex $indices $at+1]
    set y0 [lindex $values $at]
    set y1 [lindex $values $at+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# PATCH
# Two views are written for each corner. The main view carries the late
# clock-to-output, for setup at the top. A Liberty arc holds one figure, so
# the early view carries the early clock-to-output, for hold at the top.
# Both share the setup and hold requirements and the clock tree.
set handle [open $nominal_file]
set nominal_lines [split [read $handle] \n]
close $handle

proc patch_model {nominal_lines output_kind comment} {
    global measured tree_figures
    set out {}
    set pin ""
    set type ""
    set edge ""
    set index ""
    set replaced [dict create]
    foreach line $nominal_lines {
        if {[regexp {^\s*comment\s*:} $line]} {
            set line "  comment : \"$comment\";"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set edge ""
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
        } elseif {[regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent values rest] && $edge ne ""} {
            set key "$pin $type $edge"
            switch $type {
                setup_rising - hold_rising {
                    set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
                    if {![dict exists $measured $pin $check $edge]} {
                        give_up "the model has a $check arc on $pin, which the session did not time"
                    }
                    set line [format {%svalues("%.5f")%s} $indent [dict get $measured $pin $check $edge] $rest]
                    dict set replaced $key 1
                }
                rising_edge {
                    if {![dict exists $measured $pin $output_kind $edge] || ![dict exists $measured $pin load]} {
                        give_up "the model has a clock-to-output arc on $pin, which the session did not time"
                    }
                    set nominal [table_at $index $values [dict get $measured $pin load]]
                    set scale [expr {[dict get $measured $pin $output_kind $edge] / $nominal}]
                    set scaled [lmap value [split [string map {" " ""} $values] ,] {format %.5f [expr {$value * $scale}]}]
                    set line [format {%svalues("%s")%s} $indent [join $scaled ,] $rest]
                    dict set replaced $key 1
                }
                min_clock_tree_path - max_clock_tree_path {
                    set line [format {%svalues("%.5f")%s} $indent [dict get $tree_figures $type $edge] $rest]
                    dict set replaced $key 1
                }
            }
        }
        lappend out $line
    }

    # Every timed figure must have found its arc.
    dict for {port kinds} $measured {
        dict for {kind edges} $kinds {
            if {$kind ni [list setup hold $output_kind]} {
                continue
            }
            set type [dict get [list setup setup_rising hold hold_rising $output_kind rising_edge] $kind]
            dict for {edge value} $edges {
                if {![dict exists $replaced "$port $type $edge"]} {
                    give_up "$port has a measured $kind ($edge) but no such arc in the model"
                }
            }
        }
    }
    foreach type {min_clock_tree_path max_clock_tree_path} {
        foreach edge {rise fall} {
            if {![dict exists $replaced "clk $type $edge"]} {
                give_up "the model has no $type ($edge) on clk"
            }
        }
    }
    return [list [join $out \n] [dict size $replaced]]
}

foreach {output_kind suffix comment} {
    output_late "" "Written by scripts/write_timing_view.tcl: write_timing_model, with figures that carry the block's on-chip variation derates and the late clock-to-output, for setup"
    output_early _early "Written by scripts/write_timing_view.tcl: write_timing_model, with figures that carry the block's on-chip variation derates and the early clock-to-output, for hold"
} {
    lassign [patch_model $nominal_lines $output_kind $comment] text count
    if {$suffix ne "" && ![regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text "library (\\1$suffix)" text]} {
        give_up "the model names no library"
    }
    set lib_file [file join $view_dir ${design}_$corner$suffix.lib]
    set handle [open $lib_file w]
    puts -nonewline $handle $text
    close $handle
    puts "write_timing_view: $corner model$suffix written with $count derated figures"
}
