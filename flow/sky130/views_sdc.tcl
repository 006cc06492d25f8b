# Constraints of one mode as read on the built trees, for the hand-off
source [file join [file dirname [info script]] setup.tcl]

set views $::env(VIEWS)
read_db $::env(DATABASE)
read_libraries
foreach corner {slow fast} {
    read_spef -corner $corner $views/ssw_engine_$corner.spef
}

# The port delays name the register nearest the mean clock arrival at both
# corners as their reference pin.
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp -digits 4 $views/ssw_engine_$::env(MODE).sdc
puts "Constraints $views/ssw_engine_$::env(MODE).sdc"
