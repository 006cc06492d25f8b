# Floorplan: die, SRAM rows, pins and taps
source [file join [file dirname [info script]] setup.tcl]

read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(LAYOUT_CELL_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design ssw_engine
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Starting size
# Utilization counts the synthesized cells and the SRAMs over the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.44
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "Synthesized cells %.0f um2, SRAMs %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

# Die outline
# The die is 1.6 times as wide as it is high. The core keeps a routing
# margin along the north and south edges for the SRAMs' far-edge pins, and a
# narrow one west and east for the pins.
set aspect 1.6
set margin_x 10.0
set margin_y 20.0
set site_width 0.46
set row_height 2.72
set core_x0 [expr {ceil($margin_x / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin_y / $row_height) * $row_height}]
set b [expr {$aspect * 2 * $core_y0 - 2 * $core_x0}]
set core_height [expr {(-$b + sqrt($b * $b + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_y0}]
set die_width [expr {round($aspect * $die_height * 100) / 100.0}]
set core_width [expr {floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(LAYOUT_TRACKS)
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAM rows
# Both rows sit flush with the core edge and turn their RW pins to the
# middle band: the north row as drawn, the south row mirrored. The end
# macros keep a channel on their outer side for the pins and tie cells on
# their short edges.
set channel 60.0
set north_west {u_record_time0 u_record_ampos0}
set north_east {u_rro_current}
set south_west {u_template u_record_time1 u_record_ampos1}
set south_east {u_rro_learned}

# Snap each macro to the site grid of its row, rounding away from the
# channel that it must keep.
proc place_sram {wrapper x y orient rounding} {
    set inst [find_macro $wrapper]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {round(0.46 * $dbu)}]
    set x0 [[$block getCoreArea] xMin]
    set steps [tcl::mathfunc::$rounding [expr {($x * $dbu - $x0) / double($grid)}]]
    set x_dbu [expr {$x0 + int($steps) * $grid}]
    $inst setOrient $orient
    $inst setLocation $x_dbu [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    return $inst
}

proc macro_width {wrapper} {
    set master [[find_macro $wrapper] getMaster]
    return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {wrapper} {
    set master [[find_macro $wrapper] getMaster]
    return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

foreach {row y_edge orient} [list north $core_y1 R0 south $core_y0 MX] {
    set x [expr {$core_x0 + $channel}]
    foreach wrapper [set ${row}_west] {
        set y [expr {$row eq "north" ? $y_edge - [macro_height $wrapper] : $y_edge}]
        set inst [place_sram $wrapper $x $y $orient ceil]
        set x [expr {[[$inst getBBox] xMax] / double($dbu) + $channel}]
    }
    set x [expr {$core_x1 - $channel}]
    foreach wrapper [lreverse [set ${row}_east]] {
        set y [expr {$row eq "north" ? $y_edge - [macro_height $wrapper] : $y_edge}]
        set inst [place_sram $wrapper [expr {$x - [macro_width $wrapper]}] $y $orient floor]
        set x [expr {[[$inst getBBox] xMin] / double($dbu) - $channel}]
    }
}

# Every macro must lie in the core, on the manufacturing grid and clear of
# the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# Keep-outs around the SRAMs
set keepout 5.0
foreach inst $placed {
    set box [$inst getBBox]
    set halo [expr {round($keepout * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Pins
constrain_ports
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -corner_avoidance 0

# Taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $keepout -halo_width_y $keepout

# Tie cells
# Each constant gets its own tie cell next to its loads.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

save_stage 2_floorplan
