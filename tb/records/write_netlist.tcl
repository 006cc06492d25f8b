# Layout netlist for simulation, from a database of the sky130 flow

read_db $::env(DATABASE)

# Taps, fill and decaps have only supply pins and nothing to simulate
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(OUTPUT)
puts "Instances: [llength [[ord::get_db_block] getInsts]], physical masters left out: [llength $physical]"
