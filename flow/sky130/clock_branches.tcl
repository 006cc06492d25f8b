# Clock gate and fit branches hung on the register tree

# Slow-corner rise arrival of core_clk at a pin, in ns
proc core_arrival {pin_name} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    if {![dict exists $times core_clk slow]} {
        error "core_clk does not reach $pin_name"
    }
    return [expr {[dict get $times core_clk slow] * 1e9}]
}

# Centre of a list of pins, in database units
proc pin_centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [pin_position $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# A pin's position: the centre of its shapes, so that an SRAM's clock pin
# counts where it is rather than at the macro's centre
proc pin_position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc clock_driver_of {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}

proc inst_pin {inst term} {
    return "[$inst getName]/$term"
}

proc clock_input {inst} {
    return [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
}

proc clock_output {inst} {
    return [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]
}

proc is_clock_cell {inst} {
    return [regexp {__(clkbuf|clkdlybuf|clkinv)_} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [regexp {__s?dlclkp_} [[$inst getMaster] getName]]
}

# Sinks (register, latch and SRAM clock pins) below a clock cell or gate,
# through buffers and further gates
proc branch_sinks {inst} {
    set sinks {}
    set queue [list [[$inst findITerm [clock_output $inst]] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[string match *__diode_* [[$load getMaster] getName]]} continue
            if {[is_clock_cell $load] || [is_gate $load]} {
                lappend queue [[$load findITerm [clock_output $load]] getNet]
            } else {
                lappend sinks [inst_pin $load [[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [core_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# The register tree: every clock buffer reached from the core_clk root net
# without passing a gate, with the arrival at its output
proc register_tree_taps {root_net} {
    sta::worst_slack_cmd max
    set root_driver ""
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_driver [$iterm getInst]
        }
    }
    set taps [list [list $root_driver $root_net [core_arrival [inst_pin $root_driver X]]]]
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {![regexp {__clkbuf_} [[$load getMaster] getName]]} continue
            if {[string match clock_branch_* [$load getName]]} continue
            set out [[$load findITerm X] getNet]
            lappend taps [list $load $out [core_arrival [inst_pin $load X]]]
            lappend queue $out
        }
    }
    return $taps
}

# The point of a tap net nearest to an instance, and its distance in um:
# a branch buffer stands there
proc nearest_point {net inst} {
    lassign [$inst getLocation] x y
    set best ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $px $py $distance]
        }
    }
    return $best
}

proc distance_um {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    return [expr {(abs($xa - $xb) + abs($ya - $yb)) / 1000.0}]
}

# The tap whose arrival plus the branch buffer's expected delay comes
# closest to the wanted arrival without passing it by more than 50 ps, with
# a small charge for distance
proc choose_tap {taps entry wanted buffer_delay} {
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap driver net arrival
        set distance [lindex [nearest_point $net $entry] 2]
        set predicted [expr {$arrival + $buffer_delay + 0.0003 * $distance}]
        if {$predicted > $wanted + 0.05} continue
        set cost [expr {$wanted - $predicted + 0.0004 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    if {$best eq ""} {
        # Nothing is early enough: the earliest tap
        foreach tap $taps {
            if {$best eq "" || [lindex $tap 2] < [lindex $best 2]} {
                set best $tap
            }
        }
    }
    return $best
}

# The entry pin of a branch (a gate's clock pin or the fit root's input)
# moves to the tap net, behind a clkbuf_8 of its own beside the tap's
# driver, so that the tap net sees one small input however far the branch
# is.
proc hang_branch {entry tap index} {
    lassign $tap driver net arrival
    lassign [nearest_point $net $entry] x y distance
    set iterm [$entry findITerm [clock_input $entry]]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect $net
    }
    set master [expr {$distance > 400 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
    add_clock_cell [$entry findITerm [clock_input $entry]] $net $master clock_branch_$index $x $y
}

# A clock cell between a net and one input pin, made in the database
# itself: insert_buffer on a net just edited stopped on EST-0104.
proc add_clock_cell {iterm net master name x y} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $iterm connect $output
    return $cell
}

# Whether a clock pin's tree reaches the port without passing a gate
proc ungated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || [is_gate $driver] || [$driver findITerm A] eq "NULL"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Clock cells left without loads once their branches have moved
proc remove_idle_clock_cells {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![is_clock_cell $inst]} continue
            set out [$inst findITerm X]
            if {$out eq "NULL"} continue
            set net [$out getNet]
            set loads 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
                        incr loads
                    }
                }
                if {[llength [$net getBTerms]]} {
                    incr loads
                }
            }
            if {$loads} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# The delay cells' figures at ss, replaced by the mean of those built
set ::branch_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.80 sky130_fd_sc_hd__clkdlybuf4s25_1 0.50
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.35 sky130_fd_sc_hd__clkbuf_2 0.16
    sky130_fd_sc_hd__clkbuf_1 0.12
}

# Branches: a list of {entry offset}, where the offset is the wanted mean
# arrival of the branch's sinks after the registers' mean. Each pass
# measures every branch and mends those more than 60 ps off: a late one
# moves to an earlier tap, an early one gets a delay cell at its entry.
# Each branch's sinks and depth below its entry (mean sink arrival less the
# entry's arrival), measured before the entry comes off the tree. An entry
# not yet on the clock is put on the root net to be measured. The builder's
# cells that fed the entries then fall idle and go.
proc detach_branches {root_net branches} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set state {}
    foreach branch $branches {
        lassign $branch entry offset
        set sinks [branch_sinks $entry]
        set iterm [$entry findITerm [clock_input $entry]]
        set input [inst_pin $entry [clock_input $entry]]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $root_net
            estimate_parasitics -placement
            sta::worst_slack_cmd max
        }
        set depth [expr {[mean_arrival $sinks] - [core_arrival $input]}]
        dict set state $entry [list $sinks $input $offset $depth]
    }
    dict for {entry entry_state} $state {
        [$entry findITerm [clock_input $entry]] disconnect
    }
    puts "Branches: [dict size $state] taken off the tree, [remove_idle_clock_cells] idle clock cells removed"
    return $state
}

