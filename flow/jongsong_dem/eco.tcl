source [file join [file dirname [info script]] setup.tcl]
open_stage 6_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# PORT BUFFERS
# Repair may take out the buffer behind an input port and leave the port on
# logic, which the electrical sign-off refuses (pt_data[50] met an and2 in run
# a4). Each such port gets a buffer next to its pin, wired by an incremental
# route. Clock ports feed the root mux cell and stay as they are.
set port_buffer sky130_fd_sc_hd__buf_2
set clock_ports {clk scan_clk}
set changed_nets {}
global_route -start_incremental
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer_$name -net_name port_net_$name
    lappend changed_nets [$net getName]
    puts "ECO port buffer on [$bterm getName]"
}
record_figure eco_port_buffers [llength $changed_nets]

if {[llength $changed_nets] > 0} {
    detailed_placement
    foreach name $changed_nets {
        set net [[block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
if {[llength $changed_nets] > 0} {
    detailed_route -output_drc [report_file eco_drc.rpt]
}
check_unique_names

# REPORTS
extract_parasitics -ext_model_file [env_value RCX_RULES]
write_spef [stage_file 7_eco spef]
read_spef [stage_file 7_eco spef]
report_slack_summary eco
save_stage 7_eco
