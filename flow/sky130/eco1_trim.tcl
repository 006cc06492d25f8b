# Wires of nets that only lost loads
# The sweep takes loads off nets that stay, and such a net needs no new
# route: its wire is cut back to the pins that it still has. Every leaf of
# the wire that lies on none of them goes, branch by branch. A net whose
# wire the cut cannot follow (junctions, patches, points with an extension
# of their own, non-default rules) or whose pins would then not all meet is
# left to the router.

proc wire_pin_shapes {net} {
    set shapes {}
    foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

proc on_pin {shapes layer x0 y0 x1 y1} {
    foreach shape $shapes {
        lassign $shape pin_layer px0 py0 px1 py1
        if {$pin_layer eq $layer && $x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
            return 1
        }
    }
    return 0
}

# Edges of the wire: segments {segment layer x0 y0 x1 y1 type} and vias
# {via layer x y via_object type}, or an empty list where the wire holds
# anything else
proc wire_edges {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set edges {}
    set layer ""
    set last ""
    set type ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set type [$decoder getWireType]
            set last ""
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                lappend edges [list segment $layer {*}$last {*}$point $type]
            }
            set last $point
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {$last eq ""} {
                return {}
            }
            lappend edges [list via $layer {*}$last $via $type]
            set bottom [$via getBottomLayer]
            set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
        } elseif {$opcode == $odb::dbWireDecoder_ITERM || $opcode == $odb::dbWireDecoder_BTERM} {
            continue
        } else {
            return {}
        }
    }

    # A segment that another edge meets between its ends is split there.
    set points {}
    foreach edge $edges {
        foreach node [edge_nodes $edge] {
            dict set points $node 1
        }
    }
    set split {}
    foreach edge $edges {
        if {[lindex $edge 0] ne "segment"} {
            lappend split $edge
            continue
        }
        lassign $edge kind layer x0 y0 x1 y1 type
        set name [$layer getName]
        set inner {}
        foreach node [dict keys $points] {
            lassign $node node_layer x y
            if {$node_layer ne $name} continue
            if {$y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1)} {
                lappend inner [list $x $y]
            } elseif {$x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)} {
                lappend inner [list $x $y]
            }
        }
        if {![llength $inner]} {
            lappend split $edge
            continue
        }
        set stops [lsort -unique [concat [list [list $x0 $y0] [list $x1 $y1]] $inner]]
        set stops [lsort -command [list compare_along $x0 $y0] $stops]
        for {set index 1} {$index < [llength $stops]} {incr index} {
            lappend split [list segment $layer {*}[lindex $stops [expr {$index - 1}]] {*}[lindex $stops $index] $type]
        }
    }
    return $split
}

proc compare_along {x0 y0 a b} {
    set da [expr {abs([lindex $a 0] - $x0) + abs([lindex $a 1] - $y0)}]
    set db [expr {abs([lindex $b 0] - $x0) + abs([lindex $b 1] - $y0)}]
    return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

proc edge_nodes {edge} {
    if {[lindex $edge 0] eq "segment"} {
        lassign $edge kind layer x0 y0 x1 y1
        set name [$layer getName]
        return [list "$name $x0 $y0" "$name $x1 $y1"]
    }
    lassign $edge kind layer x y via
    return [list "[[$via getBottomLayer] getName] $x $y" "[[$via getTopLayer] getName] $x $y"]
}

proc find_root {parent_name node} {
    upvar $parent_name parent
    while {[dict exists $parent $node] && [dict get $parent $node] ne $node} {
        set node [dict get $parent $node]
    }
    return $node
}

# Returns 1 where the wire was cut back
proc trim_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set edges [wire_edges $wire]
    if {![llength $edges]} {
        return 0
    }
    set shapes [wire_pin_shapes $net]

    # Nodes on pins and segments across pins stay
    set fixed {}
    set degree {}
    foreach edge $edges {
        foreach node [edge_nodes $edge] {
            dict incr degree $node
            lassign $node layer x y
            if {[on_pin $shapes $layer $x $y $x $y]} {
                dict set fixed $node 1
            }
        }
        if {[lindex $edge 0] eq "segment"} {
            lassign $edge kind layer x0 y0 x1 y1
            if {[on_pin $shapes [$layer getName] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]} {
                foreach node [edge_nodes $edge] {
                    dict set fixed $node 1
                }
            }
        }
    }

    # Leaves off the pins
    set kept $edges
    set cut 0
    while {1} {
        set next {}
        set removed 0
        foreach edge $kept {
            set leaf 0
            foreach node [edge_nodes $edge] {
                if {[dict get $degree $node] == 1 && ![dict exists $fixed $node]} {
                    set leaf 1
                }
            }
            if {$leaf} {
                foreach node [edge_nodes $edge] {
                    dict incr degree $node -1
                }
                incr removed
            } else {
                lappend next $edge
            }
        }
        set kept $next
        incr cut $removed
        if {!$removed} break
    }
    if {!$cut || ![llength $kept]} {
        return 0
    }

    # Every pin still on one piece of wire
    set parent {}
    foreach edge $kept {
        lassign [edge_nodes $edge] a b
        foreach node [list $a $b] {
            if {![dict exists $parent $node]} {
                dict set parent $node $node
            }
        }
        dict set parent [find_root parent $a] [find_root parent $b]
    }
    # A pin joins the pieces of wire that end on it.
    set roots {}
    set reached_nodes {}
    foreach iterm [$net getITerms] {
        set reached ""
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            foreach node [dict keys $parent] {
                lassign $node node_layer x y
                if {$node_layer eq [$layer getName] && $x >= [$rect xMin] && $x <= [$rect xMax]
                        && $y >= [$rect yMin] && $y <= [$rect yMax]} {
                    if {$reached eq ""} {
                        set reached [find_root parent $node]
                    } else {
                        dict set parent [find_root parent $node] [find_root parent $reached]
                    }
                }
            }
        }
        if {$reached eq ""} {
            foreach edge $kept {
                if {[lindex $edge 0] ne "segment"} continue
                lassign $edge kind layer x0 y0 x1 y1
                foreach shape [$iterm getGeometries] {
                    lassign $shape pin_layer rect
                    if {$pin_layer eq $layer && min($x0, $x1) <= [$rect xMax] && max($x0, $x1) >= [$rect xMin]
                            && min($y0, $y1) <= [$rect yMax] && max($y0, $y1) >= [$rect yMin]} {
                        set reached [find_root parent [lindex [edge_nodes $edge] 0]]
                    }
                }
            }
        }
        if {$reached eq ""} {
            return 0
        }
        lappend reached_nodes $reached
    }
    foreach node $reached_nodes {
        dict set roots [find_root parent $node] 1
    }
    if {[dict size $roots] != 1} {
        return 0
    }

    # The wire again, an edge a path
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach edge $kept {
        if {[lindex $edge 0] eq "segment"} {
            lassign $edge kind layer x0 y0 x1 y1 type
            $encoder newPath $layer $type
            $encoder addPoint $x0 $y0
            $encoder addPoint $x1 $y1
        } else {
            lassign $edge kind layer x y via type
            $encoder newPath $layer $type
            $encoder addPoint $x $y
            if {[string match *dbTechVia $via]} {
                $encoder addTechVia $via
            } else {
                $encoder addVia $via
            }
        }
    }
    $encoder end
    return 1
}
