# Detailed routing on met1 to met4, antenna repair and filler
source [file join [file dirname [info script]] setup.tcl]

load_stage 9_global_route placement
file mkdir $::build/reports

detailed_route \
    -output_drc $::build/reports/10_routed_drc.rpt \
    -droute_end_iter 64 \
    -drc_report_iter_step 5 \
    -verbose 1

# Antennas
# Diodes go in only where the routed nets still break the rule, and each
# round routes the changed nets again.
for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10]} break
    detailed_route \
        -output_drc $::build/reports/10_routed_drc.rpt \
        -droute_end_iter 64 \
        -drc_report_iter_step 5 \
        -verbose 1
}
check_antennas -report_file $::build/reports/10_routed_antennas.rpt

# Filler
set_placement_padding -global -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
check_constraints

puts "Routed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
save_stage 10_routed
