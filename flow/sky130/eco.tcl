# Timing ECO on the routed database
# Parasitics come from extraction of the routed wires, in a session of its
# own. Cells that repair adds or resizes are legalized with the rest locked,
# and the design is then routed again if anything changed.
source [file join [file dirname [info script]] setup.tcl]

load_stage 10_routed [list slow $::build/10_routed_slow.spef fast $::build/10_routed_fast.spef]
set block [ord::get_db_block]
file mkdir $::build/reports
puts "Routed, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# Scan order at the lockup latch
# Where a chain leaves core_clk after a synchronizer's second stage and then
# its first, the first stage drives the lockup latch as well as the second
# stage, which the synchronizer's structure forbids. The two swap places in
# the chain, so that the first stage feeds only the second and the second
# drives the latch.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set rewired 0
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} continue
    set driver [driver_iterm [[$latch findITerm D] getNet]]
    set buffer_input NULL
    if {[[$driver getInst] findITerm SCD] eq "NULL"} {
        set buffer_input [[$driver getInst] findITerm A]
        set driver [driver_iterm [$buffer_input getNet]]
    }
    set first [$driver getInst]
    set first_output [[$first findITerm Q] getNet]
    set second_input [[$first findITerm SCD] getNet]
    set second [[driver_iterm $second_input] getInst]
    if {[$second findITerm SCD] eq "NULL" || [[$second findITerm D] getNet] ne $first_output} continue
    set before_second [[$second findITerm SCD] getNet]
    puts "Scan: [$second getName] moves after [$first getName], ahead of [$latch getName]"
    [$first findITerm SCD] disconnect
    [$first findITerm SCD] connect $before_second
    [$second findITerm SCD] disconnect
    [$second findITerm SCD] connect $first_output
    set latch_input [expr {$buffer_input ne "NULL" ? $buffer_input : [$latch findITerm D]}]
    $latch_input disconnect
    $latch_input connect [[$second findITerm Q] getNet]
    incr rewired
}

# Lockup latch clocks
# The tree builder hung each lockup latch on an inner net of the core_clk
# tree, whose slew at the latch (240 ps at tt) is over the clock-pin limit.
# The latch moves to the leaf net of the flop that launches into it.
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} continue
    set driver [driver_iterm [[$latch findITerm D] getNet]]
    if {[[$driver getInst] findITerm CLK] eq "NULL"} {
        set driver [driver_iterm [[[$driver getInst] findITerm A] getNet]]
    }
    set leaf [[[$driver getInst] findITerm CLK] getNet]
    set gate [$latch findITerm GATE_N]
    if {[$gate getNet] eq $leaf} continue
    puts "Scan: [$latch getName] clocked from [$leaf getName]"
    $gate disconnect
    $gate connect $leaf
    incr rewired
}

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

remove_fillers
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
puts "ECO: [llength $changed] cells added or resized"

# With nothing changed the routed wires stand, and only the filler goes back.
if {[llength $changed] > 0 || $rewired > 0} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement

    # Routing again
    # An incremental detailed route stopped on pins of untouched nets that had
    # lost their access points next to moved cells (DRT-1231), and an incremental
    # global route on the loaded database found no capacity (GRT-0232), so the
    # whole design is routed again with the global-route stage's settings.
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set_global_routing_layer_adjustment met1 0.5
    set_global_routing_layer_adjustment met2 0.4
    set_global_routing_layer_adjustment met3 0.25
    set_global_routing_layer_adjustment met4 0.15
    pin_access
    global_route -congestion_iterations 50 -congestion_report_file $::build/reports/11_eco_congestion.rpt
    detailed_route \
        -output_drc $::build/reports/11_eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    for {set round 0} {$round < 3} {incr round} {
        if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10]} break
        detailed_route \
            -output_drc $::build/reports/11_eco_drc.rpt \
            -droute_end_iter 64 \
            -verbose 1
    }
    check_antennas -report_file $::build/reports/11_eco_antennas.rpt
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# The tie cells' padding serves the legalizer only: filler beside them is
# clean, as in the routed stage.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
check_constraints

save_stage 11_eco

# Timing after the ECO, at the slow corner's extraction
# The extraction drops the router's patches, so it follows the save.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES_slow)
puts "ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_design_area
