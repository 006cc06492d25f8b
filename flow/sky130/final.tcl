# The final database, DEF and netlist
# No metal fill is added here: the stream-out has no layer map for the fill
# datatype, so fill in the database was missing from the GDS (the sign-off's
# gds/wires check), and the kit's density rules are not among the checks run.
source [file join [file dirname [info script]] setup.tcl]

load_stage 13_eco placement
global_connect
check_supplies

save_stage final
write_def $::build/final.def
write_verilog $::build/final.v
