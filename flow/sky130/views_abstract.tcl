# Abstract and netlists for the hand-off
set views $::env(VIEWS)
read_db $::env(DATABASE)

# Abstract
# Signals use met1 to met4 and the grid met4 and met5, so every layer that
# the block uses is blocked over its whole area and the SoC routes around it.
write_abstract_lef -bloat_occupied_layers $views/ssw_engine.lef

# Netlists
# Cells without signal pins (taps, fill) carry no logic, so the netlist for
# timing and simulation leaves them out. The one with supply pins keeps
# every cell.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $views/ssw_engine.v
write_verilog -include_pwr_gnd $views/ssw_engine_power.v
puts "Abstract and netlists in $views"
