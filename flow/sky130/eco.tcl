# Timing and electrical ECO on the routed database
# Parasitics come from extraction of the routed wires, in a session of its
# own. Only the nets that the repair changes are routed again. The flow runs
# three rounds, ECO_FROM to ECO_TO, each on the extraction of the one before,
# and electrical.tcl then reads the last round's own extraction.
source [file join [file dirname [info script]] setup.tcl]

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set extracted [list slow $::build/${from}_slow.spef fast $::build/${from}_fast.spef]
load_stage $from $extracted
set block [ord::get_db_block]

file mkdir $::build/reports
puts "Routed, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -violators

# Cells and nets as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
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

# Repair
# Timing is repaired on the extracted parasitics. Slew and capacitance are
# mended by upsizing the driver of each net over its limit, which leaves the
# net's extracted wire valid. repair_design is not used here: on the
# extraction alone it gives the nets that it makes wire-load parasitics
# (EST-0027) and put a clkbuf_1 on 140 fF of routed wire in a trial, the
# placement estimate cannot be read under the extraction (EST-0104), and on
# the estimate alone it saw 14 of the 97 pins over, since the extracted wire
# was up to 2.4 times the estimate.
# Each driver gets the smallest drive of its cell family that brings its
# worst pin 30% under the limit, or the largest there is (20% left route-8's
# second round 0.01 to 0.02 ns over on nets that it routed again). The test pins are
# released, so that the scan_enable tree is seen too.
proc upsize_drivers {} {
    tee -quiet -variable report {
        report_check_types -max_slew -max_capacitance -violators
    }
    set needs {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit value]} {
            if {[string match *VIOLATED* $line]} {
                error "unparsed violation: $line"
            }
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} continue
        set inst [get_full_name [get_cells -of_objects $driver]]
        set ratio [expr {$value / (0.7 * $limit)}]
        if {![dict exists $needs $inst] || [dict get $needs $inst] < $ratio} {
            dict set needs $inst $ratio
        }
    }

    # Register clock pins are held to 0.21 ns at ss, the sign-off's 150 ps
    # at tt with some margin: route-8's final layout had 18 register clock
    # pins over 150 ps at tt (worst 242 ps, 0.375 ns at ss), on three leaf
    # nets of 1 to 10 registers that spread over 300 to 570 um once routed.
    # The ratio of tt to ss slew on those pins was 1.35 to 1.63.
    set clock_limit 0.21
    foreach pin [sta::all_registers -clock_pins] {
        set value [get_property $pin slew_max]
        if {$value eq "" || $value <= $clock_limit} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} continue
        set inst [get_full_name [get_cells -of_objects $driver]]
        set ratio [expr {$value / (0.7 * $clock_limit)}]
        if {![dict exists $needs $inst] || [dict get $needs $inst] < $ratio} {
            dict set needs $inst $ratio
        }
    }
    set resized 0
    set stuck {}
    dict for {inst ratio} $needs {
        set master [get_property [get_cells $inst] ref_name]
        if {![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $master -> family size]} {
            lappend stuck $inst
            continue
        }
        set sizes {}
        foreach cell [get_lib_cells -quiet */${family}_*] {
            if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $cell] -> drive] && ![get_property $cell dont_use]} {
                lappend sizes $drive
            }
        }
        set choice ""
        foreach drive [lsort -integer -unique $sizes] {
            if {$drive <= $size} continue
            set choice $drive
            if {$drive >= $size * $ratio} break
        }
        if {$choice eq ""} {
            lappend stuck $inst
            continue
        }
        replace_cell [get_cells $inst] [lindex [get_lib_cells */${family}_$choice] 0]
        incr resized
    }
    puts "ECO sizing: [dict size $needs] drivers over a limit, $resized upsized, [llength $stuck] at their largest"

    # A driver at its largest drive hands its net to buffers. A buffer
    # beside the driver only moves the long wire to the next cell: in
    # route-8 a buf_8 put beside the scan_enable port buffer still drove
    # 1.7 mm to the root of its fanout tree (0.95 ns at ss). So loads that
    # spread over more than 300 um are split in halves along the longer
    # side, each half of two or more loads behind a buffer at its centre;
    # otherwise one buffer stands midway between the driver and the loads'
    # centre. Data nets get buf_16, clock nets clkbuf_16; a clock net of
    # four or more loads is split in halves however far they spread, since
    # a buffer beside a compact leaf would drive the same load.
    foreach inst $stuck {
        set cell [get_cells $inst]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set net [get_nets -of_objects $output]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        set buffer sky130_fd_sc_hd__buf_16
        if {[regexp {__(clkbuf|clkdlybuf|sdlclkp|dlclkp)} [get_property $cell ref_name]]} {
            set buffer sky130_fd_sc_hd__clkbuf_16
        }
        set points {}
        foreach load $loads {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] lx ly
            lappend points [list $lx $ly $load]
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        set groups {}
        set clock [regexp {clkbuf} $buffer]
        if {[llength $points] >= 4 && (max($width, $height) > 300 || $clock)} {
            set axis [expr {$width >= $height ? 0 : 1}]
            set sorted [lsort -integer -index $axis $points]
            set half [expr {[llength $sorted] / 2}]
            foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
                set gx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group])}]
                set gy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
                lappend groups [list $gx $gy [lmap point $group {lindex $point 2}]]
            }
            set where "at the centres of two halves"
        } else {
            set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
            lappend groups [list [expr {($x + $cx) / 2}] [expr {($y + $cy) / 2}] $loads]
            set where "midway to its loads"
        }
        set index 0
        set driver [sta::sta_to_db_inst $cell]
        if {$clock && [regexp {__clkbuf_} [get_property $cell ref_name]] && [llength $groups] > 1} {
            # A clock buffer is replaced by a copy for each half, on its own
            # input net, so that its sinks keep their level in the tree
            set block [ord::get_db_block]
            set input [[$driver findITerm A] getNet]
            foreach group $groups {
                lassign $group gx gy pins
                set name "eco_driver_[$driver getId]_$index"
                incr index
                set copy [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
                $copy setLocation [expr {int($gx)}] [expr {int($gy)}]
                $copy setPlacementStatus PLACED
                set copy_net [odb::dbNet_create $block ${name}_net]
                $copy_net setSigType CLOCK
                [$copy findITerm A] connect $input
                [$copy findITerm X] connect $copy_net
                foreach pin $pins {
                    set iterm [sta::sta_to_db_pin $pin]
                    $iterm disconnect
                    $iterm connect $copy_net
                }
            }
            set old_net [[$driver findITerm X] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
            puts "ECO sizing: $inst at its largest drive, replaced by a clkbuf_16 at the centre of each half of its [llength $loads] loads"
            incr resized
            continue
        }
        foreach group $groups {
            lassign $group gx gy pins
            set name "eco_driver_[$driver getId]_$index"
            incr index
            insert_buffer -buffer_cell $buffer -net $net -load_pins $pins \
                -location [list [expr {$gx / 1000.0}] [expr {$gy / 1000.0}]] -buffer_name $name -net_name ${name}_net
        }
        puts "ECO sizing: $inst at its largest drive, [llength $groups] [string range $buffer 17 end] $where for its [llength $loads] loads"
        incr resized
    }
    return $resized
}

