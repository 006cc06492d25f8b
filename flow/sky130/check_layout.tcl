# The placed design against the floorplan and scan targets. Every miss is
# listed, and any miss fails the run.
set placed_db $::env(DATABASE)
set floorplan_db [file join [file dirname $placed_db] 2_floorplan.odb]
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

proc area_of {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Starting utilization, at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set used [expr {$used + [area_of $master]}]
    }
}
set utilization [expr {100 * $used / $core_area}]
puts [format "Starting utilization %.2f%%" $utilization]
if {abs($utilization - 44.0) > 0.5} {
    miss [format "starting utilization %.2f%%, not 44%%" $utilization]
}
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "Die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
if {abs($aspect - 1.6) > 0.005} {
    miss [format "die aspect %.3f, not 1.6" $aspect]
}

# SRAM rows
set channel 60000
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 7} {
    miss "[llength $macros] SRAMs, not 7"
}
foreach row {north south} {
    set boxes {}
    foreach inst $macros {
        set box [$inst getBBox]
        set in_row [expr {[$box yMin] > $middle}]
        if {$in_row != ($row eq "north")} continue
        set name [$inst getName]
        set orient [expr {$row eq "north" ? "R0" : "MX"}]
        if {[$inst getOrient] ne $orient} {
            miss "$name is [$inst getOrient], not $orient with its RW pins to the middle"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            miss "$name is not fixed"
        }
        if {$row eq "north" && [$box yMax] != [$core yMax] || $row eq "south" && [$box yMin] != [$core yMin]} {
            miss "$name is not flush with the $row core edge"
        }
        lappend boxes [list [$box xMin] [$box xMax] $name [$box yMin] [$box yMax]]
    }
    set boxes [lsort -integer -index 0 $boxes]
    if {[lindex $boxes 0 0] - [$core xMin] < $channel} {
        miss "[lindex $boxes 0 2] leaves less than 60 um to the west core edge"
    }
    if {[$core xMax] - [lindex $boxes end 1] < $channel} {
        miss "[lindex $boxes end 2] leaves less than 60 um to the east core edge"
    }
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set gap [expr {[lindex $right 0] - [lindex $left 1]}]
        if {$gap < $channel} {
            miss "[lindex $left 2] and [lindex $right 2] are [um $gap] um apart"
        }
        if {$gap > 100000} continue
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= [lindex $left 1] && [$box xMax] >= [lindex $right 0]} {
                set covered 1
            }
        }
        if {!$covered} {
            miss "no soft blockage over the channel between [lindex $left 2] and [lindex $right 2]"
        }
    }
}

# Keep-outs
# Every SRAM carries a hard blockage 5 um beyond its outline. Global
# placement may still leave cells over it until legalization, so cells are
# held to the keep-outs only in a legalized database (LEGALIZED=1).
set keepout 5000
foreach macro $macros {
    set halo [$macro getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= [$halo xMin] - $keepout && [$box xMax] >= [$halo xMax] + $keepout &&
            [$box yMin] <= [$halo yMin] - $keepout && [$box yMax] >= [$halo yMax] + $keepout} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "[$macro getName] has no 5 um placement keep-out"
    }
}
set legalized [expr {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED)}]
foreach inst [$block getInsts] {
    if {!$legalized} break
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set halo [$macro getBBox]
        if {[$box xMax] > [$halo xMin] - $keepout && [$box xMin] < [$halo xMax] + $keepout &&
            [$box yMax] > [$halo yMin] - $keepout && [$box yMin] < [$halo yMax] + $keepout} {
            miss "[$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# Port sides and layers
proc side {bterm} {
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] ]
    return $box
}
set sides {
    west {core_clk rc_sample* rc_window_gate}
    east {sv_data* sv_valid sv_ready}
    north {apb_* core_rst_n test_mode scan_enable scan_in* scan_out*}
}
set north_boxes [lsort -integer -index 0 [lmap inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] < $middle} continue
    list [$box xMin] [$box xMax]
}]]
set gap {0 0}
foreach left [lrange $north_boxes 0 end-1] right [lrange $north_boxes 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > [lindex $gap 1] - [lindex $gap 0]} {
        set gap [list [lindex $left 1] [lindex $right 0]]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        miss "port $name has no pin"
        continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {met2 met3}} {
        miss "port $name is on $layer"
    }
    set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : "south"}]
    if {$edge ne $wanted} {
        miss "port $name is on the $edge edge, not $wanted"
    } elseif {$edge eq "north" && ([$box xMin] < [lindex $gap 0] || [$box xMax] > [lindex $gap 1])} {
        miss "port $name lies outside the north gap"
    }
}

# Routing layers
set top [[$tech findLayer met4] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top} {
    miss "the flow's top signal routing layer is not met4"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {met1 met4 met5}} {
                miss "supply net [$net getName] has a strap on $layer"
                break
            }
        }
    }
}

