proc give_up {message} {
    puts stderr "clock_report: $message"
    puts "CLOCK REPORT FAIL"
    exit 1
}

# INPUTS
foreach name {LEF_FILES SLOW_LIBS CLOCK_DEF CLOCK_SPEF CLOCK_SDC CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach file [concat $::env(LEF_FILES) $::env(SLOW_LIBS) $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

set clock_name clk
if {[catch {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    foreach library $::env(SLOW_LIBS) {
        read_liberty $library
    }
    read_def $::env(CLOCK_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(CLOCK_SPEF)
} message]} {
    give_up "reading the inputs: $message"
}
if {[llength [get_clocks -quiet $clock_name]] == 0} {
    give_up "the constraints define no clock $clock_name"
}

# The spread is that of the tree alone, so the on-chip variation derates of
# the constraints are taken off.
unset_timing_derate

set block [ord::get_db_block]

# SINKS
# Register clock pins that the functional clock reaches, flops and SRAM
# clock pins alike, with the arrival of the rising edge. Names are compared
# without the escapes that the DEF keeps and the timer drops.
proc plain {name} {
    return [string map {\\ {}} $name]
}

set arrivals [dict create]
set macro_pins [dict create]
set untimed {}
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[lsearch -exact $clocks $clock_name] < 0} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
        lappend untimed [plain [get_full_name $pin]]
        continue
    }
    set name [plain [get_full_name $pin]]
    dict set arrivals $name $arrival
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        dict set macro_pins $name 1
    }
}
if {[llength $untimed] > 0} {
    give_up "[llength $untimed] sinks have no arrival, such as [lrange $untimed 0 2]"
}
if {[dict size $arrivals] == 0} {
    give_up "$clock_name reaches no register"
}

# TREE
# The tree is walked from the clock port through buffers, inverters, the root
# mux and the clock gates. Each sink belongs to the last gate above it.
proc gate_group {name} {
    if {[regexp {^(u_bank_[01]_[0-3])\.} $name -> bank]} {
        return $bank
    }
    if {[regexp {^u_lane_gate_([0-3])\.} $name -> lane]} {
        return u_lane_$lane
    }
    return $name
}

set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "port $clock_name is missing or open"
}
set pending [list [list [$port getNet] ungated]]
set drivers [list $clock_name]
set groups [dict create]
set gates {}
set strays {}
while {[llength $pending] > 0} {
    lassign [lindex $pending end] net group
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $arrivals $pin]} {
            dict set groups $pin $group
            continue
        }
        if {[string match *__diode_* $master]} {
            continue
        }
        set below $group
        if {[string match *__sdlclkp_* $master]} {
            set below [gate_group [$inst getName]]
            lappend gates $below
        } elseif {![regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|mux2)_[0-9]+$} $master]} {
            lappend strays $pin
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend drivers [plain "[$inst getName]/[[$output getMTerm] getName]"]
                lappend pending [list [$output getNet] $below]
            }
        }
    }
}
if {[llength $strays] > 0} {
    give_up "the tree reaches [llength $strays] pins that are neither sinks nor tree cells, such as [lrange $strays 0 2]"
}
set unreached {}
foreach pin [dict keys $arrivals] {
    if {![dict exists $groups $pin]} {
        lappend unreached $pin
    }
}
if {[llength $unreached] > 0} {
    give_up "[llength $unreached] sinks lie off the traced tree, such as [lrange $unreached 0 2]"
}

# Every net of the tree must carry extracted wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    give_up "the parasitic annotation report cannot be read"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
    dict set unannotated [plain [string trim $line]] 1
}
set bare {}
foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
        lappend bare $driver
    }
}
if {[llength $bare] > 0} {
    give_up "[llength $bare] tree nets have no parasitics, such as those of [lrange $bare 0 2]"
}

# FIGURES
proc summary {label pins} {
    global arrivals
    set values [lmap pin $pins {dict get $arrivals $pin}]
    if {[llength $values] == 0} {
        give_up "group $label has no sinks"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%-16s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $values] $low $high $mean [expr {$high - $low}]]
}

