# Route guides of the functional ECO's nets
# The global router sees no free track in the fit's gcells (capacity 0,
# usage 1 in route-17's congestion reports), so it sends a net that an ECO
# stage routes again around them. In route-17's slew round the two-pin net
# eco1_net_168 (27 um between its pins) got a guide ring of about 200 um,
# and the detailed router followed it: 0.006 pF of wire before, 0.033 pF
# after, and 1.14 ns of slew. The detailed router finds tracks that the
# global router's capacity model does not see, so a net whose guides run
# more than two gcells beyond the half perimeter of its pins gets new
# guides: the gcells of its pins' bounding box, one gcell wider on each
# side, on met1 to met4, and li1 in the gcells of its pins, as the global
# router writes them. A net of many pins, whose tree is longer than the half
# perimeter anyway, is given them too.

proc guide_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    return [list $xs $ys]
}

# Guide length beyond a gcell in each box, li1 left out, against the
# pins' half perimeter
proc guide_excess {net pitch} {
    lassign [guide_span $net] xs ys
    if {[llength $xs] < 2} {
        return 0
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "li1"} continue
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy]) - $pitch}]
    }
    return [expr {$length - $span}]
}

proc straight_guides {names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set die [$block getDieArea]
    set layers {}
    foreach {name via} {met1 met2 met2 met3 met3 met4 met4 met4} {
        lappend layers [$tech findLayer $name] [$tech findLayer $via]
    }
    set li1 [$tech findLayer li1]
    set met1 [$tech findLayer met1]
    set replaced 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[guide_excess $net $pitch] <= 2 * $pitch} continue
        lassign [guide_span $net] pin_xs pin_ys
        set x0 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$pin_xs] / $pitch - 1) * $pitch)}]
        set y0 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$pin_ys] / $pitch - 1) * $pitch)}]
        set x1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$pin_xs] / $pitch + 2) * $pitch)}]
        set y1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$pin_ys] / $pitch + 2) * $pitch)}]
        $net clearGuides
        foreach {layer via} $layers {
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            odb::dbGuide_create $net $layer $via $box 0
        }
        set pin_gcells {}
        foreach x $pin_xs y $pin_ys {
            dict set pin_gcells [list [expr {$x / $pitch}] [expr {$y / $pitch}]] 1
        }
        foreach gcell [dict keys $pin_gcells] {
            lassign $gcell gx gy
            set box [odb::Rect]
            $box init [expr {$gx * $pitch}] [expr {$gy * $pitch}] \
                [expr {min([$die xMax], ($gx + 1) * $pitch)}] [expr {min([$die yMax], ($gy + 1) * $pitch)}]
            set guide [odb::dbGuide_create $net $li1 $met1 $box 0]
            $guide setIsConnectedToTerm 1
        }
        incr replaced
    }
    return $replaced
}

