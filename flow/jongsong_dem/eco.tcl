source [file join [file dirname [info script]] setup.tcl]
open_stage 6_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

save_stage 7_eco
