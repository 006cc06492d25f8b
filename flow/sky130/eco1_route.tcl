# Route session of a functional ECO stage (flow/sky130/eco1_hold.tcl)
# Reads the stage's DEF, holds every routed net as special wiring, routes
# the nets without a wire and those named open, repairs antennas on them,
# and writes a DEF of the routed nets only.
source [file join [file dirname [info script]] eco1_hold.tcl]
source [file join [file dirname [info script]] eco1_guides.tcl]
set_thread_count $::env(THREADS)
set ::stage $::env(ECO_HELD_STAGE)
set ::reports $::env(BUILD)/reports

read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(LAYOUT_CELL_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]

# SRAM antenna gate area, as the routing stage gives it (global_route.tcl)
foreach library [[$block getDataBase] getLibs] {
    foreach cell [$library getMasters] {
        if {![$cell isBlock]} continue
        foreach terminal [$cell getMTerms] {
            if {[$terminal getIoType] ne "INPUT" || [$terminal getSigType] ne "SIGNAL"} continue
            if {[$terminal hasDefaultAntennaModel]} continue
            [$terminal createDefaultAntennaModel] addGateAreaEntry 0.06
        }
    }
}
set_routing_layers -signal met1-met4 -clock met3-met4

set open {}
set handle [open $::env(ECO_HELD_OPEN)]
foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
        dict set open $name 1
    }
}
close $handle
set held [hold_nets $open]
index_held
set cells {}
set handle [open $::env(ECO_HELD_CELLS)]
foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
        lappend cells $name
    }
}
close $handle
set released [release_nets [cell_conflicts $cells]]
foreach name $released {
    dict set open $name 1
    incr held -1
}
puts "ECO route: [llength $released] held nets over the met1 to met4 shapes of the stage's [llength $cells] changed cells open"
set to_route {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend to_route [$net getName]
}
puts "ECO route: $held nets held, [llength $to_route] to route ([dict size $open] of them keep their wires)"

# The patch stage's adjustments (flow/sky130/eco1_patch.tcl)
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
proc guides {} {
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $::reports/${::stage}_congestion.rpt
}

proc drt {end_iter} {
    set report $::reports/${::stage}_drc.rpt
    file delete $report
    detailed_route \
        -output_drc $report \
        -droute_end_iter $end_iter \
        -drc_report_iter_step 5 \
        -verbose 1
    return [violations $report]
}

# A new cell's pin under a held wire has no access, and the router, which
# cannot move that wire, stays at such violations; in trial fix-25 they
# were all there after six iterations of 64, and so were violations
# between routed nets and the held nets opened for them, or between routed
# nets only, where every net around them was held. So the first session's
# detailed route stops after six iterations and a later one after sixteen.
# If violations are left, the session writes the held signal nets near
# them (within 2 um after the first session, 6 um after the second and
# 12 um after the third), and the clock nets that are in them, for the
# stage to route again with them open. It cannot release them itself, since the router
# keeps the nets that it read as special across its runs. The last session
# routes to the end.
proc route_step {} {
    set session $::env(ECO_HELD_SESSION)
    set last [expr {$session == $::env(ECO_HELD_SESSIONS)}]
    set found [drt [expr {$last ? 64 : ($session == 1 ? 6 : 16)}]]
    if {![llength $found] || $last} {
        puts "ECO route: [llength $found] violations left"
        return {}
    }
    set block [ord::get_db_block]
    set boxes {}
    set clocks {}
    foreach entry $found {
        lassign $entry box sources
        lappend boxes $box
        foreach name $sources {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] eq "CLOCK"} {
                dict set clocks $name 1
            }
        }
    }
    set held [dict keys $clocks]
    dict for {name clock} [held_near $boxes [expr {$session == 1 ? 2000 : $session == 2 ? 6000 : 12000}]] {
        if {!$clock} {
            lappend held $name
        }
    }
    if {[llength $held]} {
        puts "ECO route: [llength $found] violations, [llength $held] held nets near them ([dict size $clocks] clock nets in them)"
        return $held
    }
    puts "ECO route: [llength $found] violations left, no held net near them"
    return {}
}

proc blocked {nets} {
    set handle [open $::env(ECO_HELD_BLOCKED) w]
    puts $handle [join $nets "\n"]
    close $handle
    puts "ECO route: stopped, held nets in the way"
    exit 0
}

guides
puts "ECO route: [straight_guides $to_route] nets given straight guides"
foreach name [dict keys $open] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        wire_guides $net
    }
}
set in_the_way [route_step]
if {[llength $in_the_way]} {
    blocked $in_the_way
}
# Each round's detailed route runs pin access again, so a round starts only
# while check_antennas still finds a violation.
for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas]} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
    set in_the_way [route_step]
    if {[llength $in_the_way]} {
        blocked $in_the_way
    }
}

# Only the routed nets go back
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
write_def $::env(ECO_HELD_OUT)
puts "ECO route: $dropped held nets left out of the DEF"
