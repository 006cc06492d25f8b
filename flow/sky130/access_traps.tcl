# Routed nets that the incremental detailed route cannot take up (DRT-1231)
# Sourced by the functional ECO stages once the dict dirty holds every net
# to route again, ahead of the loop that destroys their wires.

# The detailed router rebuilds each worker's routed nets from their wires,
# and every pin that such a wire ends on inside the worker's box must have an
# access point in that box, or the run stops on DRT-1231. The reset net's
# wire often runs along the 3.7 um met1 RESET_B bar of a sdfrtp, and a wire
# is cut where it crosses a worker edge. Where the edge crosses the bar
# beyond its last access point, the cut end lies on the pin with every access
# point in the next worker. Worker edges are gcell lines, so each segment end
# on a pin of its own net is tried against the gcell lines across the pin,
# with the pin's preferred access points standing in for all of them. Nets
# found so are routed afresh.
proc gcell_lines {lines low high} {
    set crossing {}
    foreach line $lines {
        if {$line >= $low && $line <= $high} {
            lappend crossing $line
        }
    }
    return $crossing
}

# Segment ends of a wire, without the points where it has a via: a via
# on a pin stands on one of its access points.
proc wire_ends {decoder wire} {
    $decoder begin $wire
    set ends {}
    set vias {}
    set layer ""
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                set last [lrange [$decoder getPoint] 0 1]
                dict set ends [list $layer {*}$last] 1
            } \
            $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                dict set vias [list $bottom {*}$last] 1
                dict set vias [list $top {*}$last] 1
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
            }
    }
    set free {}
    foreach end [dict keys $ends] {
        if {![dict exists $vias $end]} {
            lappend free $end
        }
    }
    return $free
}

proc on_side {value side} {
    if {$side eq {}} {
        return 1
    }
    lassign $side direction line
    return [expr {$direction eq "above" ? $value >= $line : $value <= $line}]
}

# Whether a box of gcell lines holds the point and none of the access points
proc trapped {x y access xlines ylines} {
    set xsides {{}}
    foreach line $xlines {
        lappend xsides [list above $line] [list below $line]
    }
    set ysides {{}}
    foreach line $ylines {
        lappend ysides [list above $line] [list below $line]
    }
    foreach xside $xsides {
        foreach yside $ysides {
            if {$xside eq {} && $yside eq {}} continue
            if {![on_side $x $xside] || ![on_side $y $yside]} continue
            set reached 0
            foreach point $access {
                lassign $point ax ay
                if {[on_side $ax $xside] && [on_side $ay $yside]} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                return 1
            }
        }
    }
    return 0
}

proc access_trapped_nets {skip} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xgrid [$grid getGridX]
    set ygrid [$grid getGridY]
    set found {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue

        # Pins across a gcell line
        set pins {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isBlock]} continue
            set box [$iterm getBBox]
            set xlines [gcell_lines $xgrid [$box xMin] [$box xMax]]
            set ylines [gcell_lines $ygrid [$box yMin] [$box yMax]]
            if {![llength $xlines] && ![llength $ylines]} continue
            lassign [[$iterm getInst] getLocation] ox oy
            set access {}
            foreach point [$iterm getPrefAccessPoints] {
                lassign [$point getPoint] ax ay
                lappend access [list [expr {$ox + $ax}] [expr {$oy + $ay}]]
            }
            set shapes {}
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
            lappend pins [list $iterm $access $shapes $xlines $ylines]
        }
        if {![llength $pins]} continue

        # Segment ends on those pins
        foreach point [wire_ends $decoder [$net getWire]] {
            lassign $point layer x y
            foreach pin $pins {
                lassign $pin iterm access shapes xlines ylines
                set on 0
                foreach shape $shapes {
                    lassign $shape shape_layer x0 y0 x1 y1
                    if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set on 1
                        break
                    }
                }
                if {!$on} continue
                if {![llength $access] || [trapped $x $y $access $xlines $ylines]} {
                    dict lappend found [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $layer ($x $y)"
                }
            }
        }
    }
    return $found
}

# Routed nets ending on a pin beyond its access points
set trapped_nets [access_trapped_nets $dirty]
dict for {name pins} $trapped_nets {
    dict set dirty $name 1
    puts "ECO: $name routed again for pin access at [join $pins {, }]"
}
puts "ECO: [dict size $trapped_nets] routed nets end on a pin beyond its access points"
