# Functional ECO: the patched cones on release 1.2's final database
# The cones come from eco_cones.py. Every cell of the start database keeps
# its place; the new cells go into free sites next to the cells they connect,
# and only the nets whose pins changed are routed again.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco1_timing.tcl]
source [file join [file dirname [info script]] eco1_trim.tcl]
source [file join [file dirname [info script]] eco1_hold.tcl]
package require json

# Release 1.2's final database, from its own folder
set eco_build $::build
set ::build [file dirname $::env(ECO_START)]
load_stage [file rootname [file tail $::env(ECO_START)]]
set ::build $eco_build
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(ECO_CONES)]
set cones [json::json2dict [read $handle]]
close $handle

# Names as the database keeps them
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the start database"
    }
    return $inst
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

remove_fillers
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

# New nets of the cones
set nets {}
proc cone_net {reference} {
    global block nets
    lassign $reference kind name pin
    switch $kind {
        net {
            if {![dict exists $nets $name]} {
                dict set nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $nets $name]
        }
        pin {
            set net [[[find_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "ECO: reused pin $name/$pin has no net"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [db_name $name]]
            if {$bterm eq "NULL"} {
                error "ECO: no port $name"
            }
            return [$bterm getNet]
        }
        default {
            error "ECO: cone input $reference is neither a net, a pin nor a port"
        }
    }
}

# New cells, connected
set added {}
foreach cell [dict get $cones cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "ECO: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    if {$inst eq "NULL"} {
        error "ECO: cell [dict get $cell name] could not be created"
    }
    dict for {pin reference} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: [dict get $cell master] has no pin $pin"
        }
        $iterm connect [cone_net $reference]
    }
    lappend added $inst
}

# Changed register inputs onto their new cones
set dropped {}
foreach load [dict get $cones loads] {
    set iterm [[find_inst [dict get $load register]] findITerm [dict get $load pin]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [cone_net [dict get $load input]]
    if {$old ne "NULL"} {
        lappend dropped [$old getName]
    }
}
puts "ECO: [llength $added] cells added, [llength [dict get $cones loads]] register inputs moved to them"

# Dead gates
# A net that no pin or port reads any more, antenna diodes apart, loses its
# driver, as long as that is a combinational cell none of whose other
# outputs is read, and the sweep follows the driver's inputs. The net's
# diodes go with it.
proc is_diode {inst} {
    return [string match *__diode_* [[$inst getMaster] getName]]
}

proc read_by_a_load {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

set swept {}
set freed {}
while {[llength $dropped]} {
    set net [$block findNet [lindex $dropped 0]]
    set dropped [lrange $dropped 1 end]
    if {$net eq "NULL" || [read_by_a_load $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {__(s?dlclkp|conb)} [$master getName]]} continue
    set alive 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [read_by_a_load [$iterm getNet]]} {
            set alive 1
        }
    }
    if {$alive} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend dropped [$input getName]
        }
    }
    foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if {![$iterm isOutputSignal] || $output eq "NULL"} continue
        foreach load [$output getITerms] {
            set diode [$load getInst]
            if {[is_diode $diode]} {
                lappend swept [list [$diode getName] [[$diode getMaster] getName]]
                odb::dbInst_destroy $diode
            }
        }
    }
    lappend swept [list [$driver getName] [$master getName]]
    lappend freed [$driver getLocation]
    set outputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}
    }]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
}
puts "ECO: [llength $swept] dead gates swept"
set handle [open $::build/eco1_swept.txt w]
foreach entry $swept {
    puts $handle [join $entry " "]
}
close $handle

# Places
# Each new cell starts at the centre of the placed cells that it connects:
# the drivers of its inputs and the loads of its outputs, and not the other
# loads of a shared input net, which can lie anywhere on the die. The cells
# nearest the registers go first, and the legalizer then moves only the new
# cells into free sites.
proc pin_centre {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] 1
    }
}
# The swept gates leave the frozen cone's places free, where that cone met
# timing. Each new cell takes the free place nearest its centre, as long
# as one is left, so that the new cone lies about as compact as the old.
proc nearest_site {centre} {
    global freed
    if {![llength $freed]} {
        return $centre
    }
    lassign $centre cx cy
    set best 0
    set best_distance inf
    set index 0
    foreach site $freed {
        lassign $site x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set site [lindex $freed $best]
    set freed [lreplace $freed $best $best]
    return $site
}

set waiting $added
while {[llength $waiting]} {
    set next {}
    foreach inst $waiting {
        set centre [pin_centre $inst $placed]
        if {$centre eq ""} {
            lappend next $inst
            continue
        }
        lassign [nearest_site $centre] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {[llength $next] == [llength $waiting]} {
        error "ECO: [llength $next] new cells connect to no placed cell"
    }
    set waiting $next
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
# A new cell that abutted an untouched one covered the only access point of
# its neighbour's pin (DRT-1231 on a reset pin) in the timing ECO, so the
# new cells keep a free site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach inst $added {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $added {
    dpl::set_padding_inst $inst 0 0
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
set moved 0
foreach inst $added {
    lassign [$inst getLocation] x y
    set centre [pin_centre $inst $placed]
    set moved [expr {max($moved, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
}
puts [format "ECO: new cells legalized up to %.1f um from their pins' centre" [expr {double($moved) / $dbu}]]

# Nets whose pins changed
proc changed_nets {} {
    global block pins_before
    set changed {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} continue
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Slew, capacitance and fanout of the new nets
# The cones read their registers straight from the flops, with up to 23
# new loads each and up to 0.5 mm away, which is more than an sdfrtp_1 can
# drive. repair_design buffers such nets on the placement estimate. Only
# the nets that reach a new cell are open to it. Every other net is marked
# do not touch, and so is every start cell that drives an open net, apart
# from the changed registers, so that the repair buffers rather than
# resizes a start cell. (The repair refuses to buffer ahead of a load that
# is marked, RSZ-3006, and a changed register is a load of its own cone.)
set changed_registers {}
foreach load [dict get $cones loads] {
    dict set changed_registers [db_name [dict get $load register]] 1
}
set open_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set open_nets [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $open_nets [$net getName]]} {
        $net setDoNotTouch 1
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [dict exists $start_cells [$driver getName]]
                && ![dict exists $changed_registers [$driver getName]]} {
            $driver setDoNotTouch 1
        }
    }
}
estimate_parasitics -placement

# Drives of the new cells
# Synthesis left the cones' cells at their smallest drives, and the
# legalizer placed them up to 100 um from their pins' centre. Left so,
# repair_design put 261 buffers on 179 of the cones' nets, so a new cell
# whose output slews over 0.5 ns on the estimate takes the next drive of its
# family first, up to three times, and repair_design buffers what remains.
proc upsize_new_cells {cells} {
    set resized 0
    foreach inst $cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $master -> family size]} continue
        set slew 0
        foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if {$slew <= 0.5} continue
        set larger {}
        foreach cell [get_lib_cells -quiet */${family}_*] {
            if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $cell] -> drive] && $drive > $size
                && ![get_property $cell dont_use]} {
                lappend larger $drive
            }
        }
        if {![llength $larger]} continue
        set drive [lindex [lsort -integer $larger] 0]
        replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [lindex [get_lib_cells */${family}_$drive] 0]
        incr resized
    }
    return $resized
}