# Branches are hung where their sinks' mean arrival meets the ungated
# registers' mean plus their offset
proc hang_branches {root_net register_pins state {first_index 0}} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [mean_arrival $register_pins]
    set taps [register_tree_taps $root_net]
    puts [format "Branches: registers' mean arrival %.3f ns, %d taps in the register tree" $target [llength $taps]]
    set index $first_index
    dict for {entry entry_state} $state {
        lassign $entry_state sinks input offset depth
        set wanted [expr {$target + $offset - $depth}]
        set tap [choose_tap $taps $entry $wanted 0.30]
        set distance [lindex [nearest_point [lindex $tap 1] $entry] 2]
        hang_branch $entry $tap $index
        dict set state $entry [list $sinks $input $offset $depth $index]
        puts [format "Branch %s: %d sinks, %.3f ns below its entry, entry wanted at %.3f ns, hung on %s (%.3f ns, %.0f um away)" \
            [$entry getName] [llength $sinks] $depth $wanted [[lindex $tap 1] getName] [lindex $tap 2] $distance]
        incr index
    }

    for {set pass 1} {$pass <= 8} {incr pass} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        measure_delay_cells
        set target [mean_arrival $register_pins]
        set taps [register_tree_taps $root_net]
        set mended 0
        dict for {entry entry_state} $state {
            lassign $entry_state sinks input offset depth index
            set depth [expr {[mean_arrival $sinks] - [core_arrival $input]}]
            set wanted [expr {$target + $offset - $depth}]
            set actual [core_arrival $input]
            set error [expr {$wanted - $actual}]
            puts [format "Branch pass %d %s: entry at %.3f ns, wanted %.3f, %+.3f" $pass [$entry getName] $actual $wanted $error]
            if {abs($error) <= 0.06} continue
            set buffer [[ord::get_db_block] findInst clock_branch_$index]
            set ahead [clock_driver_of [$entry findITerm [clock_input $entry]]]
            set ahead_delay 0.0
            if {[string match clock_branch_*_delay_* [$ahead getName]]} {
                set ahead_delay [expr {[core_arrival [inst_pin $ahead X]] - [core_arrival [inst_pin $ahead A]]}]
            }
            if {$error < 0 && $ahead_delay > 0.0 && abs($error + $ahead_delay) >= abs($error)} {
                # Removing the cell would leave it further off: as it is
                continue
            } elseif {$error < 0 && $ahead_delay > 0.0} {
                # Late behind a delay cell of an earlier pass: the cell goes
                set input [[$ahead findITerm A] getNet]
                set output [[$ahead findITerm X] getNet]
                set iterm [$entry findITerm [clock_input $entry]]
                $iterm disconnect
                $iterm connect $input
                puts "  [$ahead getName] removed"
                odb::dbInst_destroy $ahead
                odb::dbNet_destroy $output
            } elseif {$error < 0} {
                # Late: the branch buffer moves to an earlier tap
                set buffer_input [core_arrival [inst_pin $buffer A]]
                set delay [expr {$actual - $buffer_input}]
                set tap [choose_tap $taps $buffer $wanted $delay]
                lassign $tap driver net arrival
                if {$net eq [[$buffer findITerm A] getNet]} continue
                set iterm [$buffer findITerm A]
                $iterm disconnect
                $iterm connect $net
                lassign [nearest_point $net $entry] x y
                $buffer setLocation $x $y
                puts [format "  moved to %s (%.3f ns)" [$net getName] $arrival]
            } else {
                # The cell that leaves the smallest error, if it leaves less
                set choice ""
                set best [expr {abs($error)}]
                foreach {master delay} $::branch_delay_cells {
                    if {abs($error - $delay) < $best} {
                        set best [expr {abs($error - $delay)}]
                        set choice $master
                    }
                }
                if {$choice eq ""} continue
                lassign [$entry getLocation] x y
                set iterm [$entry findITerm [clock_input $entry]]
                add_clock_cell $iterm [$iterm getNet] $choice clock_branch_${index}_delay_$pass $x $y
                puts "  $choice ahead of it"
            }
            incr mended
        }
        if {$mended == 0} break
    }
}

