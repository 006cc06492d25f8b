# Clock arrivals at the registers and SRAMs, and the SRAM clock balance

# Slow-corner arrival of a clock pin in ns, midway between early and late
proc clock_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        return [expr {[dict get $corners slow] * 1e9}]
    }
    error "no clock arrives at [get_full_name $pin]"
}

# Mean arrival at the registers that capture an SRAM's read data
proc capture_arrival {macro} {
    set total 0.0
    set count 0
    set paths [find_timing_paths -from [get_pins $macro/clk0] -group_path_count 100 -endpoint_path_count 1 -corner slow]
    foreach path $paths {
        set register [get_cells -of_objects [get_property $path endpoint]]
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin eq ""} continue
        set total [expr {$total + [clock_arrival $clock_pin]}]
        incr count
    }
    if {$count == 0} {
        error "no register captures the read data of $macro"
    }
    return [expr {$total / $count}]
}

proc sram_macros {} {
    return [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
}

proc report_clock_arrivals {title} {
    puts "$title: clock arrivals at the slow corner, ns"
    set arrivals [::clock_arrival::latencies]
    dict for {clock pins} $arrivals {
        set times {}
        dict for {pin corners} $pins {
            lappend times [expr {[dict get $corners slow] * 1e9}]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "  %-9s %5d sinks  min %.3f  mean %.3f  max %.3f" $clock [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
    foreach macro [sram_macros] {
        set name [get_full_name $macro]
        puts [format "  %-28s clk0 %.3f  capture %.3f" $name [clock_arrival [get_pins $name/clk0]] [capture_arrival $name]]
    }
}

# SRAM clock pins
# Each SRAM's clock pin is driven by its own clock gate, placed beside the
# pin, and the gate is a sink of the register tree like any other. A clock
# pin that is still on the free clock would get a tree of its own from the
# tree builder, up to 0.6 ns apart from the registers beside it, so such a
# pin is taken off the clock before the tree is built and joined after it to
# the leaf net of the nearest register that captures its read data.
proc clock_gate_driven {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal] && [regexp {dlclkp} [[[$candidate getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc detach_macro_clocks {} {
    set detached {}
    foreach macro [sram_macros] {
        set clock_iterm [[sta::sta_to_db_inst $macro] findITerm clk0]
        if {[clock_gate_driven $clock_iterm]} {
            puts [format "  %-28s gated by %s" [get_full_name $macro] [[$clock_iterm getNet] getName]]
            continue
        }
        set pin_box [$clock_iterm getBBox]
        set nearest ""
        set best 1e30
        set paths [find_timing_paths -from [get_pins [get_full_name $macro]/clk0] -group_path_count 100 -endpoint_path_count 1 -corner slow]
        foreach path $paths {
            set register [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
            if {[$register findITerm CLK] eq "NULL"} continue
            set box [$register getBBox]
            set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
            if {$distance < $best} {
                set best $distance
                set nearest $register
            }
        }
        if {$nearest eq ""} {
            error "no register captures the read data of [get_full_name $macro]"
        }
        $clock_iterm disconnect
        dict set detached $clock_iterm $nearest
        puts [format "  %-28s joins the leaf of %s" [get_full_name $macro] [$nearest getName]]
    }
    return $detached
}

proc attach_macro_clocks {detached} {
    dict for {clock_iterm register} $detached {
        $clock_iterm connect [[$register findITerm CLK] getNet]
    }
}

# Leaf balancing
# The tree builder leaves core_clk's register leaves spread over 0.7 ns at
# ss, from unequal loads on its last H-tree level, and the clock-gate
# branches 0.4 to 0.6 ns early. Each leaf driver (the buffer or clock gate whose net
# reaches registers or SRAM clock pins) that is early gets clock delay cells
# ahead of it, until every leaf lies within the window below the latest.
# The delays are measured after each pass, so a pass never overshoots by
# more than one cell's error.
set ::clock_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
}

proc leaf_arrivals {clock {skip_gates {}}} {
    sta::worst_slack_cmd max
    set leaves {}
    set pins [sta::all_registers -clock_pins]
    foreach macro [sram_macros] {
        lappend pins [get_pins [get_full_name $macro]/clk0]
    }
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times $clock slow]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || [$driver isBlock] || [string match clock_skew_fit* [$driver getName]]} continue
        if {[llength $skip_gates] && [lsearch -exact $skip_gates [gate_above $driver]] >= 0} continue
        dict lappend leaves $driver [expr {[dict get $times $clock slow] * 1e9}]
    }
    return $leaves
}

# The clock gate above a clock cell, or "" on the free clock
proc gate_above {inst} {
    while {$inst ne ""} {
        if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
            return $inst
        }
        set inst [clock_parent $inst]
    }
    return ""
}

proc cell_delay {inst} {
    set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
    set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]
    set times {}
    foreach pin [list [$inst getName]/$input [$inst getName]/$output] {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
        dict for {clock corners} $arrival {
            lappend times [expr {[dict get $corners slow] * 1e9}]
        }
    }
    return [expr {[lindex $times 1] - [lindex $times 0]}]
}

# A driver of both registers and further clock cells is no leaf: delay
# ahead of it would also move the leaves below it.
proc drives_clock_cells {driver} {
    set output [expr {[$driver findITerm X] ne "NULL" ? "X" : "GCLK"}]
    foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {clkbuf|clkdlybuf|clkinv|dlclkp} $master]} {
            return 1
        }
    }
    return 0
}

