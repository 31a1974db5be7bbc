proc flow_fail {message} {
    puts stderr "FLOW ERROR: $message"
    exit 1
}

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flow_fail "environment variable $name is not set"
    }
    return $::env($name)
}

proc stage_file {stage extension} {
    return [file join [env_value RESULTS_DIR] $stage.$extension]
}

proc report_file {name} {
    set folder [env_value REPORTS_DIR]
    file mkdir $folder
    return [file join $folder $name]
}

proc open_stage {stage} {
    set database [stage_file $stage odb]
    if {![file exists $database]} {
        flow_fail "database $database is missing"
    }
    read_db $database
    set_cut_resistances
}

# EXTRACTION
# The kit's resistance per cut, which the platform's technology LEF leaves at
# zero, and the first corner of the rules file, as sign-off's extraction
# takes them. Without either, this extraction read 17% more capacitance and
# no via resistance, and the routed clock repair balanced a tree that
# sign-off read 0.045 ns wider.
proc set_cut_resistances {} {
    foreach {layer ohms} $::cut_resistance_ohm {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
            flow_fail "no cut layer $layer in the technology"
        }
        $tech_layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 max
}

proc save_stage {stage} {
    file mkdir [env_value RESULTS_DIR]
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_verilog [stage_file $stage v]
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDefUnits]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDefUnits])}]
}

proc snap_nearest {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Figures go to the log and to one line each in the stage's metrics file, so
# that the run table can be filled from them.
proc record_figure {name value} {
    puts [format "FIGURE %-28s %s" $name $value]
    set handle [open [report_file metrics.txt] a]
    puts $handle "$name $value"
    close $handle
}

# Instances and nets share one namespace in the SPEF and in a flat netlist.
proc check_unique_names {} {
    set nets [dict create]
    foreach net [[block] getNets] {
        dict set nets [$net getName] 1
    }
    set shared {}
    foreach inst [[block] getInsts] {
        if {[dict exists $nets [$inst getName]]} {
            lappend shared [$inst getName]
        }
    }
    record_figure instances_named_as_nets [llength $shared]
    if {[llength $shared] > 0} {
        flow_fail "[llength $shared] instances share their name with a net: [lrange $shared 0 4]"
    }
}
