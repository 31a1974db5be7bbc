# Plain flops of the kit are named d*/ed* and their scan twins carry a leading s
# with the same suffix (dfxtp_2 -> sdfxtp_2, edfxtp_1 -> sedfxtp_1).
proc scan_twin_name {master_name} {
    if {[regexp {^(sky130_fd_sc_hd__)((?:d|ed)f[a-z]+_[0-9]+)$} $master_name -> prefix base]} {
        return "${prefix}s$base"
    }
    return ""
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Spare flops are scan flops too, and join the chains once they are placed.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc plain_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[scan_twin_name [[$inst getMaster] getName]] ne ""} {
            lappend flops $inst
        }
    }
    return $flops
}

# Repair may split a net with a buffer or with a pair of inverters.
proc is_repeater {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|dlybuf|inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

# Where the chain goes from a net: the scan flops whose SCD it reaches and the
# ports that it drives, seen through repair and hold buffers.
proc scan_successors {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
                lappend flops $inst
            } elseif {[is_repeater $inst]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend pending [$term getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

# Follow chain i from scan_in[i] to scan_out[i]. Returns the flops in order,
# or a text that starts with FAIL.
proc trace_scan_chain {index} {
    set block [ord::get_db_block]
    set start [$block findBTerm "scan_in\[$index\]"]
    set stop "scan_out\[$index\]"
    if {$start eq "NULL" || [$block findBTerm $stop] eq "NULL"} {
        return "FAIL: scan port $index is missing"
    }
    set net [$start getNet]
    set chain {}
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            return "FAIL: chain $index is open after [llength $chain] flops"
        }
        lassign [scan_successors $net] flops ports
        if {[llength $flops] == 0 && [lsearch -exact $ports $stop] >= 0} {
            return $chain
        }
        if {[llength $flops] != 1} {
            set loads [lmap term [$net getITerms] {
                format %s/%s(%s) [[$term getInst] getName] [[$term getMTerm] getName] [[[$term getInst] getMaster] getName]
            }]
            return "FAIL: chain $index reaches [llength $flops] scan inputs and ports {$ports} after [llength $chain] flops, at net [$net getName] with pins $loads"
        }
        set flop [lindex $flops 0]
        if {[dict exists $seen [$flop getName]]} {
            return "FAIL: chain $index loops at [$flop getName]"
        }
        dict set seen [$flop getName] 1
        lappend chain $flop
        set net [[$flop findITerm Q] getNet]
    }
}
