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

report_setup_timing "Global placement"
save_stage 5_global_place
