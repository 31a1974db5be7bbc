# PORT SLEWS
# Writes the transition that each input's driving cell gives at its port, so
# that a later session can drop the driving cells and keep their slews.
proc write_input_slews {file} {
    set lines {}
    foreach port [all_inputs] {
        if {[sta::port_direction $port] ne "input"} {
            continue
        }
        set name [get_full_name $port]
        foreach min_max {max min} {
            foreach edge {rise fall} {
                set slew [get_property $port slew_${min_max}_$edge]
                lappend lines [format "set_input_transition -%s -%s %.6f \[get_ports {%s}\]" $edge $min_max $slew $name]
            }
        }
    }
    if {[llength $lines] == 0} {
        error "no input port has a slew"
    }
    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
    return [expr {[llength $lines] / 4}]
}

# PORT TIMING AGAINST THE CLOCK PIN
# Every port delay is replaced by 0 against the clock's edge at its own pin
# and the uncertainty by 0, so that each check gives the port's figure
# directly: setup = data arrival - clock latency + setup time, and so on.
# Derates, loads, case analysis and slews stay as the constraints set them.
proc measure_port_timing {clock_name file} {
    set clock [get_clocks $clock_name]
    set clock_pins {}
    foreach other [all_clocks] {
        foreach source [get_property $other sources] {
            lappend clock_pins [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[sta::port_direction $port] eq "input" && [get_full_name $port] ni $clock_pins} {
            lappend inputs $port
        }
    }
    set outputs [all_outputs]
    unset_input_delay $inputs
    unset_output_delay $outputs
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    set_clock_uncertainty 0 [all_clocks]

    set lines {}
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {side check} {max setup min hold} {
                set worst ""
                set endpoint ""
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                        -group_path_count 20 -endpoint_path_count 1] {
                    if {![$end is_check]} {
                        continue
                    }
                    set arrival [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set margin [$end margin]
                    if {$check eq "setup"} {
                        set figure [expr {($arrival - $latency + $margin) * 1e9}]
                    } else {
                        set figure [expr {($latency + $margin - $arrival) * 1e9}]
                    }
                    if {$worst eq "" || $figure > $worst} {
                        set worst $figure
                        set endpoint [get_full_name [$end pin]]
                    }
                }
                if {$worst ne ""} {
                    lappend lines [join [list $check $name $edge [format %.5f $worst] $endpoint] \t]
                }
            }
        }
    }

    foreach port $outputs {
        set name [get_full_name $port]
        set load [sta::port_ext_pin_cap $port max]
        lappend lines [join [list load $name [format %.6f [expr {$load * 1e12}]]] \t]
        foreach edge {rise fall} {
            foreach {side check} {max output_late min output_early} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends] == 0} {
                    continue
                }
                set end [lindex $ends 0]
                set start [get_full_name [[[$end path] start_path] pin]]
                lappend lines [join [list $check $name $edge [format %.5f [expr {[$end data_arrival_time] * 1e9}]] $start] \t]
            }
        }
    }

    # Clock arrival at every register clock pin of this clock, each edge
    # counted from that edge at the clock pin.
    set edge_time [dict create rise [expr {[$clock time rise] * 1e9}] fall [expr {[$clock time fall] * 1e9}]]
    set sinks 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        incr sinks
        set row [list sink [get_full_name $pin]]
        foreach {side edge} {max rise min rise max fall min fall} {
            set arrival [get_property $pin arrival_${side}_$edge]
            lappend row [format %.5f [expr {$arrival - [dict get $edge_time $edge]}]]
        }
        lappend lines [join $row \t]
    }
    if {$sinks == 0} {
        error "no register is clocked by $clock_name"
    }

    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
    return [llength $lines]
}
