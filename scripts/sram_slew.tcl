proc give_up {message} {
    puts stderr "sram_slew: $message"
    puts "SRAM SLEW FAIL"
    exit 1
}

# INPUTS
foreach name {SLEW_RUN SLEW_MODE SLEW_CORNER SLEW_LIBS SLEW_SDC SLEW_MACRO SLEW_MACRO_COUNT SLEW_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set run $::env(SLEW_RUN)
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set libraries $::env(SLEW_LIBS)
set sdc $::env(SLEW_SDC)
set macro $::env(SLEW_MACRO)
set out $::env(SLEW_OUT)

set odb $run/layout/final.odb
set spef $run/parasitics/$corner.spef
set timing $run/timing/$mode/$corner
foreach file [concat $libraries [list $sdc $odb $spef $timing/sta.tcl $timing/max_slew.rpt $timing/effective.sdc]] {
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

# SRAM VIEW LIMITS
# The slew limit of each input bus and the largest input slew of the view's
# tables. Beyond that slew its delays and checks are extrapolated.
set view [lsearch -inline -glob $libraries *$macro*]
if {$view eq ""} {
    give_up "no library in SLEW_LIBS is named after $macro"
}
set channel [open $view]
set view_lines [split [read $channel] \n]
close $channel
set view_limits [dict create]
set view_default ""
set table_top ""
set group ""
foreach line $view_lines {
    if {[regexp {^\s*(bus|pin)\s*\(\s*([A-Za-z_0-9]+)} $line -> kind name]} {
        set group $name
    } elseif {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)} $line -> value]} {
        set view_default $value
    } elseif {[regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> value] && $group ne ""} {
        dict set view_limits $group $value
    } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> values]} {
        foreach value [split $values ,] {
            if {$table_top eq "" || [string trim $value] > $table_top} {
                set table_top [string trim $value]
            }
        }
    }
}
if {$view_default eq "" || $table_top eq ""} {
    give_up "cannot find the default slew limit or the table index in $view"
}

# The design's own limits as the sign-off session held them.
set channel [open $timing/effective.sdc]
set design_limits [lsearch -all -inline -regexp [split [read $channel] \n] {^set_max_transition }]
close $channel

# SIGN-OFF SLEW REPORT
# Every SRAM pin that the run's slew report lists is compared with the
# slew found here.
set channel [open $timing/max_slew.rpt]
set listed [dict create]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} $line -> pin limit slew slack]} {
        dict set listed $pin [list $limit $slew]
    } elseif {$line ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
        close $channel
        give_up "cannot read this line of $timing/max_slew.rpt: $line"
    }
}
close $channel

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

# PIN SLEWS
# The larger of the rising and falling slew of the late analysis.
set data_classes {addr0 addr1 wmask0 din0 csb0 csb1 web0}
set clock_classes {clk0 clk1}
set thresholds {0.04 0.1 0.15 0.2 0.3 0.5}

set banks [lsort [lmap cell [get_cells -quiet -filter "ref_name == $macro" *] {get_full_name $cell}]]
if {[llength $banks] != $::env(SLEW_MACRO_COUNT)} {
    give_up "found [llength $banks] instances of $macro, not $::env(SLEW_MACRO_COUNT)"
}
set slews [dict create]
set tied [dict create]
set compared 0
foreach bank $banks {
    foreach pin [get_pins -of_objects [get_cells $bank]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set name [get_full_name $pin]
        set class [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
        if {$class ni [concat $data_classes $clock_classes]} {
            give_up "$name is an input of a class that this report does not know"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            give_up "$name has no slew"
        }
        dict lappend slews $class [list $slew $name $bank]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict incr tied $class
        }
        if {[dict exists $listed $name]} {
            set other [lindex [dict get $listed $name] 1]
            if {abs($other - $slew) > 0.001} {
                give_up "$name has a slew of $slew ns here and $other ns in $timing/max_slew.rpt"
            }
            incr compared
        }
    }
}
foreach class [concat $data_classes $clock_classes] {
    if {![dict exists $slews $class]} {
        give_up "no SRAM has $class pins"
    }
}

# REPORT
set channel [open $out.tmp w]
puts $channel "SRAM INPUT SLEW AT $corner, $mode MODE"
puts $channel "Slews of $run, late analysis, larger of rise and fall, in ns."
puts $channel ""
puts $channel "Limits"
foreach class $data_classes {
    set limit [expr {[dict exists $view_limits $class] ? [dict get $view_limits $class] : $view_default}]
    puts $channel [format "  %-8s SRAM view %s ns%s" $class $limit \
        [expr {[dict exists $view_limits $class] ? "" : " (its default)"}]]
}
puts $channel "  The view's delay and check tables end at an input slew of $table_top ns."
if {$design_limits eq {}} {
    puts $channel "  The constraints set no max_transition."
} else {
    foreach line [lsort -unique $design_limits] {
        puts $channel "  constraints: [string range $line 0 100]"
    }
}
if {$compared == 0} {
    puts $channel "  max_slew.rpt of the run lists no SRAM pin, so none was compared with it."
} else {
    puts $channel "  $compared pins compared with max_slew.rpt of the run, all within 1 ps."
}

puts $channel ""
puts $channel "Worst slew by bank"
set header [format "  %-20s" bank]
foreach class [concat $data_classes $clock_classes] {
    append header [format " %7s" $class]
}
puts $channel $header
foreach bank $banks {
    set row [format "  %-20s" $bank]
    foreach class [concat $data_classes $clock_classes] {
        set worst 0
        foreach entry [dict get $slews $class] {
            if {[lindex $entry 2] eq $bank && [lindex $entry 0] > $worst} {
                set worst [lindex $entry 0]
            }
        }
        append row [format " %7.3f" $worst]
    }
    puts $channel $row
}

puts $channel ""
puts $channel "Worst slew by pin class, with the count of pins above each slew"
set header [format "  %-8s %5s %7s  %-30s" class pins worst pin]
foreach threshold $thresholds {
    append header [format " %5s" >$threshold]
}
puts $channel $header
set totals [lrepeat [llength $thresholds] 0]
set total_pins 0
foreach class [concat $data_classes $clock_classes] {
    set entries [lsort -real -decreasing -index 0 [dict get $slews $class]]
    lassign [lindex $entries 0] worst pin
    set row [format "  %-8s %5d %7.3f  %-30s" $class [llength $entries] $worst $pin]
    set index 0
    foreach threshold $thresholds {
        set above [llength [lmap entry $entries {expr {[lindex $entry 0] > $threshold ? 1 : [continue]}}]]
        append row [format " %5d" $above]
        if {$class in $data_classes} {
            lset totals $index [expr {[lindex $totals $index] + $above}]
        }
        incr index
    }
    if {[dict exists $tied $class]} {
        append row "  [dict get $tied $class] held constant"
    }
    if {$class in $data_classes} {
        incr total_pins [llength $entries]
    }
    puts $channel $row
}
set row [format "  %-8s %5d %7s  %-30s" "data" $total_pins "" "(every class but the clocks)"]
foreach above $totals {
    append row [format " %5d" $above]
}
puts $channel $row
close $channel
file rename -force $out.tmp $out
puts "SRAM SLEW DONE $corner"
