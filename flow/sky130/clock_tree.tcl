# Clock trees, then setup and hold repair against the built trees
source [file join [file dirname [info script]] setup.tcl]

load_stage 7_placed

source [file join [file dirname [info script]] clock_report.tcl]
estimate_parasitics -placement
set detached [detach_macro_clocks]

# Trees
# core_clk reaches the flops and the clock gates, apb_pclk the APB slave, the
# bridge's APB side and the lockup latch. The levels are clkbuf_4 and
# clkbuf_8 under a clkbuf_16 root; given the whole list, the tree builder
# made every level a clkbuf_16 (route-4: nine levels, 12.5 mW of clock
# power). The leaves stay clkbuf_16: with clkbuf_8 leaves route-5 had 97
# clock pins over the sign-off's 150 ps at tt. The clock gates count as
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

# Designed skew
# Early core_clk leaves are delayed to within 0.2 ns of the latest, so that
# the flops and SRAM clock pins see one edge within about 0.4 ns once routed.
# The port budgets then count from the new mean arrival.
balance_clock_leaves core_clk 0.2

# Designed skew for the fit's products
# The fit's product registers capture its multiplier tree, the longest path
# in the design, and launch into the sums with about 2.8 ns to spare (on
# route-4's placement after the tree). Their clock is taken about 0.4 ns
# later than their leaf's by a delay cell on each leaf net that reaches
# them. The skew measurement of the final layout leaves these registers out
# and reports them on their own.
set late_pins {}
foreach register [all_registers -edge_triggered] {
    if {![string match u_fit/product* [get_full_name $register]]} continue
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$pin eq ""} continue
    dict lappend late_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set index 0
dict for {net pins} $late_pins {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s15_2 -net [get_nets $net] -load_pins $pins \
        -location [list $x $y] -buffer_name clock_skew_fit_$index -net_name clock_skew_fit_${index}_net
    puts "Designed skew: [llength $pins] fit product registers on $net behind clock_skew_fit_$index"
    incr index
}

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
