# EXTRACTION BY OPENROAD
# Reads the layout from a DEF and writes one corner's parasitics with the
# kit's rules and the cut resistances given, as the sign-off extraction does.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(EXTRACT_CUT_RESISTANCES) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
