# Global placement with the SRAM channels kept clear
source [file join [file dirname [info script]] setup.tcl]

load_stage 4_scan
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4

# Channel blockages
# Left open, the placer fills the 60 um channels between neighbouring SRAMs
# with logic, and global routing then overflows at their mouths. Soft
# blockages keep global placement out while legalization, tie cells and
# buffers may still use them.
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach row {north south} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {($row eq "north") == ([$box yMin] > $middle)} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        lassign $left -> y0 x0 y1
        set x1 [lindex $right 0]
        if {$x1 - $x0 > 100000} continue
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
    }
}

# SRAM pin neighbours
# Each macro's read data is captured by registers in its wrapper, its
# address, data and control pins are driven from registers in the arbiters,
# and its clock pin from its own clock gate.
# Placed freely, those cells sat up to 300 um from the pin edge, and the
# read-data nets missed the macro output's capacitance limit. They are put
# in rows along the pin edge, each at its own pin's x, and held there
# through global placement. Tie cells keep their floorplan places.
proc is_buffer {inst} {
    regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]
}

proc neighbours {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        if {[string match clk* [[$iterm getMTerm] getName]]} {
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal] && [regexp {dlclkp} [[[$candidate getInst] getMaster] getName]]} {
                    lappend found [list [$candidate getInst] $x]
                }
            }
            continue
        }
        if {[$iterm isOutputSignal]} {
            set nets [list $net]
            while {[llength $nets]} {
                set nets [lassign $nets current]
                foreach load [$current getITerms] {
                    set inst [$load getInst]
                    if {$inst eq $macro || [$load isOutputSignal]} continue
                    if {[$inst findITerm CLK] ne "NULL"} {
                        lappend found [list $inst $x]
                    } elseif {[is_buffer $inst]} {
                        lappend found [list $inst $x]
                        lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                    }
                }
            }
        } else {
            set net_now $net
            for {set depth 0} {$depth < 3} {incr depth} {
                set driver NULL
                foreach candidate [$net_now getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver [$candidate getInst]
                    }
                }
                if {$driver eq "NULL" || [string match *conb* [[$driver getMaster] getName]]} break
                lappend found [list $driver $x]
                if {![is_buffer $driver]} break
                set net_now [[$driver findITerm A] getNet]
            }
        }
    }
    return $found
}

set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(2.72 * $dbu)}]
set clearance [expr {round(6.0 * $dbu)}]
set pinned {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set north [expr {[$box yMin] > ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    set cells {}
    foreach entry [neighbours $macro] {
        lassign $entry inst x
        if {[dict exists $pinned $inst] || [[$inst getMaster] isBlock]} continue
        dict set pinned $inst 1
        lappend cells [list $inst $x]
    }
    set row_ends {}
    foreach entry [lsort -integer -index 1 $cells] {
        lassign $entry inst x
        set width [[$inst getMaster] getWidth]
        set x [expr {max($x - $width / 2, [$box xMin])}]
        set row 0
        while {[llength $row_ends] > $row && [lindex $row_ends $row] > $x + round(3.0 * $dbu)} {
            incr row
        }
        if {$row == [llength $row_ends]} {
            lappend row_ends 0
        }
        set x [expr {max($x, [lindex $row_ends $row])}]
        lset row_ends $row [expr {$x + $width}]
        set offset [expr {$clearance + $row * $row_height}]
        set y [expr {$north ? [$box yMin] - $offset - $row_height : [$box yMax] + $offset}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    puts [format "SRAM pin neighbours: %-30s %3d cells in %d rows" [$macro getName] [llength $cells] [llength $row_ends]]
}

# Placement
# The cells take about a fifth of the free core, so a target density of
# one half keeps related logic together without crowding the routing.
set density 0.5
# The first pass places the cells against the pins' regions only, and the
# pins then move to their placed logic before the final pass. The final pass
# weights the nets of the worst paths, since the product stages lost about
# 0.8 ns to wire between placement and global routing.
global_placement -skip_io -density $density
constrain_ports
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -corner_avoidance 0
global_placement -density $density -timing_driven
foreach inst [dict keys $pinned] {
    $inst setPlacementStatus PLACED
}

report_setup_timing "Global placement"
save_stage 5_global_place
