# Clock trees, then setup and hold repair against the built trees
source [file join [file dirname [info script]] setup.tcl]

load_stage 7_placed

source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]
estimate_parasitics -placement
set detached [detach_macro_clocks]
set block [ord::get_db_block]

# Clock slew
# The tree builder stops splitting a region at 15 sinks however large the
# region is. On route-6's placement the clock gates' tree ended in two
# clkbuf_8 nets of 7 and 18 loads across about 1 by 1 mm (1.7 ns of slew at
# ss, estimated), and two leaves of the coefficient registers ran 690 um
# (0.19 ns at tt against the sign-off's 150 ps at register clock pins,
# 0.28 ns at ss). A clock net is mended here, before the leaves are
# balanced, where a register or latch clock pin on it sees more than the
# first limit at ss on the placement estimate (0.22 ns, about 150 ps at tt)
# or any pin more than the second (0.65 ns, against the 0.75 ns limit at
# ss; the register tree's inner nets, up to 0.61 ns here, routed within the
# limit in route-5, and splitting them made the whole tree 1.3 ns later in
# a trial on route-6's placement): a net wider than the given span is split in halves along its longer side, each half
# behind a clkbuf_16 at its centre, down to that span; a clkbuf driver
# smaller than clkbuf_16 is upsized; a delay cell or a clock gate gets a
# clkbuf_16 behind it for all its loads.
proc clock_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock network: the nets from every register, latch, clock gate and
# SRAM clock pin back through buffers and gates to the clock ports. A
# clkbuf can drive a data net too (the timing repair uses them), so the
# network is traced rather than taken from the drivers' cells.
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set pin ""
        if {[[$inst getMaster] isBlock]} {
            set pin clk0
        } elseif {[regexp {__s?dlclkp_} $master]} {
            set pin CLK
        }
        if {$pin eq ""} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        set driver [clock_net_driver $net]
        if {$driver eq "" || ![regexp {__(clkbuf|clkdlybuf|buf|sdlclkp|dlclkp)_} [[$driver getMaster] getName]]} continue
        foreach input {A CLK} {
            set iterm [$driver findITerm $input]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return [dict values $seen]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc split_clock_net {net loads span} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu 1000.0
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {[llength $loads] < 2 || max($width, $height) <= $span} {
        return 0
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$axis ? $y : $x}] $iterm $x $y]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set added 0
    foreach group [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
        # A single load stays on the net: a buffer beside it would only
        # add delay.
        if {[llength $group] < 2} continue
        set pins {}
        set group_loads {}
        set sx 0
        set sy 0
        foreach entry $group {
            lassign $entry key iterm x y
            lappend pins [get_pins [iterm_name $iterm]]
            lappend group_loads $iterm
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {$sx / [llength $group] / $dbu}]
        set cy [expr {$sy / [llength $group] / $dbu}]
        set name "clock_split_${::clock_split_count}"
        incr ::clock_split_count
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] \
            -load_pins $pins -location [list $cx $cy] -buffer_name $name -net_name ${name}_net]
        incr added
        set inst [sta::sta_to_db_inst [get_cells $buffer]]
        set added [expr {$added + [split_clock_net [[$inst findITerm X] getNet] $group_loads $span]}]
    }
    return $added
}

