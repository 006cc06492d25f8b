# Timing ECO on the routed database
# Parasitics come from extraction of the routed wires, in a session of its
# own. Cells that repair adds or resizes are legalized with the rest locked,
# and only the nets whose pins changed are routed again.
source [file join [file dirname [info script]] setup.tcl]

load_stage 10_routed placement
set block [ord::get_db_block]
file mkdir $::build/reports

read_spef $::build/10_routed.spef
puts "Routed, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -max_passes 10
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_enable]

# Legalize the new and resized cells only
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        lappend changed $inst
    }
}

# Nets to route again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
puts "ECO: [llength $changed] cells added, resized or moved, [dict size $nets] nets to route again"
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route \
    -output_drc $::build/reports/11_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $::build/reports/11_eco_antennas.rpt

set_placement_padding -global -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
check_constraints

save_stage 11_eco

# Timing after the ECO
# The extraction drops the router's patches, so it follows the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_design_area
