proc give_up {message} {
    puts stderr "worst_paths: $message"
    puts "WORST PATHS FAIL"
    exit 1
}

# INPUTS
foreach name {PATHS_RUN PATHS_MODE PATHS_CORNER PATHS_CHECK PATHS_LIBS PATHS_SDC PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set run $::env(PATHS_RUN)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set libraries $::env(PATHS_LIBS)
set sdc $::env(PATHS_SDC)
set out $::env(PATHS_OUT)
if {![dict exists {setup max hold min} $check]} {
    give_up "PATHS_CHECK is $check, not setup or hold"
}
set side [dict get {setup max hold min} $check]

set odb $run/layout/final.odb
set spef $run/parasitics/$corner.spef
set timing $run/timing/$mode/$corner
foreach file [concat $libraries [list $sdc $odb $spef $timing/sta.tsv $timing/sta.tcl]] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# The run's own session script must read the same database, SPEF, libraries
# and mode file. Links are followed, since build/ may be one.
proc resolved {path} {
    return [file dirname [file normalize [file join $path x]]]
}
set channel [open $timing/sta.tcl]
set session_script [read $channel]
close $channel
set session_files {}
foreach quoted [regexp -all -inline {"[^"]+"} $session_script] {
    lappend session_files [resolved [string trim $quoted \"]]
}
foreach file [concat $libraries [list $odb $spef]] {
    if {[lsearch -exact $session_files [resolved $file]] < 0} {
        give_up "$timing/sta.tcl does not read [resolved $file]"
    }
}
if {[string first "/[file tail $sdc]\"" $session_script] < 0} {
    give_up "$timing/sta.tcl does not read [file tail $sdc]"
}

# PATH CLASSES
# Each endpoint of sta.tsv goes to the first class that one of whose start
# and end pattern pairs matches its worst path. Patterns are whole pin or
# port names. A pattern with a slash is a pin, others are ports.
set classes {
    reset {
        "rst_n and its buffer tree to every reset gate"
        {{rst_n} {*}}
    }
    scan_enable {
        "scan_en and test_mode"
        {{scan_en test_mode} {*}}
    }
    scan_chain {
        "scan_in, scan_out and every hop into a scan data pin"
        {{scan_in*} {*}}
        {{*} {*/SCD scan_out*}}
    }
    inputs {
        "west inputs to registers"
        {{pt_*} {*}}
    }
    outputs {
        "registers to east and north outputs"
        {{*} {map_* stat_*}}
    }
    sram_read {
        "SRAM read data after the falling edge into the bank capture registers"
        {{u_bank_*.u_sram*/dout1*} {u_bank_*.cap_data*/D}}
    }
    lane_loop {
        "sweep lane line-of-sight loop and label decision"
        {{*} {u_lane_*.steep_*/D u_lane_*.lowest_*/D u_lane_*.decide_*/D u_lane_*.cell_*/D}}
    }
    accum {
        "accumulator read-modify-write with same-cell forwarding"
        {{*} {u_accum.*/D}}
        {{u_accum.*/Q} {u_bank_*.u_sram*/*}}
    }
    other {
        "every other register path"
        {{*} {*}}
    }
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc class_of {start end} {
    dict for {class spec} $::classes {
        foreach pair [lrange $spec 1 end] {
            if {[matches $start [lindex $pair 0]] && [matches $end [lindex $pair 1]]} {
                return $class
            }
        }
    }
}

# SIGN-OFF ENDPOINTS
set channel [open $timing/sta.tsv]
set lines [split [read $channel] \n]
close $channel
set count 0
set listed_worst ""
set ended 0
set class_count [dict create]
set class_worst [dict create]
foreach line $lines {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        slack {
            lassign $fields - path_side - - slack end start
            if {[llength $fields] != 7 || $path_side ni {max min} || ![string is double -strict $slack]} {
                give_up "cannot read this line of $timing/sta.tsv: $line"
            }
            if {$path_side ne $side} {
                continue
            }
            incr count
            set class [class_of $start $end]
            dict incr class_count $class
            if {![dict exists $class_worst $class] || $slack < [lindex [dict get $class_worst $class] 0]} {
                dict set class_worst $class [list $slack $end $start]
            }
        }
        worst {
            if {[lindex $fields 1] eq $side} {
                set listed_worst [lindex $fields 2]
            }
        }
        end {
            set ended 1
        }
    }
}
if {!$ended} {
    give_up "$timing/sta.tsv has no end line"
}
if {$count == 0 || ![string is double -strict $listed_worst]} {
    give_up "$timing/sta.tsv has no $check endpoints or no worst $side slack"
}

set margin_class ""
dict for {class worst} $class_worst {
    if {$margin_class eq "" || [lindex $worst 0] < [lindex [dict get $class_worst $margin_class] 0]} {
        set margin_class $class
    }
}
lassign [dict get $class_worst $margin_class] margin_slack margin_end
if {abs($margin_slack - $listed_worst) > 0.001} {
    give_up "the worst endpoint of $timing/sta.tsv has $margin_slack ns, its worst line $listed_worst ns"
}

# SESSION
# Loaded in the order of the sign-off session. The SPEF is read again after
# the constraints, because a load set by them does not reach the reduced net
# models of the first read.
if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_db $odb
    read_spef $spef
    set ::clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    read_spef $spef
    set_cmd_units -time ns
} message]} {
    give_up "loading the $mode session at $corner: $message"
}

# PATH REPORTS
# Paths are read from the timer's full report. A line of it that is not
# understood stops the script.
set number {-?\d+\.\d+}
proc parse_paths {text} {
    set paths {}
    foreach block [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$text"] \x01] 1 end] {
        lappend paths [parse_path $block]
    }
    if {$paths eq {} && ![string match "*No paths found.*" $text]} {
        give_up "cannot read this report:\n$text"
    }
    return $paths
}

proc parse_path {block} {
    set number $::number
    set section header
    set path [dict create start "" end "" items {}]
    foreach line [lrange [split $block \n] 1 end] {
        switch -- $section {
            header {
                if {[regexp {^-+$} $line]} {
                    set section data
                }
            }
            data {
                if {[regexp "^\\s+($number)\\s+data arrival time$" $line -> time]} {
                    dict set path arrival $time
                    set section required
                } elseif {![regexp "^\\s*($number)\\s+($number)\\s+(?:\[\\^v\]\\s+)?(\\S.*)$" $line -> delay time text]} {
                    give_up "cannot read this path line: $line"
                } elseif {[regexp {^clock (\S+) \((rise|fall) edge\)$} $text -> clock edge]} {
                    dict set path launch "$clock $edge at [format %.3f $time]"
                } elseif {[regexp {^clock network delay \((propagated|ideal)\)$} $text]} {
                    dict append path launch ", network delay [format %.3f $delay]"
                } elseif {$text eq "clock source latency"} {
                    dict append path launch ", source latency [format %.3f $delay]"
                } elseif {$text eq "input external delay"} {
                    dict lappend path items [list $delay "input external delay"]
                } elseif {[regexp {^(\S+) \((in|out)\)$} $text -> port direction]} {
                    if {$direction eq "in"} {
                        dict lappend path items [list $delay "port $port driver"]
                        dict set path start $port
                    } else {
                        dict lappend path items [list $delay "wire to port $port"]
                    }
                    dict set path end $port
                } elseif {[regexp {^(\S+) \((\S+)\)$} $text -> pin cell]} {
                    set object [get_pins -quiet $pin]
                    if {[llength $object] != 1} {
                        give_up "the report names pin $pin, which the timer does not find"
                    }
                    if {[get_property $object direction] eq "output"} {
                        dict lappend path items [list $delay "cell $pin ([string map {sky130_fd_sc_hd__ {}} $cell])"]
                        if {[dict get $path start] eq ""} {
                            dict set path start $pin
                        }
                    } else {
                        dict lappend path items [list $delay "wire to $pin"]
                    }
                    dict set path end $pin
                } else {
                    give_up "cannot read this path line: $line"
                }
            }
            required {
                if {[regexp "^\\s+($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
                    dict set path slack $slack
                    set section done
                } elseif {[regexp "^\\s*($number\\s+)?($number)\\s+(?:\[\\^v\]\\s+)?(\\S.*)$" $line -> delay time text]} {
                    if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $text -> clock edge]} {
                        dict set path capture "$clock $edge at [format %.3f $time]"
                    } elseif {[regexp {^clock network delay} $text]} {
                        dict append path capture ", network delay [format %.3f [string trim $delay]]"
                    }
                } elseif {$line ne "" && ![regexp {^-+$} $line]} {
                    give_up "cannot read this path line: $line"
                }
            }
            done {
                if {[string trim $line] ne ""} {
                    give_up "cannot read this path line: $line"
                }
            }
        }
    }
    foreach key {start end arrival slack launch capture} {
        if {![dict exists $path $key] || [dict get $path $key] eq ""} {
            give_up "the path report has no $key:\n$block"
        }
    }
    return $path
}

proc report_path {arguments detail} {
    sta::redirect_string_begin
    report_checks -path_delay $::side {*}$arguments -format full -fields {input_pin} -digits 6
    set text [sta::redirect_string_end]
    puts $detail $text
    return [parse_paths $text]
}

proc objects {patterns} {
    set found {}
    foreach pattern $patterns {
        if {[string first / $pattern] >= 0} {
            lappend found {*}[get_pins -quiet $pattern]
        } else {
            lappend found {*}[get_ports -quiet $pattern]
        }
    }
    return $found
}

# Start pins are the data outputs of registers and macros, so the path is
# asked for through them. A start port is asked for from.
proc path_options {starts ends} {
    set options {}
    if {$starts ne "*"} {
        set ports [get_ports -quiet $starts]
        set pins [objects [lsearch -all -inline $starts */*]]
        if {$ports ne {} && $pins ne {}} {
            give_up "start patterns $starts name both ports and pins"
        } elseif {$ports ne {}} {
            lappend options -from $ports
        } elseif {$pins ne {}} {
            lappend options -through $pins
        } else {
            return ""
        }
    }
    if {$ends ne "*"} {
        set targets [objects $ends]
        if {$targets eq {}} {
            return ""
        }
        lappend options -to $targets
    }
    return $options
}

proc excerpt {channel path} {
    puts $channel [format "  %-10s %s" start "[dict get $path start]  (launch [dict get $path launch])"]
    puts $channel [format "  %-10s %s" end "[dict get $path end]  (capture [dict get $path capture])"]
    set items [lsort -real -decreasing -index 0 [dict get $path items]]
    set items [lmap item [lrange $items 0 2] {expr {[lindex $item 0] >= 0.0005 ? $item : [continue]}}]
    set label largest
    foreach item $items {
        puts $channel [format "  %-10s %7.3f  %s" $label [lindex $item 0] [lindex $item 1]]
        set label ""
    }
    if {$items eq {}} {
        puts $channel [format "  %-10s %s" largest "no cell or wire delay of 1 ps or more"]
    }
}

proc port_values {patterns} {
    set values {}
    foreach port [get_ports -quiet $patterns] {
        set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            lappend values "[get_full_name $port] held at $value"
        }
    }
    return $values
}

set detail [open [file rootname $out].paths w]
set channel [open $out.tmp w]
puts $channel "[string toupper $mode] MODE, [string toupper $check] AT $corner"
puts $channel "sta.tsv of $run: $count endpoints, worst [format %.4f $listed_worst] ns"

dict for {class spec} $classes {
    puts $channel ""
    puts $channel "$class  ([lindex $spec 0])"
    if {[dict exists $class_worst $class]} {
        lassign [dict get $class_worst $class] listed_slack end start
        set arguments [path_options [list $start] [list $end]]
        if {$arguments eq ""} {
            give_up "the timer does not find $start or $end of sta.tsv"
        }
        set paths [report_path $arguments $detail]
        if {[llength $paths] != 1} {
            give_up "the timer gives [llength $paths] paths from $start to $end"
        }
        set path [lindex $paths 0]
        if {[dict get $path start] ne $start || [dict get $path end] ne $end} {
            give_up "the timer's path runs from [dict get $path start] to [dict get $path end], sta.tsv's from $start to $end"
        }
        set difference [expr {abs([dict get $path slack] - $listed_slack)}]
        if {$difference > 0.001} {
            give_up "$class: slack [dict get $path slack] ns at $end, sta.tsv has $listed_slack ns"
        }
        puts $channel [format "  %-10s %d of %d" endpoints [dict get $class_count $class] $count]
        puts $channel [format "  %-10s %.4f ns, %.1f ps from sta.tsv's %s ns" slack [dict get $path slack] [expr {1000 * $difference}] $listed_slack]
        excerpt $channel $path
        continue
    }

    # A class that holds no endpoint's worst path may still have paths that
    # a worse one hides. The timer is asked for them, and they are shown but
    # cannot be compared with sta.tsv.
    puts $channel "  no endpoint of sta.tsv has its worst path in this class"
    set hidden {}
    foreach pair [lrange $spec 1 end] {
        set arguments [path_options {*}$pair]
        if {$arguments ne ""} {
            lappend hidden {*}[report_path $arguments $detail]
        }
    }
    set hidden [lsort -real -index 1 [lmap path $hidden {list $path [dict get $path slack]}]]
    if {$hidden eq {}} {
        set ports {}
        foreach pair [lrange $spec 1 end] {
            foreach pattern [concat {*}$pair] {
                if {$pattern ne "*" && [string first / $pattern] < 0} {
                    lappend ports $pattern
                }
            }
        }
        set held [port_values $ports]
        puts $channel "  the timer finds no path of this class in this mode[expr {$held eq {} ? {} : " ([join $held {, }])"}]"
        continue
    }
    set path [lindex $hidden 0 0]
    set owner [class_of [dict get $path start] [dict get $path end]]
    puts $channel "  the timer's worst path of this class, not its endpoint's worst:"
    puts $channel [format "  %-10s %.4f ns%s" slack [dict get $path slack] \
        [expr {$owner eq $class ? "" : ", which falls in class $owner"}]]
    excerpt $channel $path
}

puts $channel ""
puts $channel [format "margin %s %s: %s, %.4f ns at %s" $mode $check $margin_class $margin_slack $margin_end]
close $channel
close $detail
file rename -force $out.tmp $out
puts "WORST PATHS DONE $mode $check"