# The clock cell that drives a clock cell's input, or "" at a port
proc clock_parent {inst} {
    set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set parent [$candidate getInst]
            if {[regexp {clkbuf|clkdlybuf|clkinv|dlclkp} [[$parent getMaster] getName]]} {
                return $parent
            }
            return ""
        }
    }
    return ""
}

# Such a driver's registers get a buffer of their own, which the next pass
# treats as a leaf.
proc split_leaf {driver} {
    set output [expr {[$driver findITerm X] ne "NULL" ? "X" : "GCLK"}]
    set net [[$driver findITerm $output] getNet]
    set sinks {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {clkbuf|clkdlybuf|clkinv|dlclkp} $master]} {
            lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lassign [[$iterm getInst] getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
    }

    # The new buffer stands at the centre of its registers. Placed at the
    # old driver, one such buffer of route-8 drove a register 406 um away.
    set x [expr {$sx / [llength $sinks] / 1000.0}]
    set y [expr {$sy / [llength $sinks] / 1000.0}]
    set name "clock_leaf_[$driver getId]"
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [get_nets [$net getName]] -load_pins $sinks \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
}

# Leaf sizing on the routed database
# Every leaf is built as a clkbuf_16, since the placement estimate cannot
# tell which leaves a smaller cell would serve: built as clkbuf_8 on the
# estimate, route-5's leaves left 97 register clock pins over the
# sign-off's 150 ps at tt. Route-13's 406 clkbuf_16 leaves drew 7.9 mW of
# its 8.69 mW clock power, and on route-12's final extraction 263 of 365
# register leaves kept their pins within 0.17 ns at ss as clkbuf_8, with
# their arrivals moved by -0.06 to +0.06 ns (the smaller input load
# speeds up the net above). So on the extraction each clkbuf_16 that
# drives only register and latch clock pins becomes the smallest of
# clkbuf_4 and clkbuf_8 that keeps every pin on its net within the given
# slew at ss (0.21 ns is the electrical repair's limit, which sizes a
# driver back up over it) and its pins' mean arrival no later than the
# latest leaf's before the change, so that no leaf sets a new top.
# Candidates are swapped together, judged, and those that fail go to the
# next size, with the timing updated once for each size.
proc leaf_pins_state {driver} {
    set times {}
    set worst 0.0
    foreach iterm [[[$driver findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match *__diode_* [[$load getMaster] getName]]} continue
        set pin [get_pins [inst_pin $load [[$iterm getMTerm] getName]]]
        set slew [get_property $pin slew_max]
        if {$slew ne ""} {
            set worst [expr {max($worst, $slew)}]
        }
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival core_clk slow]} {
            lappend times [expr {[dict get $arrival core_clk slow] * 1e9}]
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $worst]
}

