proc give_up {message} {
    puts stderr "compare_liberty: $message"
    exit 1
}

# INPUTS
foreach name {COMPARE_STEP COMPARE_DB COMPARE_SPEF COMPARE_LIBS COMPARE_SDC COMPARE_SLEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set step $::env(COMPARE_STEP)
if {$step ni {slews measure}} {
    give_up "COMPARE_STEP is $step, not slews or measure"
}
set inputs [concat $::env(COMPARE_DB) $::env(COMPARE_SPEF) $::env(COMPARE_LIBS) $::env(COMPARE_SDC)]
if {$step eq "measure"} {
    if {![info exists ::env(COMPARE_OUT)] || $::env(COMPARE_OUT) eq ""} {
        give_up "COMPARE_OUT is not set"
    }
    lappend inputs $::env(COMPARE_SLEWS)
}
foreach file $inputs {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
if {[info exists ::env(NUM_THREADS)]} {
    set_thread_count $::env(NUM_THREADS)
}
source [file join [file dirname [info script]] port_timing.tcl]

# SIGN-OFF DATABASE
foreach library $::env(COMPARE_LIBS) {
    read_liberty $library
}
read_db $::env(COMPARE_DB)
read_spef $::env(COMPARE_SPEF)

# CONSTRAINTS
# The functional constraints are read as sign-off reads them. For the
# measurement the driving cells give way to the slews they were seen to give,
# because a driving cell's own delay lands in the block's figures.
if {$step eq "measure"} {
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
source $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(COMPARE_SPEF)

if {$step eq "slews"} {
    set count [write_input_slews $::env(COMPARE_SLEWS)]
    puts "compare_liberty: slews of $count inputs written to $::env(COMPARE_SLEWS)"
    exit 0
}

source $::env(COMPARE_SLEWS)
set count [measure_port_timing clk $::env(COMPARE_OUT)]
puts "compare_liberty: $count lines written to $::env(COMPARE_OUT)"
