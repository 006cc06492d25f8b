# Libraries, corners and constraints for the layout stages

set build $::env(BUILD)
set_thread_count $::env(THREADS)

proc read_libraries {} {
    define_corners slow fast
    foreach liberty $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $liberty
    }
    foreach liberty $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $liberty
    }
}

# A name in the constraints that matches nothing stops the stage, so a
# renamed port or cell never leaves a constraint silently unapplied.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::env(SDC)} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# Unclocked registers, unconstrained endpoints, loops and clock conflicts
# stop the stage. A register clock pin tied to a constant, such as the
# unused SRAM port's, is no register.
proc check_constraints {} {
    tee -quiet -variable problems {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
    }
    tee -quiet -variable unclocked {
        check_setup -verbose -no_clock
    }
    foreach line [split $unclocked "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        if {$driver eq "" || ![string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
            append problems "unclocked register pin $name\n"
        }
    }
    if {[string trim $problems] ne ""} {
        puts $problems
        error "check_setup found unconstrained or unclocked timing"
    }
}

# Every supply pin of every instance must be on VDD or VSS.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not on VDD or VSS: [lrange $open 0 9]"
    }
}

proc find_macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper/*" [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM macro under $wrapper"
}

# Port sides
# Samples and the core clock enter on the west edge and the servo link
# leaves on the east edge, both in the middle band between the SRAM rows.
# APB, resets and test pins use the widest gap in the north row.
proc constrain_ports {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    set band_y0 [[$block getCoreArea] yMin]
    set band_y1 [[$block getCoreArea] yMax]
    set north {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] > $middle} {
            set band_y1 [expr {min($band_y1, [$box yMin])}]
            lappend north [list [$box xMin] [$box xMax]]
        } else {
            set band_y0 [expr {max($band_y0, [$box yMax])}]
        }
    }
    set gap_x0 0
    set gap_x1 0
    set north [lsort -integer -index 0 $north]
    foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
        if {[lindex $right 0] - [lindex $left 1] > $gap_x1 - $gap_x0} {
            set gap_x0 [lindex $left 1]
            set gap_x1 [lindex $right 0]
        }
    }
    set clearance [expr {60.0 * $dbu}]
    set band [format "%.2f-%.2f" [expr {($band_y0 + $clearance) / $dbu}] [expr {($band_y1 - $clearance) / $dbu}]]
    set gap [format "%.2f-%.2f" [expr {($gap_x0 + $clearance) / $dbu}] [expr {($gap_x1 - $clearance) / $dbu}]]
    set_io_pin_constraint -region left:$band -pin_names [port_names {core_clk rc_sample[*] rc_window_gate}]
    set_io_pin_constraint -region right:$band -pin_names [port_names {sv_data[*] sv_valid sv_ready}]
    set_io_pin_constraint -region top:$gap \
        -pin_names [port_names {apb_* core_rst_n test_mode scan_enable scan_in[*] scan_out[*]}]
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# A stage after the clock tree reads the constraints with the tree built and
# with parasitics first, estimated or from a SPEF file of each corner, so that the port
# budgets count from the propagated arrivals. The parasitics are annotated
# again after the constraints, whose port loads would otherwise be missed.
proc annotate_parasitics {source} {
    if {[llength $source] > 1} {
        foreach {corner spef} $source {
            read_spef -corner $corner $spef
        }
    } else {
        estimate_parasitics -$source
    }
}

proc load_stage {name {parasitics ""}} {
    read_db $::build/$name.odb
    read_libraries

    # Cells that repair must not use: probe cells have shapes on every
    # layer, the low-power cells need a second supply, and enable flops
    # have only a slow scan twin.
    set_dont_use {
        sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
        sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    }
    source $::env(LAYOUT_RC)
    # Clock wires are estimated as met4, not the platform's met3. Route-8's
    # tree nets, routed on met3 and met4, extracted at about 0.13 to
    # 0.18 fF/um against met3's 0.215, so every branch arrived 0.22 to
    # 0.54 ns earlier than estimated, and unequally.
    set_wire_rc -clock -layer met4
    set_routing_layers -signal met1-met4 -clock met3-met4
    if {$parasitics ne ""} {
        set ::clock_tree_built 1
        annotate_parasitics $parasitics
    }
    read_constraints
    if {$parasitics ne ""} {
        annotate_parasitics $parasitics
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

proc report_setup_timing {title {parasitics placement}} {
    estimate_parasitics -$parasitics
    puts "$title"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
}
