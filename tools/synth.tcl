# ARGUMENTS
set options $argv
foreach key {top out sdc libs lefs files threads} {
    if {![dict exists $options $key]} {
        error "synth.tcl: no $key given"
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out/reports $out/reference

# LIBRARIES
# The slow corner first, since the first library sets the units.
set_thread_count [dict get $options threads]
foreach lib [dict get $options libs] {
    read_liberty $lib
}
read_lef -tech [lindex [dict get $options lefs] 0]
read_lef {*}[lrange [dict get $options lefs] 1 end]

# CELLS
# Flops are held to dfxtp, whose scan twin sdfxtp the router swaps in after
# the floorplan. Probe, low-power and latch cells are left out.
set_dont_use {
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrb* sky130_fd_sc_hd__dfrt*
    sky130_fd_sc_hd__dfsb* sky130_fd_sc_hd__dfst* sky130_fd_sc_hd__dfxbp*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the
# register-by-register check against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The design is built flat, since the estimate meets the clock without kept
# modules. No clock gates are inferred beyond those of the RTL.
read_rtl -top $top -ignore_assertions {*}[dict get $options files]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Aim 8% beyond the layout's late derate, to leave room for what placement
# and the clock tree take from the estimate.
set_timing_derate -late 1.13

# The binning unit's CORDIC stages, three dependent iterations each, are the
# longest paths of the block. Met to the picosecond by the estimate, they
# missed by 0.03 ns (A) and 0.14 ns (B) once laid out at 10 ns, so they are
# built with 0.4 ns in hand.
set_path_margin -to [get_cells {u_bin.vector_* u_bin.magnitude_4* u_bin.sector_4*}] 0.4

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 40 -format end > $out/reports/endpoints.txt
report_checks -path_count 10 > $out/reports/paths.txt
report_cell_usage -flat > $out/reports/cells.txt
report_check_types -violators > $out/reports/design_rules.txt
report_self_check > $out/reports/self_check.txt

# NETLIST AND REFERENCE
write_netlist $out/$top.v
write_reference -findings $out/reference/$top.found $out/reference/$top.ref.v
