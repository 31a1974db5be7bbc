proc give_up {message} {
    puts stderr "write_timing_view: $message"
    exit 1
}

# INPUTS
foreach name {LEF_FILES VIEW_DEF VIEW_CORNER VIEW_LIBS VIEW_RCX_RULES VIEW_MODEL_SDC VIEW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach file [concat $::env(LEF_FILES) $::env(VIEW_DEF) $::env(VIEW_LIBS) $::env(VIEW_RCX_RULES) $::env(VIEW_MODEL_SDC)] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
if {[info exists ::env(NUM_THREADS)]} {
    set_thread_count $::env(NUM_THREADS)
}

# Only this corner's libraries are loaded. With a second corner in the
# session the model takes the slow clock-to-output at every corner.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_def $::env(VIEW_DEF)

set corner $::env(VIEW_CORNER)
set design [[ord::get_db_block] getName]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# PARASITICS
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
set spef_file [file join $view_dir ${design}_$corner.spef]
write_spef $spef_file
read_spef $spef_file

# TIMING MODEL
read_sdc $::env(VIEW_MODEL_SDC)
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "write_timing_view: %s worst setup slack %.3f ns, hold %.3f ns" $corner $setup $hold]
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $view_dir ${design}_$corner.lib]
