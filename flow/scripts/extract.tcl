# Parasitics of a routed database, in a session of their own

source [file dirname [info script]]/load.tcl
load_design $::env(EXTRACT_DB)

# The kit has one set of extraction rules, used for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
