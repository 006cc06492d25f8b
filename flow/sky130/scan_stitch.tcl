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

# Synchronizer first stages
# The first flop of ssw_sync is its register meta. No chain may end there,
# because its capture would then be a scan output.
set flops {}
set first_stages 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set domain [clock_port [[clock_pin $inst] getNet]]
    set first [string match meta* [lindex [split [$inst getName] /] end]]
    incr first_stages $first
    lassign [$inst getLocation] x y
    lappend flops [list $inst $domain $first $x $y]
}
if {$first_stages == 0} {
    error "no synchronizer first stage found: the register name in ssw_sync has changed"
}

set core [lsearch -all -inline -index 1 $flops core_clk]
set apb [lsearch -all -inline -index 1 $flops apb_pclk]
if {[llength $core] + [llength $apb] != [llength $flops]} {
    error "scan flops on a clock other than core_clk and apb_pclk"
}
set total [llength $flops]
set length [expr {int(ceil(double($total) / $chain_count))}]
if {[llength $apb] >= $length} {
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
# The core flops are cut into eight columns by x. Each chain runs down the
# west half of its column and back up the east half, so that both of its
# ends lie to the north, where the scan pins are. The APB flops all sit
# under the north gap, so they join the end of the chain whose column holds
# them, through a lockup latch, and that column takes fewer core flops.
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
foreach cell $core {
    if {[lindex $cell 3] >= $apb_x} break
    incr position
}
set apb_chain [expr {min($chain_count - 1, $position / $length)}]

set sizes {}
set remaining [expr {[llength $core] - ($length - [llength $apb])}]
set left [expr {$chain_count - 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain == $apb_chain} {
        lappend sizes [expr {$length - [llength $apb]}]
    } else {
        set size [expr {($remaining + $left - 1) / $left}]
        lappend sizes $size
        incr remaining -$size
        incr left -1
    }
}

set chains {}
set start 0
foreach size $sizes {
    set column [lrange $core $start [expr {$start + $size - 1}]]
    set start [expr {$start + $size}]
    set split [expr {[llength $column] / 2}]
    set order [band_order [lrange $column 0 [expr {$split - 1}]] 1]
    lappend order {*}[band_order [lrange $column $split end] 0]
    lappend chains $order
}
set chain [lindex $chains $apb_chain]
lappend chain {*}[band_order $apb 1]
lset chains $apb_chain $chain
if {[llength [concat {*}$chains]] != $total} {
    error "the chains hold [llength [concat {*}$chains]] of $total scan flops"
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

    # A chain never ends on a synchronizer's first stage.
    set domain [lindex $chain end 1]
    set last [lindex [lsearch -all -index 2 [lsearch -all -inline -index 1 $chain $domain] 0] end]
    set last [expr {[llength $chain] - [llength [lsearch -all -index 1 $chain $domain]] + $last}]
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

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
            # domain's flop sees the data half a cycle later.
            lassign [$inst getLocation] x y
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
