# Layout picture of the placed design: cells and SRAMs, without the grid
read_db $::env(DATABASE)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 4 $::env(OUTPUT)
