# Global routing, repair against its parasitics, and antenna repair
source [file join [file dirname [info script]] setup.tcl]

load_stage 8_cts placement
set block [ord::get_db_block]

# SRAM antenna gate area
# The SRAM abstracts carry no antenna values, so the router would let nets
# into them break the rule. Each input pin gets the gate area of a small
# input, as the sign-off LEF copies of the SRAMs have it.
foreach master [[$block getDataBase] getLibs] {
    foreach cell [$master getMasters] {
        if {![$cell isBlock]} continue
        foreach terminal [$cell getMTerms] {
            if {[$terminal getIoType] ne "INPUT" || [$terminal getSigType] ne "SIGNAL"} continue
            if {[$terminal hasDefaultAntennaModel]} continue
            [$terminal createDefaultAntennaModel] addGateAreaEntry 0.06
        }
    }
}

# Port buffers
# Every port that switches gets a buffer beside its pin. buffer_ports leaves
# out the clocks, which have their own, and the test pins, which the
# constraints hold by case analysis.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set die [$block getDieArea]
foreach port {scan_enable test_mode} {
    set port_box [[$block findBTerm $port] getBBox]
    set x [expr {min(max([$port_box xMin] / 1000.0, 15.0), [$die xMax] / 1000.0 - 15.0)}]
    set y [expr {min(max([$port_box yMin] / 1000.0, 25.0), [$die yMax] / 1000.0 - 25.0)}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $port] \
        -location [list $x $y] -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Routing resources
# Most of the core is logic at low density with the SRAMs on met1 to met3,
# so the lower layers keep more of their tracks back for pin access.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.4
set_global_routing_layer_adjustment met3 0.25
set_global_routing_layer_adjustment met4 0.15

file mkdir $::build/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_setup_timing "Global route" global_routing

# Electrical and timing repair on routed parasitics
# The margins leave room for the antenna diodes that come later. Each repair
# moves cells, so the changed nets are routed again after each legalization.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3 -max_passes 10
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_enable]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antennas
# They are repaired after the buffering above. Repaired before it, the
# global routes needed 2,416 diodes for 951 violations (about as many as
# here), and the router was then left without routes for the repair
# (EST-0026, EST-0104). repair_antennas places and routes its diodes itself.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas

check_placement -verbose
global_connect
check_supplies
check_constraints

report_setup_timing "Repaired" global_routing
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_design_area
write_guides $::build/9_global_route.guide
save_stage 9_global_route