proc size_clock_leaves {slew_limit} {
    set db [ord::get_db]
    set leaves [leaf_arrivals core_clk]
    set latest 0.0
    set undecided {}
    dict for {driver times} $leaves {
        set latest [expr {max($latest, [tcl::mathop::+ {*}$times] / [llength $times])}]
        if {[[$driver getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16" || [drives_clock_cells $driver]} continue
        set registers 1
        foreach iterm [[[$driver findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getInst] isBlock]} {
                set registers 0
            }
        }
        if {$registers} {
            lappend undecided $driver
        }
    }
    set candidates [llength $undecided]
    set sized {}
    foreach size {4 8 16} {
        set master [$db findMaster sky130_fd_sc_hd__clkbuf_$size]
        foreach driver $undecided {
            $driver swapMaster $master
        }
        sta::worst_slack_cmd max
        if {$size == 16} break
        set failed {}
        foreach driver $undecided {
            set state [leaf_pins_state $driver]
            if {$state ne "" && [lindex $state 1] <= $slew_limit && [lindex $state 0] <= $latest} {
                dict incr sized $size
            } else {
                lappend failed $driver
            }
        }
        set undecided $failed
    }
    set summary [join [lmap {size count} $sized {string cat "$count clkbuf_$size"}] ", "]
    puts [format "Clock leaf sizing: %d clkbuf_16 register leaves, %s; %d stay clkbuf_16 (latest leaf %.3f ns, slew limit %.2f ns at ss)" \
        $candidates [expr {$summary eq "" ? "none smaller" : $summary}] [llength $undecided] $latest $slew_limit]
    return [expr {$candidates - [llength $undecided]}]
}

# Balances the leaves to within the window below a goal, which is worked
# out from the leaves unless given, and returns the goal
# On a routed database (passes 1) the parasitics are left as annotated.
proc balance_clock_leaves {clock window {skip_gates {}} {given_goal ""} {passes 6} {prefix clock_balance}} {
    set block [ord::get_db_block]
    set delays {
        sky130_fd_sc_hd__clkdlybuf4s50_1 0.80 sky130_fd_sc_hd__clkdlybuf4s25_1 0.50
        sky130_fd_sc_hd__clkdlybuf4s15_1 0.35 sky130_fd_sc_hd__clkbuf_2 0.16
        sky130_fd_sc_hd__clkbuf_1 0.12
    }
    set inserted {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        if {$passes > 1} {
            estimate_parasitics -placement
        }
        set leaves [leaf_arrivals $clock $skip_gates]
        set latest 0
        set earliest 1e9
        dict for {driver times} $leaves {
            set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
            set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$times])}]
        }

        # The delays of the cells inserted so far, as built, and on a routed
        # database those of the delay cells already in the tree
        foreach inst $inserted {
            dict lappend measured [[$inst getMaster] getName] [cell_delay $inst]
        }
        if {$passes == 1} {
            foreach inst [$block getInsts] {
                if {[string match clock_balance_* [$inst getName]] || [string match clock_branch_*_delay_* [$inst getName]]} {
                    dict lappend measured [[$inst getMaster] getName] [cell_delay $inst]
                }
            }
        }
        if {[info exists measured]} {
            dict for {master values} $measured {
                dict set delays $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            }
            unset measured
        }
        puts [format "Leaf balance %s pass %d: %d leaves, arrivals %.3f to %.3f ns" \
            $clock $pass [dict size $leaves] $earliest $latest]

        if {$pass == 1 && $given_goal ne ""} {
            set goal $given_goal
        } elseif {$pass == 1} {
            # A few late leaves would pull every other one up to them, so
            # the goal counts only leaves within 0.25 ns of the mean of all.
            set means {}
            dict for {driver times} $leaves {
                lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            }
            set average [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
            set counted {}
            foreach mean $means {
                if {$mean <= $average + 0.25} {
                    lappend counted $mean
                }
            }
            set goal [expr {[tcl::mathfunc::max {*}$counted] - $window / 2}]
            puts [format "Leaf balance %s: goal %.3f ns, %d leaves later than %.3f ns left as they are" \
                $clock $goal [expr {[llength $means] - [llength $counted]}] [expr {$average + 0.25}]]
        }
        set count 0
        set mixed 0

        # Where every leaf below a clock cell is early, the delay goes in
        # once ahead of the highest such cell rather than ahead of each
        # leaf: a clock gate whose whole branch is early gets one delay
        # cell at its clock pin. Each cell's figure is the smallest deficit
        # of the leaves below it.
        set deficits {}
        set below {}
        set parents {}
        dict for {driver times} $leaves {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set deficit [expr {$goal - $mean}]
            dict set deficits $driver $deficit
            set node $driver
            while {$node ne ""} {
                if {![dict exists $below $node] || [dict get $below $node] > $deficit} {
                    dict set below $node $deficit
                }
                if {![dict exists $parents $node]} {
                    dict set parents $node [clock_parent $node]
                }
                set node [dict get $parents $node]
            }
        }
        set targets {}
        dict for {driver deficit} $deficits {
            if {$deficit < $window / 2} continue
            if {[dict get $below $driver] < $window / 2} {
                # Its own registers are early, a clock cell below it is not
                if {$passes > 1} {
                    split_leaf $driver
                }
                incr mixed
                continue
            }
            # The climb stops below a cell whose smallest deficit no
            # delay cell fits, or the leaves under it would get none.
            set smallest [tcl::mathfunc::min {*}[dict values $delays]]
            set node $driver
            while {[dict get $parents $node] ne "" &&
                   [dict get $below [dict get $parents $node]] >= max($window / 2, $smallest)} {
                set node [dict get $parents $node]
            }
            dict set targets $node [dict get $below $node]
        }
        dict for {driver deficit} $targets {
            set choice ""
            foreach {master delay} $delays {
                if {$delay <= $deficit && ($choice eq "" || $delay > [dict get $delays $choice])} {
                    set choice $master
                }
            }
            if {$choice eq ""} continue
            set input [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]
            set iterm [$driver findITerm $input]
            lassign [$driver getLocation] x y
            set name "${prefix}_[$driver getId]_$pass"
            lappend inserted [add_clock_cell $iterm [$iterm getNet] $choice $name $x $y]
            incr count
        }
        puts "Leaf balance $clock pass $pass: $count delay cells, $mixed registers' nets split from their clock buffers"
        if {$count == 0 && $mixed == 0} break
    }
    return $goal
}
