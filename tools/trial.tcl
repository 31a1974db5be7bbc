# ARGUMENTS
set options $argv
foreach key {top out sdc libs lefs files threads} {
    if {![dict exists $options $key]} {
        error "trial.tcl: no $key given"
    }
}
set out [dict get $options out]
file mkdir $out

# LIBRARIES
set_thread_count [dict get $options threads]
foreach lib [dict get $options libs] {
    read_liberty $lib
}
read_lef -tech [lindex [dict get $options lefs] 0]
read_lef {*}[lrange [dict get $options lefs] 1 end]

# CELLS
# As in the block's synthesis script, with its derate below.
set_dont_use {
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrb* sky130_fd_sc_hd__dfrt*
    sky130_fd_sc_hd__dfsb* sky130_fd_sc_hd__dfst* sky130_fd_sc_hd__dfxbp*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ONE UNIT
read_rtl -top [dict get $options top] -ignore_assertions {*}[dict get $options files]
read_sdc [dict get $options sdc]
set_timing_derate -late 1.13
synthesize

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 6 > $out/estimate.txt
report_checks -path_count 60 -format end > $out/endpoints.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/[dict get $options top].v
