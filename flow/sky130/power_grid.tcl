# Power grid: met1 rails, met4 and met5 straps, SRAM connections
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The SoC feeds the met5 straps at their west and east ends, so they run to
# the die edge and carry almost all of the lateral current. met5 carries no
# signals, so its straps are wide and close. met4 carries signals, so its
# straps are narrow and only close enough that every row segment in a 60 um
# channel between SRAMs meets one. The widths and pitches are derived in the
# power grid description from the 3% static drop per rail.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 46.0 -offset 23.0
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 68.0 -offset 34.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grids
# Each SRAM has its supply rings on met4, which the met5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Only the fixed instances, the SRAMs and taps, are placed so far.
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_power_grid
