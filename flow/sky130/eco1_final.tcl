# The ECO's final database, DEF and netlist, as final.tcl writes release 1.2's
source [file join [file dirname [info script]] setup.tcl]

load_stage 17_eco1 placement
global_connect
check_supplies

save_stage final
write_def $::build/final.def
write_verilog $::build/final.v
