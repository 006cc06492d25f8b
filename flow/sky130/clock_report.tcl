# Clock arrivals at the registers and SRAMs, and the SRAM clock balance

# Slow-corner arrival of a clock pin in ns, midway between early and late
proc clock_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        return [expr {[dict get $corners slow] * 1e9}]
    }
    error "no clock arrives at [get_full_name $pin]"
}

# Mean arrival at the registers that capture an SRAM's read data
proc capture_arrival {macro} {
    set total 0.0
    set count 0
    set paths [find_timing_paths -from [get_pins $macro/clk0] -group_path_count 100 -endpoint_path_count 1 -corner slow]
    foreach path $paths {
        set register [get_cells -of_objects [get_property $path endpoint]]
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin eq ""} continue
        set total [expr {$total + [clock_arrival $clock_pin]}]
        incr count
    }
    if {$count == 0} {
        error "no register captures the read data of $macro"
    }
    return [expr {$total / $count}]
}

proc sram_macros {} {
    return [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
}

proc report_clock_arrivals {title} {
    puts "$title: clock arrivals at the slow corner, ns"
    set arrivals [::clock_arrival::latencies]
    dict for {clock pins} $arrivals {
        set times {}
        dict for {pin corners} $pins {
            lappend times [expr {[dict get $corners slow] * 1e9}]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "  %-9s %5d sinks  min %.3f  mean %.3f  max %.3f" $clock [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
    foreach macro [sram_macros] {
        set name [get_full_name $macro]
        puts [format "  %-28s clk0 %.3f  capture %.3f" $name [clock_arrival [get_pins $name/clk0]] [capture_arrival $name]]
    }
}

# SRAM clock pins on the register tree
# The tree builder gives macro clock pins a tree of their own, which reaches
# them up to 0.6 ns apart from the registers beside them. Each SRAM's clock
# pin is taken off the clock before the tree is built and joined after it to
# the leaf net of the nearest register that captures its read data, so that
# the SRAM and that register see the same edge.
proc detach_macro_clocks {} {
    set detached {}
    foreach macro [sram_macros] {
        set clock_iterm [[sta::sta_to_db_inst $macro] findITerm clk0]
        set pin_box [$clock_iterm getBBox]
        set nearest ""
        set best 1e30
        set paths [find_timing_paths -from [get_pins [get_full_name $macro]/clk0] -group_path_count 100 -endpoint_path_count 1 -corner slow]
        foreach path $paths {
            set register [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
            if {[$register findITerm CLK] eq "NULL"} continue
            set box [$register getBBox]
            set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
            if {$distance < $best} {
                set best $distance
                set nearest $register
            }
        }
        if {$nearest eq ""} {
            error "no register captures the read data of [get_full_name $macro]"
        }
        $clock_iterm disconnect
        dict set detached $clock_iterm $nearest
        puts [format "  %-28s joins the leaf of %s" [get_full_name $macro] [$nearest getName]]
    }
    return $detached
}

proc attach_macro_clocks {detached} {
    dict for {clock_iterm register} $detached {
        $clock_iterm connect [[$register findITerm CLK] getNet]
    }
}
