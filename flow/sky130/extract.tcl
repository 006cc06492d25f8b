# Parasitics of a routed stage at one corner, extracted by OpenRCX into a
# SPEF beside it
# The extraction drops the router's patches from the database in memory, so
# this session saves nothing.
source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(STAGE) placement

# The database carries the platform's via resistances, which for via3 and
# via4 are 9 and 65 times below the kit's nominal values, so extraction
# takes the kit's contact and via resistances, as sign-off does.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES_$::env(CORNER))
write_spef $::build/$::env(STAGE)_$::env(CORNER).spef
