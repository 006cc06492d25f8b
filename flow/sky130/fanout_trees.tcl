# Buffer trees for scan_enable and the resets
source [file join [file dirname [info script]] setup.tcl]

load_stage 6_scan_chains
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Each tree is built by clustering the placed loads, with one buffer at
# each cluster's centroid, and then clustering those buffers in turn up to
# a single root buffer. clock_tree_synthesis -clk_nets accepts scan_enable,
# but it built a balanced H-tree of 659 buffers six levels deep and then
# stopped at its dummy loads (CTS-0118), and repair_design cannot be
# limited to a few nets.
# A leaf buffer drives at most 32 loads within 400 um of half-perimeter,
# and a branch buffer at most 4 buffers.
set leaf_loads 32
set leaf_span 400
set branch_loads 4

proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Reset nets
# Each RESET_B and SET_B pin is traced up through buffers to the first
# driver that is not a buffer, which is a reset synchronizer's output.
set resets [dict create]
foreach inst [$block getInsts] {
    foreach name {RESET_B SET_B} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {[set source [driver $net]] ne "" && [is_buffer [$source getInst]]} {
            set net [[[$source getInst] findITerm A] getNet]
        }
        dict incr resets [$net getName]
    }
}

# Existing buffers
# Timing-driven global placement left buffer chains up to eight deep on the
# resets. They are taken out, and their loads join the root net again.
proc flatten {root} {
    set buffers {}
    set nets {}
    set loads {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {[is_buffer $inst] && [llength [[$output getNet] getBTerms]] == 0} {
                lappend buffers $inst
                lappend nets [$output getNet]
                lappend queue [$output getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    foreach iterm $loads {
        $iterm connect $root
    }
    return [llength $buffers]
}

# Clustering
# The points are split at the median of the longer side of their bounding
# box until each part has at most the given count and half-perimeter, so
# that the clusters are compact and about equal in size.
proc split_points {points count span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $count && $width + $height <= $span * $::dbu} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_points [lrange $sorted 0 $half-1] $count $span] \
        [split_points [lrange $sorted $half end] $count $span]
}

# A centroid over an SRAM would leave the buffer for legalization to push
# far away, so the buffer then goes to the member nearest the centroid.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc buffer_site {cluster} {
    set count [llength $cluster]
    set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / $count}]
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set nearest [lindex [lsort -integer -index 0 [lmap point $cluster {
                list [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}] {*}[lrange $point 1 2]
            }]] 0]
            return [lrange $nearest 1 2]
        }
    }
    list $x $y
}

# One level of buffers on the net's loads, whose input pins then form the
# net's loads for the next level
proc buffer_level {net tag level count span cell} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [list $iterm {*}[center [$iterm getInst]]]
        }
    }
    set index 0
    foreach cluster [split_points $points $count $span] {
        set pins [lmap point $cluster {sta::find_pin [pin_name [lindex $point 0]]}]
        lassign [buffer_site $cluster] x y
        insert_buffer -buffer_cell $cell -load_pins $pins \
            -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
            -buffer_name ${tag}_fanout_${level}_${index} -net_name ${tag}_fanout_${level}_${index}
        incr index
    }
    return $index
}

proc build_tree {net tag} {
    set loads [expr {[$net getITermCount] - ([driver $net] ne "")}]
    set levels {}
    set count [buffer_level $net $tag 1 $::leaf_loads $::leaf_span sky130_fd_sc_hd__buf_8]
    lappend levels $count
    set level 2
    while {$count > 1} {
        set previous $count
        set count [buffer_level $net $tag $level $::branch_loads 1e6 sky130_fd_sc_hd__buf_12]
        if {$count >= $previous} {
            error "level $level of the [$net getName] tree has $count buffers for $previous loads"
        }
        lappend levels $count
        incr level
    }
    puts "Tree $tag: $loads loads, buffers by level from the leaves [join $levels " "]"
}

# Fanout
# test_mode drives only the five reset bypass muxes, and resets of a
# hundred loads or fewer are left to repair.
set tree_loads 100
foreach name {scan_enable test_mode} {
    puts "Net $name: fanout [[$block findNet $name] getITermCount]"
}
set reset_trees {}
foreach name [dict keys $resets] {
    set net [$block findNet $name]
    set source [driver $net]
    if {$source eq ""} {
        set source "port [[lindex [$net getBTerms] 0] getName]"
    } else {
        set source [pin_name $source]
    }
    puts "Net $name: drives [dict get $resets $name] reset pins, driver $source"
    if {[dict get $resets $name] > $tree_loads} {
        lappend reset_trees $name
    }
}

# scan_enable
# The port gets a buffer of its own at the pin, and the tree hangs from it.
set port [$block findBTerm scan_enable]
lassign [$port getFirstPinLocation] -> x y
set core [$block getCoreArea]
set x [expr {min(max($x, [$core xMin]), [$core xMax]) / $dbu}]
set y [expr {min(max($y, [$core yMin]), [$core yMax]) / $dbu}]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net [get_nets scan_enable] -location [list $x $y] \
    -buffer_name scan_enable_port -net_name scan_enable_port
set port_buffer [lindex [[$port getNet] getITerms] 0]
build_tree [[[$port_buffer getInst] findITerm X] getNet] scan_enable

# Resets
foreach name $reset_trees {
    set net [$block findNet $name]
    puts "Net $name: [flatten $net] buffers removed"
    build_tree $net [regsub -all {[^A-Za-z0-9]+} $name _]
}

# Legalization
# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Slew and capacitance on the trees
# The test pins are held by case analysis in the functional constraints,
# which leaves scan_enable's tree without slews, so they are released here.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_enable test_mode}]
tee -quiet -variable violators {
    report_check_types -max_slew -max_capacitance -violators
}
set misses {}
foreach line [split $violators "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend misses $pin
    } elseif {[string match *VIOLATED* $line]} {
        error "unparsed violation: $line"
    }
}
foreach name [list scan_enable {*}$reset_trees] {
    set queue [list [$block findNet $name]]
    set pins 0
    set worst 0.0
    set count 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [pin_name $iterm]]
            incr pins
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            incr count [llength [lsearch -all -exact $misses [get_full_name $pin]]]
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    puts "Tree $name: $pins pins, worst slew [format %.3f $worst] ns, $count slew or capacitance violations"
}
set_case_analysis 0 [get_ports {scan_enable test_mode}]

global_connect
check_supplies
check_constraints
report_setup_timing "Fanout trees"
save_stage 6_fanout
