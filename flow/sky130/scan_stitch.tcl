# Scan stitching: eight balanced chains ordered by placement
source [file join [file dirname [info script]] setup.tcl]

load_stage 5_global_place
set block [ord::get_db_block]
set chain_count 8

# Clock domains
# A flop's domain is the clock port that its clock pin traces back to,
# through clock gates and buffers.
proc clock_port {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {dlclkp} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master"
        }
    }
}

proc clock_pin {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    return $pin
}

# Synchronizer pairs
# The first flop of ssw_sync is its register meta, and its Q may feed
# nothing but the second stage. The second stage therefore follows it on the
# chain, and the two are ordered as one unit at the first stage's place, so
# that no chain ends on a first stage or leaves it for a lockup latch.
set scan_flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    lappend scan_flops $inst
    if {[string match meta* [lindex [split [$inst getName] /] end]]} {
        lappend first_stages $inst
    }
}
if {![llength $first_stages]} {
    error "no synchronizer first stage found: the register name in ssw_sync has changed"
}

set second_stage [dict create]
foreach first $first_stages {
    # Timing-driven placement may leave a buffer between the two stages.
    set seconds {}
    set nets [list [[$first findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "D" && [string match sky130_fd_sc_hd__sdf* $master]} {
                lappend seconds $inst
            } elseif {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $seconds] != 1} {
        error "synchronizer first stage [$first getName] drives [llength $seconds] scan flops, not one second stage"
    }
    dict set second_stage [$first getName] [lindex $seconds 0]
}
set seconds [lmap inst [dict values $second_stage] {$inst getName}]

# A unit is one flop or a synchronizer pair, with its domain, size and place.
set flops {}
set total 0
foreach inst $scan_flops {
    if {[$inst getName] in $seconds} continue
    set domain [clock_port [[clock_pin $inst] getNet]]
    set members [list $inst]
    if {[dict exists $second_stage [$inst getName]]} {
        set second [dict get $second_stage [$inst getName]]
        if {[clock_port [[clock_pin $second] getNet]] ne $domain} {
            error "the stages of synchronizer [$inst getName] are on different clocks"
        }
        lappend members $second
    }
    incr total [llength $members]
    lassign [$inst getLocation] x y
    lappend flops [list $members $domain [llength $members] $x $y]
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [lindex $unit 2]
    }
    return $count
}

set core [lsearch -all -inline -index 1 $flops core_clk]
set apb [lsearch -all -inline -index 1 $flops apb_pclk]
if {[llength $core] + [llength $apb] != [llength $flops]} {
    error "scan flops on a clock other than core_clk and apb_pclk"
}
set length [expr {int(ceil(double($total) / $chain_count))}]
set apb_count [flop_count $apb]
if {$apb_count >= $length} {
    error "the APB domain has more flops than one chain holds"
}