set all_sinks [dict keys $arrivals]
set flop_sinks {}
set sram_sinks {}
foreach pin $all_sinks {
    if {[dict exists $macro_pins $pin]} {
        lappend sram_sinks $pin
    } else {
        lappend flop_sinks $pin
    }
}

# SPARE FLOPS
# Each spare flop's leaf net, the cell that drives it, and the Manhattan
# length of the stub from the driver's output pin to the flop's clock pin.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        give_up "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set spare_rows {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        continue
    }
    set pin [plain "[$inst getName]/CLK"]
    set net [$clock getNet]
    if {$net eq "NULL" || ![dict exists $groups $pin]} {
        give_up "spare flop [$inst getName] is off $clock_name's tree"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        give_up "the leaf net [$net getName] of [$inst getName] has no driving cell"
    }
    lassign [pin_point $driver] driver_x driver_y
    lassign [pin_point $clock] clock_x clock_y
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    lappend spare_rows [format "%-36s %-30s %-40s %5d  %-10s %8.3f %8.1f" [$inst getName] [plain [$net getName]] \
        "[plain [[$driver getInst] getName]] ([string map {sky130_fd_sc_hd__ {}} [[[$driver getInst] getMaster] getName]])" \
        $sinks [dict get $groups $pin] [dict get $arrivals $pin] \
        [expr {abs($driver_x - $clock_x) + abs($driver_y - $clock_y)}]]
}

set lines {}
lappend lines "Clock $clock_name insertion delay in ns, rising edge, slow corner with extracted wires, no derate"
lappend lines "Layout $::env(CLOCK_DEF)"
lappend lines "Parasitics $::env(CLOCK_SPEF)"
lappend lines ""
lappend lines [format "%-16s %6s %8s %8s %8s %8s" group sinks min max mean skew]
lappend lines [summary all $all_sinks]
lappend lines [summary flops $flop_sinks]
lappend lines [summary sram_clock_pins $sram_sinks]
lappend lines ""
foreach group [concat ungated [lsort -unique $gates]] {
    set members {}
    dict for {pin owner} $groups {
        if {$owner eq $group} {
            lappend members $pin
        }
    }
    lappend lines [summary $group $members]
}
lappend lines ""
lappend lines "Skew is the spread of arrivals within a group. The SRAM clock pins load"
lappend lines "the tree with the capacitance of a typical-only view, so their figures are"
lappend lines "estimates. The register skew is that of the flops group."
lappend lines ""
lappend lines "Spare flops: leaf net and its driver, the leaf's sinks, the group, the arrival"
lappend lines "in ns and the stub in um from the driver's output pin to the clock pin"
lappend lines [format "%-36s %-30s %-40s %5s  %-10s %8s %8s" "spare flop" "leaf net" "leaf driver" sinks group arrival stub_um]
if {[llength $spare_rows] > 0} {
    lappend lines {*}[lsort $spare_rows]
} else {
    lappend lines "none"
}

# VERDICT
# CLOCK_SKEW_LIMIT_NS, when set, bounds the register skew.
set register_skew [lindex [summary flops $flop_sinks] end]
set verdict "CLOCK REPORT PASS register skew $register_skew ns"
if {[info exists ::env(CLOCK_SKEW_LIMIT_NS)] && $::env(CLOCK_SKEW_LIMIT_NS) ne ""} {
    set limit $::env(CLOCK_SKEW_LIMIT_NS)
    if {![string is double -strict $limit]} {
        give_up "CLOCK_SKEW_LIMIT_NS is $limit, not a number"
    }
    if {$register_skew > $limit} {
        set verdict "CLOCK REPORT FAIL register skew $register_skew ns, over the limit of $limit ns"
    } else {
        append verdict ", within the limit of $limit ns"
    }
}
lappend lines "" $verdict

set handle [open $::env(CLOCK_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[string match "CLOCK REPORT FAIL*" $verdict]} {
    exit 1
}