set ::clock_split_count 0
# One pass only: in a trial on route-6's tree, the slews read again in the
# same session after the changes were those of the nets before them (0.36 ns
# on a net that report_dcalc gave 0.22), so the result is judged by the
# next stage, in a session of its own.
proc repair_clock_slew {register_limit limit span title} {
    estimate_parasitics -placement
    set slow {}
    foreach net [clock_network_nets] {
        set inst [clock_net_driver $net]
        if {$inst eq "" || ![regexp {__(clkbuf|clkdlybuf|sdlclkp|dlclkp)} [[$inst getMaster] getName]]} continue
        set worst 0
        set worst_register 0
        foreach load [clock_net_loads $net] {
            set slew [get_property [get_pins [iterm_name $load]] slew_max]
            if {$slew eq ""} continue
            set worst [expr {max($worst, $slew)}]
            set load_inst [$load getInst]
            if {![$load_inst isBlock] && ![regexp {__(clkbuf|clkdlybuf|sdlclkp|dlclkp)} [[$load_inst getMaster] getName]]} {
                set worst_register [expr {max($worst_register, $slew)}]
            }
        }
        if {$worst_register > $register_limit || $worst > $limit} {
            lappend slow [list $net $inst $worst_register $worst]
        }
    }
    puts [format "Clock slew %s: %d clock nets over %.2f ns at a register or %.2f ns at any pin, at ss" \
        $title [llength $slow] $register_limit $limit]
    # Drivers are upsized after every split: an insert_buffer after a swap
    # or a replace_cell stopped on an inconsistent parasitics estimate
    # (EST-0104).
    set upsize {}
    foreach entry $slow {
        lassign $entry net inst worst_register worst
        set master [[$inst getMaster] getName]
        set loads [clock_net_loads $net]
        set actions {}
        if {[regexp {__clkbuf_([0-9]+)$} $master -> size] && $size < 16} {
            lappend upsize $inst
            lappend actions "upsized"
        }
        # A register leaf becomes several leaves on its own input net, so
        # that its registers keep their level. Split behind new buffers, as
        # route-8's were, a leaf's registers came one level later.
        set leaf [regexp {__clkbuf_} $master]
        foreach load $loads {
            set load_inst [$load getInst]
            if {[$load_inst isBlock] || [is_clock_cell $load_inst] || [is_gate $load_inst]} {
                set leaf 0
            }
        }
        if {$leaf} {
            set input [[$inst findITerm A] getNet]
            set name [$inst getName]
            foreach load $loads {
                $load disconnect
            }
            set upsize [lsearch -all -inline -not -exact $upsize $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            puts [format "Clock slew: %s, %d loads, %.3f ns at a register: replaced by %d leaves" \
                $name [llength $loads] $worst_register [build_leaves $input $loads 150 16 ${name}_part]]
            continue
        }
        set added [split_clock_net $net $loads $span]
        if {$added} {
            lappend actions "split by $added clkbuf_16"
        } elseif {![regexp {__clkbuf_} $master]} {
            set pins [lmap iterm $loads {get_pins [iterm_name $iterm]}]
            lassign [$inst getLocation] x y
            set name "clock_split_${::clock_split_count}"
            incr ::clock_split_count
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] \
                -load_pins $pins -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name $name -net_name ${name}_net
            lappend actions "a clkbuf_16 behind $master"
        }
        if {![llength $actions]} {
            lappend actions "left as it is"
        }
        puts [format "Clock slew: %s, %d loads, %.3f ns at a register, %.3f ns at any pin: %s" \
            [$net getName] [llength $loads] $worst_register $worst [join $actions ", "]]
    }
    foreach inst $upsize {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    }
    estimate_parasitics -placement
}


