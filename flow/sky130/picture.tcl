# Layout picture: cells, SRAMs and pins, without the supply grid
read_db $::env(DATABASE)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
save_image -resolution 4 $::env(OUTPUT)
