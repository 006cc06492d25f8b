# Parasitics of a routed stage, extracted by OpenRCX into a SPEF beside it
# The extraction drops the router's patches from the database in memory, so
# this session saves nothing.
source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(STAGE) placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::build/$::env(STAGE).spef