for {set pass 0} {$pass < 3} {incr pass} {
    set resized [upsize_new_cells $added]
    puts "ECO: $resized new cells upsized"
    if {!$resized} break
}
estimate_parasitics -placement
repair_design
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Setup on the start database's extraction
# In route-16 the patch was 0.665 ns short once routed, and each later
# round routed the nets that it repaired again through a full area, some at
# three times their wire (run record fix-8). The patch's own route gives
# its nets the straightest paths, so setup is repaired here, on release
# 1.2's extraction with an estimate for the changed nets (at 1.24 times
# met1's capacitance, as in the repair rounds), with 0.1 ns over for the
# spread between that estimate and the routed extraction. Start cells keep
# their size, and the new cells are legalized below.
set start_folder [file dirname $::env(ECO_START)]
set extraction [list slow $start_folder/13_eco_slow.spef fast $start_folder/13_eco_fast.spef]
set_wire_rc -signal -resistance 8.929e-04 -capacitance [expr {1.24 * 1.72375e-04}]
estimate_parasitics -placement
puts "ECO: [extracted_timing $extraction] nets estimated on the start's extraction"
report_worst_slack -max -digits 3
set sized {}
set new_cells {}
foreach inst [$block getInsts] {
    dict set sized [$inst getName] [$inst getMaster]
    if {![dict exists $start_cells [$inst getName]]} {
        dict set new_cells [$inst getName] 1
    }
}
repair_setup_extracted $extraction 0.1 $new_cells 0
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The new cells and buffers are legalized again around the locked start cells
set eco_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend eco_cells $inst
    }
}
puts "ECO: [expr {[llength $eco_cells] - [llength $added]}] buffers added by the electrical repair"
foreach inst $eco_cells {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $eco_cells {
    dpl::set_padding_inst $inst 0 0
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets to route again
# Every net whose pins changed. The global route gives every net new
# guides, and the detailed route routes the nets without wires.
set dirty [changed_nets]
# A net that only lost loads to the sweep keeps its wire, cut back to the
# pins that it still has (flow/sky130/eco1_trim.tcl), where the cut can
# follow the wire. Left whole, the branch to a swept pin stopped the
# detailed route (DRT-0206, trial fix-19).
set trimmed 0
set untrimmed 0
foreach name [dict keys $dirty] {
    if {![dict exists $pins_before $name]} continue
    set net [$block findNet $name]
    set before [dict get $pins_before $name]
    set lost_only 1
    foreach pin [net_pins $net] {
        if {[lsearch -exact -sorted $before $pin] < 0} {
            set lost_only 0
            break
        }
    }
    if {!$lost_only} continue
    if {[trim_wire $net]} {
        dict unset dirty $name
        incr trimmed
    } else {
        incr untrimmed
    }
}
puts "ECO: $trimmed nets that only lost loads cut back to their pins, $untrimmed routed again"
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
set destroyed 0
foreach name [dict keys $dirty] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: [dict size $dirty] nets to route, $destroyed of them routed before"
set handle [open $::build/14_eco1_cells.txt w]
foreach inst $eco_cells {
    puts $handle [$inst getName]
}
close $handle
set handle [open $::build/14_eco1_nets.txt w]
puts $handle [join [lsort [dict keys $dirty]] "\n"]
close $handle

# Only these nets are routed; every other wire is held as it stands
# (flow/sky130/eco1_hold.tcl).
route_held 14_eco1 [lmap inst $eco_cells {$inst getName}]
check_antennas -report_file $::build/reports/eco1_patch_antennas.rpt

set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
check_constraints

save_stage 14_eco1
