# Electrical repair and detailed placement
source [file join [file dirname [info script]] setup.tcl]

load_stage 6_fanout
set_routing_layers -signal met1-met4 -clock met3-met4

# scan_enable and the large resets come with buffer trees from the fanout
# stage, and this repair mends the rest, such as the long scan links. A
# fanout limit here made the repair stall for over 15 minutes on the nets
# with thousands of loads, so only slew and capacitance drive it.
# The test pins are held by case analysis in the functional constraints, and
# repair leaves a constant net alone, so they are released while the
# electrical repair checks the scan_enable tree and test_mode.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_enable test_mode}]

# Setup repair at the slow corner, with ideal clocks until the tree is built
repair_timing -setup -setup_margin 0.1 -max_passes 5

# Legalization
# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

report_setup_timing "Placed"
report_design_area
save_stage 7_placed