# Sinks split in halves along the longer side until each group spans at
# most the given distance and holds at most the given count
proc sink_groups {iterms span count} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_position $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {[llength $iterms] < 2 || (max($width, $height) <= $span && [llength $iterms] <= $count)} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms x $xs y $ys {
        lappend keyed [list [expr {$axis ? $y : $x}] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set groups {}
    foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
        lappend groups {*}[sink_groups [lmap entry $part {lindex $entry 1}] $span $count]
    }
    return $groups
}

# One level of clkbuf_16 leaves, each at the centre of its group, all on
# the given net
proc build_leaves {net iterms span count prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set index 0
    foreach group [sink_groups $iterms $span $count] {
        lassign [pin_centre $group] x y
        set name ${prefix}_$index
        set leaf [odb::dbInst_create $block $master $name]
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block ${name}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        incr index
    }
    return $index
}

# A gate's subtree as the tree builder made it is taken apart, and its
# sinks get one level of leaves: under the gate itself, or, given a root
# cell, under that cell standing beside the gate. A root with more than 20
# leaves, or with leaves more than 400 um apart, drives them through a
# middle level of clkbuf_16, each over at most 10 leaves within 400 um. On
# route-10's placement one clkbuf_16 driving 40 leaves over 900 by 430 um
# gave them arrivals 0.54 ns apart on the estimate, and one driving 18
# leaves 790 um apart had 1.9 mm of wire once routed and 0.81 ns of slew at
# ss, over the 0.75 ns limit (route-12).
proc rebuild_gate_branch {gate span count {root_master ""}} {
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [branch_sinks $gate] {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set term [string range $pin [expr {[string last / $pin] + 1}] end]
        lappend sinks [[$block findInst $inst_name] findITerm $term]
    }
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm $sinks {
        $iterm disconnect
    }
    remove_idle_clock_cells
    set prefix [string map {/ _} [$gate getName]]
    if {$root_master ne ""} {
        set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] ${prefix}_root]
        lassign [$gate getLocation] x y
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        [$root findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_root_net]
        $net setSigType CLOCK
        [$root findITerm X] connect $net
    }
    set leaves [build_leaves $net $sinks $span $count ${prefix}_leaf]
    if {$root_master ne ""} {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        if {$leaves > 20 || max($width, $height) > 400} {
            add_mid_level $net 400 10 ${prefix}_mid
        }
    }
    return $leaves
}

# The loads of a net are split in halves along the longer side into groups
# within the given span and of at most the given count, and each group
# moves behind a clkbuf_16 at its centre
proc add_mid_level {net span count prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set index 0
    foreach group [sink_groups $loads $span $count] {
        lassign [pin_centre $group] x y
        set name ${prefix}_$index
        set mid [odb::dbInst_create $block $master $name]
        $mid setLocation $x $y
        $mid setPlacementStatus PLACED
        set mid_net [odb::dbNet_create $block ${name}_net]
        $mid_net setSigType CLOCK
        [$mid findITerm A] connect $net
        [$mid findITerm X] connect $mid_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $mid_net
        }
        incr index
    }
    return $index
}

proc measure_delay_cells {} {
    set measured {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_branch_*_delay_* [$inst getName]]} continue
        set delay [expr {[core_arrival [inst_pin $inst X]] - [core_arrival [inst_pin $inst A]]}]
        dict lappend measured [[$inst getMaster] getName] $delay
    }
    dict for {master delays} $measured {
        dict set ::branch_delay_cells $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
}

# Each branch's sinks against the registers' mean, at ss on the placement
# estimate
proc report_branches {register_pins branches} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [mean_arrival $register_pins]
    puts [format "Branches: ungated registers' mean arrival %.3f ns at ss" $target]
    foreach branch $branches {
        lassign $branch entry offset
        set times [lmap pin [branch_sinks $entry] {core_arrival $pin}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set error [expr {$mean - $target - $offset}]
        puts [format "Branch %-36s %4d sinks  %.3f to %.3f, mean %+.3f after the registers, planned %+.3f%s" \
            [$entry getName] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {$mean - $target}] $offset [expr {abs($error) > 0.06 ? ", off by [format %+.3f $error]" : ""}]]
    }
}