# Band order
# Cells are taken in horizontal bands of 20 um, alternately west to east
# and east to west, so that each link of a chain stays short.
proc band_order {cells downward} {
    set band_height 20000
    set bands [dict create]
    foreach cell $cells {
        dict lappend bands [expr {[lindex $cell 4] / $band_height}] $cell
    }
    set order {}
    set eastward 1
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    foreach band $keys {
        set sorted [lsort -integer -index 3 [dict get $bands $band]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Chains
# The core flops are cut into eight columns by x. Each column runs down its
# west half and back up its east half, so that both of its ends lie to the
# north, where the scan pins are. The APB flops all sit under the north gap,
# and the column that holds them takes fewer core flops.
#
# The chain ends are fixed, whatever the placement. Every chain ends on a
# core_clk flop, so every scan_out is timed against core_clk. The APB flops
# form the head of chain 5, from scan_in[5] through a lockup latch into the
# core column, because the shift constraints name scan_in[5] as the only
# scan input on apb_pclk. Chain 5 takes the column that holds the APB flops,
# and the other columns take the other chains in order of x.
set mixed_chain 5

proc mean_x {cells} {
    set sum 0.0
    foreach cell $cells {
        set sum [expr {$sum + [lindex $cell 3]}]
    }
    return [expr {$sum / max(1, [llength $cells])}]
}

set core [lsort -integer -index 3 $core]
set apb_x [mean_x $apb]
set position 0
foreach unit $core {
    if {[lindex $unit 3] >= $apb_x} break
    incr position [lindex $unit 2]
}
set apb_column [expr {min($chain_count - 1, $position / $length)}]

set sizes {}
set remaining [expr {[flop_count $core] - ($length - $apb_count)}]
set left [expr {$chain_count - 1}]
for {set column 0} {$column < $chain_count} {incr column} {
    if {$column == $apb_column} {
        lappend sizes [expr {$length - $apb_count}]
    } else {
        set size [expr {($remaining + $left - 1) / $left}]
        lappend sizes $size
        incr remaining -$size
        incr left -1
    }
}

# Columns
# A synchronizer pair that would overrun a column by one flop waits for the
# next column, and the next single flop by x takes its place.
set columns {}
foreach size $sizes {
    set column {}
    set count 0
    while {$count < $size} {
        set index 0
        if {$count + [lindex $core 0 2] > $size} {
            set index [lsearch -exact -integer -index 2 $core 1]
            if {$index < 0} {
                error "no single flop is left to fill a column"
            }
        }
        lappend column [lindex $core $index]
        incr count [lindex $core $index 2]
        set core [lreplace $core $index $index]
    }
    set split [expr {[llength $column] / 2}]
    set order [band_order [lrange $column 0 [expr {$split - 1}]] 1]
    lappend order {*}[band_order [lrange $column $split end] 0]
    lappend columns $order
}

set chains [lreplace $columns $apb_column $apb_column]
set mixed [band_order $apb 1]
lappend mixed {*}[lindex $columns $apb_column]
set chains [linsert $chains $mixed_chain $mixed]

# Units to flops
set chains [lmap chain $chains {
    set cells {}
    foreach unit $chain {
        foreach inst [lindex $unit 0] {
            lappend cells [list $inst [lindex $unit 1]]
        }
    }
    set cells
}]
if {[llength [concat {*}$chains]] != $total} {
    error "the chains hold [llength [concat {*}$chains]] of $total scan flops"
}

# Chain ends
foreach chain $chains {
    lassign [lindex $chain end] last domain
    if {$domain ne "core_clk" || [lsearch -exact $first_stages $last] >= 0} {
        error "a chain would end on [$last getName], on $domain"
    }
}

# Stitching
proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_Q"]
        $pin connect $net
    }
    return $net
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set index 0
foreach chain $chains {
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]

    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port_in getName]]
        $port_in connect $net
    }
    set previous ""
    foreach cell $chain {
        lassign $cell inst domain
        if {$previous ne "" && $domain ne [lindex $previous 1]} {
            # Lockup latch
            # It is open while the launching clock is low, so the next
            # domain's flop sees the data half a cycle later. It stands at
            # the launching flop, whose leaf net clocks it once the tree is
            # built.
            lassign [[lindex $previous 0] getLocation] x y
            set latch [new_cell sky130_fd_sc_hd__dlxtn_1 "scan_lockup_$index" $x $y]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[clock_pin [lindex $previous 0]] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${index}_Q"]
            [$latch findITerm Q] connect $net
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        set previous $cell
    }

    # The scan output gets a buffer of its own at the last flop.
    set port_net [$port_out getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match *__buf_* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        } else {
            $iterm disconnect
        }
    }
    lassign [[lindex $chain end 0] getLocation] x y
    set buffer [new_cell sky130_fd_sc_hd__buf_4 "scan_out_buffer_$index" $x $y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net

    set domains [lindex $chain 0 1]
    foreach cell $chain {
        if {[lindex $cell 1] ne [lindex $domains end]} {
            lappend domains [lindex $cell 1]
        }
    }
    puts "Chain $index: [llength $chain] flops, [join $domains " then "], ends at [[lindex $chain end 0] getName]"
    incr index
}

global_connect
check_supplies
check_constraints
save_stage 6_scan_chains
