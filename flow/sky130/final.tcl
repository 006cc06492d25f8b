# Metal fill and the final database, DEF and netlist
source [file join [file dirname [info script]] setup.tcl]

load_stage 11_eco placement

density_fill -rules $::env(FILL_RULES)
global_connect
check_supplies

save_stage final
write_def $::build/final.def
write_verilog $::build/final.v
