# Layout picture: cells, SRAMs and pins. The supply grid would cover
# everything at this scale, so its wires are dropped from the copy in memory.
read_db $::env(DATABASE)
foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 3 $::env(OUTPUT)
