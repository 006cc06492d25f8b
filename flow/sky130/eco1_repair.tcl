# Functional ECO: repair on the extraction of the patched database
# The patch's cells come from synthesis at their smallest drives and its
# nets are new, so slew, setup and hold are read from a fresh extraction
# and repaired here. A repair that changes nothing saves the database as it
# stands. The clock tree is left alone.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco1_timing.tcl]
source [file join [file dirname [info script]] eco1_hold.tcl]
package require json

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set extraction [list slow $::build/${from}_slow.spef fast $::build/${from}_fast.spef]
load_stage $from $extraction
set block [ord::get_db_block]

puts "Patched, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -violators

# Cells and nets as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Repairs
# Only the ECO's cells and the nets that reach them may change: every other
# net, and every start cell but the changed registers that drives one of
# those nets, is marked do not touch, so that no start cell is resized or
# moved and release 1.2's paths stay as they are. repair_design buffers or
# sizes for slew and capacitance. Setup is repaired to 0.1 ns on the
# extraction, for the nets that are routed again and come out longer than
# estimated (fix-13 at 0.02 ns lost 0.24 and 0.08 ns in its two rounds,
# fix-15 at 0.1 ns 0.16 and 0.04 ns), and hold to the specification's
# 0.05 ns with a little over, as in the timing ECO.
set eco_cells {}
set handle [open $::build/${from}_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set eco_cells $name 1
}
close $handle
set open_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $eco_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set open_nets [[$iterm getNet] getName] 1
        }
    }
}
set changed_registers {}
set handle [open $::env(ECO_CONES)]
foreach load [dict get [json::json2dict [read $handle]] loads] {
    dict set changed_registers [string map {[ \\[ ] \\]} [dict get $load register]] 1
}
close $handle
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $open_nets [$net getName]]} {
        $net setDoNotTouch 1
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[$iterm isOutputSignal] && ![dict exists $eco_cells $name] && ![dict exists $changed_registers $name]} {
            $inst setDoNotTouch 1
        }
    }
}
puts "ECO repair: [dict size $eco_cells] ECO cells and [dict size $open_nets] nets open to the repair"

remove_fillers

# The nets that the repair changes get a placement estimate behind the
# extraction. The ECO's own nets extracted at a median of 1.24 times their
# placement estimate in route-16 (623 nets of 14_eco1), against 1.13 for
# release 1.2's nets, so the estimate uses met1 with that much more
# capacitance.
set_wire_rc -signal -resistance 8.929e-04 -capacitance [expr {1.24 * 1.72375e-04}]
estimate_parasitics -placement
annotate_parasitics $extraction

set timing_repair [expr {![info exists ::env(ECO_TIMING_REPAIR)] || $::env(ECO_TIMING_REPAIR)}]
# A cell that repair_design resizes loads the net ahead of it more, and
# the repair times that net on a placement estimate, which left
# eco1_net_259 at 0.758 ns on route-17's extraction. A second repair on the
# extraction, with the estimate for the nets whose pins changed, mends such
# nets.
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design
puts "ECO repair: [extracted_timing $extraction] nets estimated on the extraction"
report_check_types -max_slew -max_capacitance -violators
repair_design
set_case_analysis 0 [get_ports {scan_enable test_mode}]

# The timing repair walks whole paths, and stops where it would rebuffer
# around a cell or a net marked do not touch (ODB-0370, ODB-0372), so it
# runs unmarked and without removing buffers. Every cell that it resized,
# a start cell too, keeps its new size only where it fits in place.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set sized {}
foreach inst [$block getInsts] {
    dict set sized [$inst getName] [$inst getMaster]
}

# ECO_TIMING_REPAIR=0 mends slew and capacitance only, as the last round
# does and as make runs a round again whose timing repair crashed OpenROAD.
if {$timing_repair} {
    repair_setup_extracted $extraction 0.1 {} 1
    unset_case_analysis [get_ports scan_enable]
    repair_timing -hold -hold_margin 0.06 -skip_buffer_removal
    set_case_analysis 0 [get_ports scan_enable]
}

set kept 0
set resized_start {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name] || ![dict exists $before $name]} continue
    if {[dict get $before $name] eq [$inst getMaster]} continue
    lappend resized_start $inst
    incr kept
}
puts "ECO repair: $kept start cells resized in place"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The ECO's cells for the next round
set handle [open $::build/${to}_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name] || ![dict exists $before $name]} {
        puts $handle $name
    }
}
close $handle

# Legalize the new and resized cells only
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set start [expr {[dict exists $before $name] && ![dict exists $eco_cells $name]}]
    if {$start || ([dict exists $before $name] && [dict get $before $name] eq [$inst getMaster])} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    if {!$start && !([dict exists $before $name] && [dict get $before $name] eq [$inst getMaster])} {
        lappend changed $inst
    }
}
puts "ECO repair: [llength $changed] cells added or resized"

if {[llength $changed]} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    foreach inst $changed {
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $changed {
        dpl::set_padding_inst $inst 0 0
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets to route again
# A start cell resized in place has new pin shapes, so its nets are routed
# again too.
set dirty {}
foreach inst [concat $changed $resized_start] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set dirty $name 1
    }
}
# A detailed route that stopped on a pin without access point (DRT-1231)
# is run again in a new session with the nets of the pins named so far
# (ECO_ACCESS_PINS) routed afresh too.
if {[info exists ::env(ECO_ACCESS_PINS)]} {
    foreach name [split [string trim $::env(ECO_ACCESS_PINS)] " "] {
        if {$name eq ""} continue
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ECO: no net on pin $name"
        }
        dict set dirty [[$iterm getNet] getName] 1
        puts "ECO: [[$iterm getNet] getName] routed again for pin access at $name"
    }
}
foreach name [dict keys $dirty] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO repair: [dict size $dirty] nets to route again"
set handle [open $::build/${to}_nets.txt w]
puts $handle [join [lsort [dict keys $dirty]] "\n"]
close $handle

# Only these nets are routed; every other wire is held as it stands
# (flow/sky130/eco1_hold.tcl).
if {[dict size $dirty]} {
    route_held $to [lmap inst [concat $changed $resized_start] {$inst getName}]
}
check_antennas -report_file $::build/reports/${to}_antennas.rpt

set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
check_constraints

save_stage $to