# Scan chains
# The enable reaches the flops through repair's buffer tree, so every net
# of that tree counts as scan_enable.
set enable_nets [list [[$block findBTerm scan_enable] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
    foreach iterm [[lindex $enable_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend enable_nets [$output getNet]
                }
            }
        }
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdf* $master]} {
        dict set scan_flops [$inst getName] 0
        if {[[$inst findITerm SCE] getNet] ni $enable_nets} {
            miss "[$inst getName] has SCE off scan_enable"
        }
    } elseif {[string match sky130_fd_sc_hd__df* $master] || [string match sky130_fd_sc_hd__edf* $master]} {
        miss "[$inst getName] is a $master without scan"
    }
}

proc clock_root {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [[$driver getMaster] getName]
        set input [expr {[regexp {dlclkp} $master] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
}

# The next chain element on a net, through any repair buffers
proc next_cell {net} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master]) || ($pin eq "A" && [string match scan_out_buffer* [[$iterm getInst] getName]])} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            set next [next_cell [[$inst findITerm X] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

# Every load on a net, through any repair buffers
proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            lappend result {*}[loads [[$inst findITerm X] getNet]]
        } else {
            lappend result $iterm
        }
    }
    return $result
}

# Synchronizer first stages
# The first stage (register meta of ssw_sync) may drive its own second stage
# only, at D and at SCD. The second stage is the scan flop of the same
# synchronizer whose D is on the first stage's Q.
proc check_first_stage {chain inst} {
    set hierarchy [lrange [split [$inst getName] /] 0 end-1]
    set targets [loads [[$inst findITerm Q] getNet]]
    set second ""
    foreach iterm $targets {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [lrange [split [$load getName] /] 0 end-1] eq $hierarchy &&
            [string match sky130_fd_sc_hd__sdf* [[$load getMaster] getName]]} {
            set second $load
        }
    }
    if {$second eq ""} {
        miss "chain $chain: synchronizer first stage [$inst getName] has no second stage"
    }
    foreach iterm $targets {
        set load [$iterm getInst]
        if {$load ne $second || [[$iterm getMTerm] getName] ni {D SCD}} {
            miss "chain $chain: synchronizer first stage [$inst getName] drives [$load getName] [[$iterm getMTerm] getName]"
        }
    }
}

# Chain ends
# Every chain must end on a core_clk flop, so that every scan_out is timed
# against core_clk. Chain 5 alone starts in the APB domain and passes to
# core_clk through its lockup latch, which the launching clock opens.
set designed_domains {
    0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk
    5 {apb_pclk core_clk} 6 core_clk 7 core_clk
}

set lengths {}
for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    set after_latch 0
    set latch ""
    while 1 {
        set iterm [next_cell $net]
        if {$iterm eq ""} {
            miss "chain $index breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlxtn* $master]} {
            if {[$inst getName] ne "scan_lockup_$index"} {
                miss "chain $index passes through the latch [$inst getName], not scan_lockup_$index"
            }
            set latch_clock [clock_root [[$inst findITerm GATE_N] getNet]]
            if {[llength $domains] && $latch_clock ne [lindex $domains end]} {
                miss "chain $index: [$inst getName] is clocked from $latch_clock, not from the launching [lindex $domains end]"
            }
            set after_latch 1
            set latch $inst
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {[string match scan_out_buffer* [$inst getName]]} {
            if {$after_latch} {
                miss "chain $index ends on the lockup latch [$latch getName]"
            }
            set port [lindex [[[$inst findITerm X] getNet] getBTerms] 0]
            if {$port eq "" || [$port getName] ne "scan_out\[$index\]"} {
                miss "chain $index does not end at scan_out\[$index\]"
            }
            break
        }
        set name [$inst getName]
        if {![dict exists $scan_flops $name]} {
            miss "chain $index reaches $name, which is no scan flop"
            break
        }
        if {[dict get $scan_flops $name]} {
            miss "$name is on two chains"
            break
        }
        dict set scan_flops $name 1
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            set clock [$inst findITerm CLK_N]
        }
        set domain [clock_root [$clock getNet]]
        if {[llength $domains] && $domain ne [lindex $domains end]} {
            if {!$after_latch} {
                miss "chain $index changes domain at $name without a lockup latch"
            }
            lappend domains $domain
        } elseif {![llength $domains]} {
            lappend domains $domain
        }
        if {[string match meta* [lindex [split $name /] end]]} {
            check_first_stage $index $inst
        }
        set after_latch 0
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {[llength $domains] > 2} {
        miss "chain $index changes clock domain [expr {[llength $domains] - 1}] times"
    }
    if {$last ne "" && [string match meta* [lindex [split [$last getName] /] end]]} {
        miss "chain $index ends on the synchronizer first stage [$last getName]"
    }
    if {$domains ne [dict get $designed_domains $index]} {
        miss "chain $index runs on [join $domains " then "], not on [join [dict get $designed_domains $index] " then "]"
    }
    if {$last ne "" && [lindex $domains end] ne "core_clk"} {
        miss "chain $index ends on [$last getName], on [lindex $domains end], not on core_clk"
    }
    lappend lengths $length
    puts "Chain $index: $length flops, [join $domains " then "]"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
    miss "$unchained scan flops are on no chain"
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    miss "chain lengths run from [lindex $lengths 0] to [lindex $lengths end]"
}

if {[llength $misses]} {
    puts "LAYOUT CHECK FAIL: [llength $misses] misses"
    exit 1
}
puts "LAYOUT CHECK PASS"
