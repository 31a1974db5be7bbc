set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib stage.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib spares.tcl]
source [file join $flow_dir lib timing.tcl]
source [file join $flow_dir jongsong_dem settings.tcl]

if {[info exists ::env(REVISION)] && $::env(REVISION) ne ""} {
    set revision $::env(REVISION)
}
if {$revision eq "1K"} {
    source [file join $flow_dir jongsong_dem settings_1k.tcl]
}
# In revision B the repair and routing after one trim took the register
# skew from 0.141 to 0.156 ns on OpenROAD's extraction (run b15), so a
# second extraction and trim follow, as in the derivative.
if {$revision eq "B"} {
    set trim_passes 2
}
set_thread_count [env_value NUM_THREADS]

# LIBERTY
define_corners slow fast
foreach library [env_value SLOW_LIBS] {
    read_liberty -corner slow $library
}
foreach library [env_value FAST_LIBS] {
    read_liberty -corner fast $library
}
