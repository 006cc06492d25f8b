# Parasitics and timing model of one corner for the hand-off
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set spef $views/ssw_engine_$corner.spef

read_db $::env(DATABASE)

# Only this corner's libraries are loaded, because with both loaded the
# fast model takes the slow corner's clock-to-output delays.
define_corners $corner
foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $liberty
}

# Parasitics
# A database without routing gives estimated views only when they are asked
# for with PARASITICS=placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
    source $::env(LAYOUT_RC)
    estimate_parasitics -placement -spef_file $spef
    puts "Parasitics estimated from placement"
} elseif {!$routed} {
    error "$::env(DATABASE) has no routed wires; set PARASITICS=placement for estimated views"
} else {
    # The database carries the platform's via resistances, which for via3
    # and via4 are 9 and 65 times below the kit's nominal values. Extraction
    # takes the kit's contact and via resistances instead.
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
    write_spef $spef
    puts "Parasitics extracted with $::env(VIEW_RCX_RULES)"
}
read_spef -corner $corner $spef

# Functional constraints with the tree built
# write_timing_model adds an input's driving cell to every arc from that
# input, the clock's included, while the SoC times its own drivers. The
# driving cells are left out while the constraints are read.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

write_timing_model -library_name ssw_engine_$corner -cell_name ssw_engine $views/ssw_engine_$corner.lib
puts "Timing model $views/ssw_engine_$corner.lib"
