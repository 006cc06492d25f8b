# Verilog netlist of a layout database, for gate-level simulation
read_db $::env(DATABASE)
write_verilog -remove_cells {} $::env(OUTPUT)