proc repair_electrical {} {
    unset_case_analysis [get_ports {scan_enable test_mode}]
    set changed 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set resized [upsize_drivers]
        if {!$resized} break
        incr changed $resized
    }
    set_case_analysis 0 [get_ports {scan_enable test_mode}]
    return $changed
}

# The margin is the specification's hold target of 0.05 ns with a little
# over; at 0.02 route-10's hold came out at +0.023 ns at ff.
proc repair_hold {} {
    unset_case_analysis [get_ports scan_enable]
    repair_timing -hold -hold_margin 0.06
    set_case_analysis 0 [get_ports scan_enable]
}

# Slew and capacitance are mended first: a buffer that the sizing put on a
# clock net after the hold repair delayed three SRAM gates in route-5 and
# left 45 to 60 SRAM input pins at -0.14 ns of hold. Hold is repaired again
# if the sizing after the timing repair changed anything.
remove_fillers

# Clock balance on the extraction
# The clock tree stage balances the leaves on the placement estimate, and
# routing moves them by different amounts (route-9's trial: the ungated
# registers' 0.25 ns of spread became 0.47 ns once routed). Each round pads
# the early leaves again on the extracted parasitics, and brings the fit's
# branch back towards 0.4 ns after the registers' mean if it is early.
source [file join [file dirname [info script]] clock_branches.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
sta::worst_slack_cmd max
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![ungated $iterm]} continue
    if {[catch {core_arrival [get_full_name $pin]}]} continue
    lappend register_pins [get_full_name $pin]
}
set fit_root [$block findInst clock_skew_fit_root]
if {$fit_root eq "NULL" || ![llength $register_pins]} {
    error "no fit branch or no ungated core_clk register"
}
puts [format "ECO clock: registers' mean %.3f ns at ss before the balance" [mean_arrival $register_pins]]