# Clock gates
# A gate that clocks no SRAM moves to the centre of its registers, so that
# its branch starts where its loads are. An SRAM's gate stays beside the
# SRAM's clock pin and becomes an sdlclkp_4, which drives the branch's
# leaves itself.
foreach gate [$block getInsts] {
    if {![is_gate $gate]} continue
    set loads [clock_net_loads [[$gate findITerm GCLK] getNet]]
    if {[lsearch -exact [lmap load $loads {[$load getInst] isBlock}] 1] >= 0} {
        $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
        continue
    }
    lassign [pin_centre $loads] x y
    $gate setLocation $x $y
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Fit products
# They get a branch of their own after the tree is built, so they are off
# the clock while the tree builder runs.
set fit_pins {}
foreach inst [$block getInsts] {
    if {![string match u_fit/product* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend fit_pins $pin
    $pin disconnect
}
if {![llength $fit_pins]} {
    error "no fit product register on the clock"
}
puts "Fit: [llength $fit_pins] product registers off the clock"

# Trees
# core_clk reaches the flops and the clock gates, apb_pclk the APB slave, the
# bridge's APB side and the lockup latch. The levels are clkbuf_4 and
# clkbuf_8 under a clkbuf_16 root; given the whole list, the tree builder
# made every level a clkbuf_16 (route-4: nine levels, 12.5 mW of clock
# power). The leaves stay clkbuf_16: with clkbuf_8 leaves route-5 had 97
# clock pins over the sign-off's 150 ps at tt. The ECO sizes them down on
# the extraction where their loads allow (size_clock_leaves). The clock gates count as
# macro sinks, which the builder grouped by four within 1,366 um, so that
# one leaf net of route-5 ran 2.1 mm to three SRAM gates (1.17 ns of slew
# with its antenna diodes); they are grouped by two within 200 um instead.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_16 \
    -macro_clustering_max_diameter 200 \
    -macro_clustering_size 2 \
    -sink_clustering_enable \
    -repair_clock_nets \
    -dont_use_dummy_load
attach_macro_clocks $detached

# Single-load levels
# Where a clock net has clock gates as well as flops, the tree builder puts
# the flops behind a buffer of their own (clkbuf_regs_*), which then drives
# only the root of their tree (0.47 ns for one 12.8 fF load in route-4).
# Such a buffer is taken out. The delay buffers that the builder puts ahead
# of the gates stay, since they match the gates to the register tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match clkbuf_regs_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$output getBTerms]] != 0} continue
    set load [lindex $loads 0]
    if {![regexp {__clkbuf_} [[[$load getInst] getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    $load disconnect
    $load connect $input
    puts "Clock tree: [$inst getName] drove only [[$load getInst] getName], removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Lockup latch clocks
# The tree builder can hang a lockup latch on an inner net of its tree,
# where the slew at the latch was over the clock-pin limit (240 ps at tt on
# core_clk). The latch moves to the leaf net of the flop that launches into it.
foreach latch [[ord::get_db_block] getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} continue
    set driver [[[$latch findITerm D] getNet] getITerms]
    set launch ""
    foreach iterm $driver {
        if {[$iterm isOutputSignal]} {
            set launch [$iterm getInst]
        }
    }
    while {$launch ne "" && [$launch findITerm CLK] eq "NULL"} {
        set upstream ""
        foreach iterm [[[$launch findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set upstream [$iterm getInst]
            }
        }
        set launch $upstream
    }
    if {$launch eq ""} {
        error "no flop launches into [$latch getName]"
    }
    set gate [$latch findITerm GATE_N]
    $gate disconnect
    $gate connect [[$launch findITerm CLK] getNet]
    puts "Scan: [$latch getName] clocked from [[[$launch findITerm CLK] getNet] getName]"
}

# Clock roots
# The trees' roots stand near the centre of their sinks, up to 1.6 mm from
# the clock pins, which the SoC drives like any other input (3.6 ns of slew
# at ss through that wire). A strong buffer beside each clock pin drives the
# wire instead; buffering the wire itself (repair_clock_nets) also buffered
# long wires inside the trees and spread the arrivals by 2.3 ns.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach clock {core_clk apb_pclk} {
    set port_box [[$block findBTerm $clock] getBBox]
    set x [expr {min(max([$port_box xMin] / 1000.0, 15.0), [$die xMax] / 1000.0 - 15.0)}]
    set y [expr {min(max([$port_box yMin] / 1000.0, 25.0), [$die yMax] / 1000.0 - 25.0)}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $clock] \
        -location [list $x $y] -buffer_name ${clock}_pin_buffer -net_name ${clock}_root
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
# Port budgets follow the tree
# The constraints are read again with the tree built, so that the port
# delays count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_clock_arrivals "Built trees"

set root_net [[[$block findInst [get_full_name [get_cells core_clk_pin_buffer*]]] findITerm X] getNet]

# Latency buffers of the tree builder
# The builder delays the ungated register tree by a chain of clkbuf_16
# (1.35 ns at ss in route-8) to meet the gates' branches, and pads inside
# the gates' subtrees too. The branches are matched below instead, so every
# such buffer in the core_clk network is bypassed.
estimate_parasitics -placement
set bypassed 0
foreach net [clock_network_nets] {
    set inst [clock_net_driver $net]
    if {$inst eq "" || ![string match *delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    foreach iterm [clock_net_loads $net] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr bypassed
}
puts "Clock tree: $bypassed latency buffers of the tree builder bypassed"

# SRAM branches
# The builder gives an SRAM's 33 sinks (its clock pin and 32 read-data
# registers) up to three levels below the gate. They get one level of
# clkbuf_16 leaves instead.
foreach gate [$block getInsts] {
    if {![is_gate $gate] || ![string match *sdlclkp_4 [[$gate getMaster] getName]]} continue
    puts "Clock tree: [$gate getName] drives [rebuild_gate_branch $gate 150 16] leaves"
}

# Other gates' branches
# Below the other gates the builder made three levels with clkbuf_8 in the
# middle, whose wires grew once routed: in route-10 the coefficient
# registers' branch (176 registers, most within 200 by 250 um, 14 of them
# 600 um away) came 0.25 ns apart on the placement estimate and 0.47 ns
# apart once routed, its last leaves 0.38 ns after the ungated registers'
# latest. The fit branch, built as one clkbuf_16 driving one level of
# clkbuf_16 leaves, came within 0.04 ns routed. Every other gate's branch is
# built the same way: a clkbuf_16 beside the gate drives one level of
# leaves, through a middle level where they are many.
foreach gate [$block getInsts] {
    if {![is_gate $gate] || [string match *sdlclkp_4 [[$gate getMaster] getName]]} continue
    puts "Clock tree: [$gate getName] drives a root and [rebuild_gate_branch $gate 150 16 sky130_fd_sc_hd__clkbuf_16] leaves"
}

# Inner nets with slow edges
# A register-tree buffer smaller than clkbuf_16 whose loads see more than
# 0.35 ns at ss is upsized. In the built tree one half of the last H-tree
# level saw 0.29 ns and the other 0.59 ns.
estimate_parasitics -placement
set upsize {}
foreach net [clock_network_nets] {
    set inst [clock_net_driver $net]
    if {$inst eq "" || ![regexp {__clkbuf_(1|2|4|8)$} [[$inst getMaster] getName]]} continue
    foreach load [clock_net_loads $net] {
        set slew [get_property [get_pins [iterm_name $load]] slew_max]
        if {$slew ne "" && $slew > 0.35} {
            lappend upsize $inst
            break
        }
    }
}
foreach inst $upsize {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
}
puts "Clock tree: [llength $upsize] inner buffers upsized to clkbuf_16"

# Fit branch
# A clkbuf_16 at the products' centre drives one level of clkbuf_16 leaves.
# It hangs on the tree last.
set fit_root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_skew_fit_root]
lassign [pin_centre $fit_pins] x y
$fit_root setLocation $x $y
$fit_root setPlacementStatus PLACED
set fit_net [odb::dbNet_create $block clock_skew_fit]
$fit_net setSigType CLOCK
[$fit_root findITerm X] connect $fit_net
puts "Fit: [build_leaves $fit_net $fit_pins 150 16 clock_skew_fit_leaf] leaves"


repair_clock_slew 0.22 0.65 300 "of the built trees"

# Gate branches
# Each gate's branch is hung on the register tree where its sinks' mean
# arrival meets the ungated registers' mean. The SRAM branches and the
# delay line, whose pin registers take the rc_sample inputs, are aimed
# 0.05 ns early, which leaves hold margin at the SRAM inputs and the input
# pins.
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![ungated $iterm]} continue
    if {[catch {core_arrival [get_full_name $pin]}]} continue
    lappend register_pins [get_full_name $pin]
}
puts "Clock tree: [llength $register_pins] ungated core_clk register pins"
set branches {}
foreach gate [$block getInsts] {
    if {![is_gate $gate]} continue
    set offset 0.0
    if {[string match *sdlclkp_4 [[$gate getMaster] getName]] || [string match u_delay_line_gate/* [$gate getName]]} {
        set offset -0.05
    }
    lappend branches [list $gate $offset]
}
set state [detach_branches $root_net $branches]

# Leaf balancing
# The ungated leaves are balanced while the gates are off the tree, then
# the leaves below the gates whose branches are aimed at the mean are
# padded to the same goal once the branches hang.
set goal [balance_clock_leaves core_clk 0.2]
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set balanced_mean [mean_arrival $register_pins]
hang_branches $root_net $register_pins $state
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set goal [expr {$goal + [mean_arrival $register_pins] - $balanced_mean}]
set early_gates {}
set other_gates {}
foreach branch $branches {
    if {[lindex $branch 1] != 0.0} {
        lappend early_gates [lindex $branch 0]
    } else {
        lappend other_gates [lindex $branch 0]
    }
}

# Late leaves below the gates
# A leaf more than 0.15 ns after the goal has its clock buffers smaller than
# clkbuf_16, up to its gate, upsized. In a trial the coefficient registers'
# leaf below a clkbuf_8 came 0.3 ns after the rest of their branch.
set upsize {}
dict for {driver times} [leaf_arrivals core_clk] {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean < $goal + 0.15} continue
    for {set cell $driver} {$cell ne "" && ![is_gate $cell]} {set cell [clock_parent $cell]} {
        if {[regexp {__clkbuf_(1|2|4|8)$} [[$cell getMaster] getName]] && [lsearch -exact $upsize $cell] < 0} {
            lappend upsize $cell
        }
    }
}
foreach cell $upsize {
    $cell swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
}
puts "Clock tree: [llength $upsize] clock buffers above late leaves upsized to clkbuf_16"

balance_clock_leaves core_clk 0.2 $early_gates $goal
balance_clock_leaves core_clk 0.2 $other_gates [expr {$goal - 0.05}]
detailed_placement

# Designed skew for the fit's products
# The product registers capture the fit's multiplier tree, the longest
# path in the design, and launch into the sums with about 2.8 ns to spare,
# so their branch is hung 0.4 ns after the registers' mean. The skew
# measurement of the final layout leaves them out and reports them on
# their own.
set fit_branch [list [list $fit_root 0.4]]
hang_branches $root_net $register_pins [detach_branches $root_net $fit_branch] 100
detailed_placement
report_branches $register_pins [concat $branches $fit_branch]

repair_clock_slew 0.22 0.65 300 "after the branches"

estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_clock_arrivals "Balanced trees"

# Setup, then hold at both corners
# Routed and extracted, place-5 read 0.8 ns worse than the placement
# estimate, so setup is repaired here with that much margin. scan_enable is
# released while hold is repaired, so that the shift paths through the scan
# inputs get their buffers too.
repair_timing -setup -setup_margin 0.8 -max_passes 10
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_enable]

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_clock_arrivals "Repaired"
puts "Clock trees"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
report_design_area
save_stage 8_cts