# Leaf sizing
# Lightly loaded clkbuf_16 leaves become clkbuf_8 or clkbuf_4 where the
# extraction shows their pins within 0.17 ns at ss as the smaller cell
# (clock_report.tcl). The balance and the repairs below then see the new
# arrivals, and a pin that routing takes over 0.21 ns gets its driver
# sized up again by the electrical repair.
size_clock_leaves 0.17
sta::worst_slack_cmd max

# Late gate branches
# The balance below can only delay, so a gate's branch that routing made
# late as a whole would pull every other leaf up to it. In route-12's
# trial the coefficient registers' branch, within 0.06 ns of the mean on
# the estimate, came 0.37 ns after it once routed. A branch more than
# 60 ps after its aim loses the delay cell ahead of its gate, has it
# swapped for a faster one, or has its branch buffer moved up to the net
# that feeds its tap's driver, whichever leaves the smallest error. In the
# trial both rounds found the branch 0.17 to 0.20 ns late behind a 0.45 ns
# delay cell, which neither taking it away nor moving up would have bettered.
set registers_mean [mean_arrival $register_pins]
measure_delay_cells
foreach gate [$block getInsts] {
    if {![is_gate $gate]} continue
    set aim 0.0
    if {[string match *sdlclkp_4 [[$gate getMaster] getName]] || [string match u_delay_line_gate/* [$gate getName]]} {
        set aim -0.05
    }
    set error [expr {[mean_arrival [branch_sinks $gate]] - $registers_mean - $aim}]
    if {$error <= 0.06} continue
    set ahead [clock_driver_of [$gate findITerm CLK]]
    set branch $ahead
    while {$branch ne "" && ![string match clock_branch_* [$branch getName]] ||
           ($branch ne "" && [string match clock_branch_*_delay_* [$branch getName]])} {
        set branch [clock_driver_of [$branch findITerm [clock_input $branch]]]
    }
    set delay_gain 0.0
    if {$ahead ne "" && $ahead ne $branch && [regexp {clkdlybuf|clkbuf_(1|2)$} [[$ahead getMaster] getName]]} {
        set delay_gain [expr {[core_arrival [inst_pin $ahead X]] - [core_arrival [inst_pin $ahead A]]}]
    }
    set tap_gain 0.0
    if {$branch ne ""} {
        set tap [clock_driver_of [$branch findITerm A]]
        if {$tap ne "" && [regexp {__clkbuf_} [[$tap getMaster] getName]] &&
            [clock_driver_of [$tap findITerm A]] ne ""} {
            set tap_gain [expr {[core_arrival [inst_pin $tap X]] - [core_arrival [inst_pin $tap A]]}]
        }
    }
    # Options: no change, the delay cell ahead of the gate taken away or
    # swapped for a faster one, or the branch buffer moved up
    set best [list [expr {abs($error)}] none]
    if {$delay_gain > 0} {
        if {abs($error - $delay_gain) < [lindex $best 0]} {
            set best [list [expr {abs($error - $delay_gain)}] remove]
        }
        foreach {master delay} $::branch_delay_cells {
            if {$delay >= $delay_gain || $master eq [[$ahead getMaster] getName]} continue
            set left [expr {abs($error - ($delay_gain - $delay))}]
            if {$left < [lindex $best 0]} {
                set best [list $left swap $master]
            }
        }
    }
    if {$tap_gain > 0 && abs($error - $tap_gain) < [lindex $best 0]} {
        set best [list [expr {abs($error - $tap_gain)}] move]
    }
    set action "left as it is"
    switch [lindex $best 1] {
        remove {
            set iterm [$gate findITerm CLK]
            set output [$iterm getNet]
            $iterm disconnect
            $iterm connect [[$ahead findITerm A] getNet]
            set action [format "%s (%.3f ns) ahead of it removed" [$ahead getName] $delay_gain]
            odb::dbInst_destroy $ahead
            odb::dbNet_destroy $output
        }
        swap {
            set master [lindex $best 2]
            set action [format "%s (%.3f ns) ahead of it swapped for a %s" [$ahead getName] $delay_gain $master]
            $ahead swapMaster [[ord::get_db] findMaster $master]
        }
        move {
            set iterm [$branch findITerm A]
            set parent [[$tap findITerm A] getNet]
            $iterm disconnect
            $iterm connect $parent
            set action [format "%s moved up from %s to %s (%.3f ns earlier)" [$branch getName] [$tap getName] [$parent getName] $tap_gain]
        }
    }
    puts [format "ECO clock: %s branch %+.3f ns after its aim, %s" [$gate getName] $error $action]
}
sta::worst_slack_cmd max
# The last round balances within 0.1 ns. In route-12's trial two rounds
# within 0.2 ns left 0.458 ns of skew, and a third within 0.1 ns 0.371 ns,
# for 44 more delay cells and no more hold cells.
set window [expr {$to eq "13_eco" ? 0.1 : 0.2}]
balance_clock_leaves core_clk $window {} "" 1 clock_${to}_balance
sta::worst_slack_cmd max

# The fit's offset counts from the mean of every other core_clk register,
# as check-layout-final measures it
set other_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_fit/product* $name] || [catch {core_arrival $name}]} continue
    lappend other_pins $name
}
set register_pins $other_pins
set mean [mean_arrival $register_pins]
set fit_offset [expr {[mean_arrival [branch_sinks $fit_root]] - $mean}]
set error [expr {0.4 - $fit_offset}]
measure_delay_cells
puts [format "ECO clock: registers' mean %.3f ns, fit branch %+.3f ns after it" $mean $fit_offset]
set ahead [clock_driver_of [$fit_root findITerm A]]
if {$error < -0.06 && $ahead ne "" && [regexp {clkdlybuf|clkbuf_(1|2)$} [[$ahead getMaster] getName]]
    && [regexp {^clock_.*(fit_delay|_delay_[0-9]+)$} [$ahead getName]]} {
    # Late behind a delay cell of an earlier round or of the tree stage: the
    # cell goes, or is swapped for a faster one, if that leaves a smaller
    # error. In route-12's trial the fit came 0.50 to 0.54 ns after the
    # mean behind a 0.3 ns clkbuf_1 that taking away would have made early.
    set delay [expr {[core_arrival [inst_pin $ahead X]] - [core_arrival [inst_pin $ahead A]]}]
    set best [list [expr {abs($error)}] none]
    if {abs($error + $delay) < [lindex $best 0]} {
        set best [list [expr {abs($error + $delay)}] remove]
    }
    foreach {master faster} $::branch_delay_cells {
        if {$faster >= $delay || $master eq [[$ahead getMaster] getName]} continue
        if {abs($error + $delay - $faster) < [lindex $best 0]} {
            set best [list [expr {abs($error + $delay - $faster)}] swap $master]
        }
    }
    if {[lindex $best 1] eq "remove"} {
        set iterm [$fit_root findITerm A]
        set input [[$ahead findITerm A] getNet]
        set output [$iterm getNet]
        $iterm disconnect
        $iterm connect $input
        puts [format "ECO clock: %s (%.3f ns) ahead of the fit branch removed" [$ahead getName] $delay]
        odb::dbInst_destroy $ahead
        odb::dbNet_destroy $output
    } elseif {[lindex $best 1] eq "swap"} {
        puts [format "ECO clock: %s (%.3f ns) ahead of the fit branch swapped for a %s" [$ahead getName] $delay [lindex $best 2]]
        $ahead swapMaster [[ord::get_db] findMaster [lindex $best 2]]
    }
} elseif {$error > 0.06} {
    set choice ""
    set best $error
    foreach {master delay} $::branch_delay_cells {
        if {abs($error - $delay) < $best} {
            set best [expr {abs($error - $delay)}]
            set choice $master
        }
    }
    if {$choice ne ""} {
        set iterm [$fit_root findITerm A]
        lassign [$fit_root getLocation] x y
        add_clock_cell $iterm [$iterm getNet] $choice clock_${to}_fit_delay $x $y
        sta::worst_slack_cmd max
        puts [format "ECO clock: %s ahead of the fit branch, now %+.3f ns after the mean" $choice \
            [expr {[mean_arrival [branch_sinks $fit_root]] - [mean_arrival $register_pins]}]]
    }
}

repair_electrical
repair_timing -setup -setup_margin 0.02 -max_passes 10
repair_hold
if {[repair_electrical]} {
    repair_hold
}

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
# A changed cell that abutted an untouched one covered the only access
# point of its neighbour's pin (DRT-1231 on a reset pin), so changed cells
# keep a site free on each side.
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
# Every net of a changed cell and every net whose pins changed, or with
# ECO_FULL_ROUTE every net. An incremental route can stop on a pin without
# access point (DRT-1231) on a net it was not given: route-3's routed
# database stopped there even with nothing changed, and route-5's on flop
# reset pins. The flow then runs the round again in a new session with the
# nets of those pins (ECO_ACCESS_PINS) routed afresh too, and takes the full
# route only after three such tries. A detailed route run again in the same
# session after that error stalled at 757 violations.
set dirty {}
if {[info exists ::env(ECO_FULL_ROUTE)]} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set dirty [$net getName] 1
        }
    }
}
if {[info exists ::env(ECO_ACCESS_PINS)]} {
    # Split on spaces, since the names keep the database's backslashes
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
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set dirty [[$iterm getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set dirty $name 1
    }
}
set destroyed 0
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: [dict size $dirty] nets to route again, $destroyed routed ones among them"

# Guides
# The incremental global route cannot follow a repair on placement
# estimates (EST-0104), so the whole design gets new guides, with the global
# route stage's settings. The detailed route keeps every wire that stands
# and routes only the nets without one.
if {[dict size $dirty]} {
    set_global_routing_layer_adjustment met1 0.5
    set_global_routing_layer_adjustment met2 0.4
    set_global_routing_layer_adjustment met3 0.25
    set_global_routing_layer_adjustment met4 0.15
    global_route -congestion_iterations 50 -congestion_report_file $::build/reports/${to}_congestion.rpt
    detailed_route \
        -output_drc $::build/reports/${to}_drc.rpt \
        -droute_end_iter 64 \
        -drc_report_iter_step 5 \
        -verbose 1
    for {set round 0} {$round < 3} {incr round} {
        if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10]} break
        detailed_route \
            -output_drc $::build/reports/${to}_drc.rpt \
            -droute_end_iter 64 \
            -drc_report_iter_step 5 \
            -verbose 1
    }
}
check_antennas -report_file $::build/reports/${to}_antennas.rpt

# The tie cells' padding serves the legalizer only: filler beside them is
# clean, as in the routed stage.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
check_constraints

save_stage $to

# The stage's timing and electrical state is read from a fresh extraction
# in a session of its own (electrical.tcl): extracted in this session, the
# parasitics did not replace those of the nets that the repair had made.
