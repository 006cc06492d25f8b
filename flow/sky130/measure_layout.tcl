# Utilization, clock arrivals and clock slew of a layout in one mode
source [file join [file dirname [info script]] setup.tcl]

set database $::env(DATABASE)
set mode [regsub {^ssw_engine_} [file rootname [file tail $::env(SDC)]] {}]
set corners {slow fast}
set rows {}
set misses 0
set failures {}

proc row {item clock corner value limit result} {
    lappend ::rows [list $item $clock $corner $value $limit $result]
    if {$result eq "MISS"} {
        incr ::misses
    }
}

proc cannot {text} {
    lappend ::failures $text
}

proc port_net {port} {
    return [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]]
}

proc ns {seconds} {
    return [format "%.3f" [expr {$seconds * 1e9}]]
}

read_db $database
read_libraries
source $::env(LAYOUT_RC)

# Parasitics
# SPEF_DIR names the SPEF views of the same database. Without them the
# parasitics are estimated from placement.
set annotated [expr {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""}]
if {$annotated} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF_DIR)/ssw_engine_$corner.spef
    }
    set parasitics "from $::env(SPEF_DIR)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_constraints
if {!$annotated} {
    estimate_parasitics -placement
}

# Utilization
# Cells are every standard cell but fill, and the SRAMs' keep-outs are taken
# from the hard blockages that hold them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set halo [$blockage getBBox]
        if {![$blockage isSoft] && [$halo xMin] <= [$box xMin] && [$halo yMin] <= [$box yMin] &&
            [$halo xMax] >= [$box xMax] && [$halo yMax] >= [$box yMax]} {
            set box $halo
        }
    }
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set blocked_area [expr {$blocked_area + double($width) * $height / $dbu / $dbu}]
}
if {$cell_area == 0 || $core_area <= $blocked_area} {
    cannot "no standard cells or no free core area"
} else {
    set utilization [expr {100 * $cell_area / ($core_area - $blocked_area)}]
    row "Utilization, SRAMs and keep-outs excluded" - - [format "%.1f%%" $utilization] none -
}

# Clock arrivals
# Each register's arrival is midway between early and late, as for the
# reference of the port delays. The core clock's mean insertion at ss is
# bounded.
set insertion_limit 4.0
set arrivals {}
set mean_arrivals {}
if {[get_clocks -quiet core_clk] eq ""} {
    cannot "no clock core_clk in the constraints"
}
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        cannot "$name reaches no register through a propagated clock"
        continue
    }
    foreach corner $corners {
        if {![dict exists $means $corner]} {
            cannot "$name has no arrival at the $corner corner"
        }
    }
    dict set arrivals $name $pins
    dict set mean_arrivals $name $means
    dict for {corner mean} $means {
        set times [lmap {pin corner_times} $pins {dict get $corner_times $corner}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set limit none
        set result -
        if {$name eq "core_clk" && $corner eq "slow"} {
            set limit [format "%.3f" $insertion_limit]
            set result [expr {$mean * 1e9 > $insertion_limit ? "MISS" : "pass"}]
        }
        row "Insertion delay min / mean / max, ns" $name $corner "[ns $low] / [ns $mean] / [ns $high]" $limit $result
        row "Skew over [llength $times] registers, ns" $name $corner [ns [expr {$high - $low}]] none -
    }

    # The tree is missing where the clock port's own net reaches registers.
    set names [lmap pin [dict keys $pins] {get_full_name $pin}]
    foreach source [get_property $clock sources] {
        set direct 0
        foreach pin [get_pins -of_objects [port_net $source]] {
            if {[get_full_name $pin] in $names} {
                incr direct
            }
        }
        if {$direct > 1} {
            cannot "no clock tree: port [get_full_name $source] drives $direct register clock pins of $name directly"
        }
    }
}

# Port registers
# Registers on a path from an input port or to an output port whose delay
# counts from the clock's arrival. Paths bounded by set_max_delay, such as
# the resets and the functional scan pins, are left out.
set clock_pins {}
dict for {clock pins} $arrivals {
    dict for {pin corner_times} $pins {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [list $clock $pin]
    }
}
set port_registers {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path is_check] && ![$path is_path_delay]} {
        lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 10000 -unique_paths_to_endpoint] {
    if {[$path is_output_delay]} {
        lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
}
set registers_by_clock {}
foreach register [lsort -unique $port_registers] {
    if {[dict exists $clock_pins $register]} {
        lassign [dict get $clock_pins $register] clock pin
        dict lappend registers_by_clock $clock $pin
    }
}
if {![dict size $registers_by_clock]} {
    cannot "no register on a port path"
}

# Each port register against the mean arrival of all the clock's registers,
# which is where the port budgets count from. The bound is sign-off's for a
# block with macros, 3% of the period and at least 0.5 ns.
foreach clock [dict keys $registers_by_clock] {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.03 * $period, 0.5)}]
    if {[info exists ::env(PORT_SKEW_NS)]} {
        set limit $::env(PORT_SKEW_NS)
    }
    set pins [dict get $arrivals $clock]
    set registers [dict get $registers_by_clock $clock]
    foreach corner $corners {
        if {![dict exists $mean_arrivals $clock $corner]} continue
        set mean [dict get $mean_arrivals $clock $corner]
        set worst 0
        set worst_pin ""
        foreach pin $registers {
            set offset [expr {abs([dict get $pins $pin $corner] - $mean)}]
            if {$offset > $worst} {
                set worst $offset
                set worst_pin $pin
            }
        }
        set result [expr {$worst * 1e9 > $limit ? "MISS" : "pass"}]
        row "Port register offset, [llength $registers] registers, ns" $clock $corner \
            "[ns $worst] [get_full_name $worst_pin]" [format "%.3f" $limit] $result
    }
}

# Clock slew
# The limits are the design-wide and clock-path max transitions of the
# constraints as read.
set written [file tempfile sdc_file .sdc]
close $written
write_sdc -no_timestamp $sdc_file
set design_limit ""
set clock_limits {}
foreach line [split [read [set channel [open $sdc_file]]] "\n"] {
    if {[regexp {^set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]} $line -> value]} {
        set design_limit $value
    } elseif {[regexp {^set_max_transition\s+-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks \{?([^\]\}]+)} $line -> value names]} {
        foreach name $names {
            dict set clock_limits $name $value
        }
    }
}
close $channel
file delete $sdc_file

# Every pin of each clock's network, from the port through buffers,
# inverters and clock gates to the register and SRAM clock pins
proc clock_network {port} {
    set found {}
    set nets [list [port_net $port]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend found $pin
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && [sta::is_clock $output]} {
                    lappend found $output
                    lappend nets $next
                }
            }
        }
    }
    return $found
}

foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set limits {}
    if {$design_limit ne ""} {
        lappend limits $design_limit
    }
    if {[dict exists $clock_limits $name]} {
        lappend limits [dict get $clock_limits $name]
    }
    set limit ""
    set shown none
    if {[llength $limits]} {
        set limit [tcl::mathfunc::min {*}$limits]
        set shown [format "%.3f" $limit]
    }
    set pins {}
    foreach source [get_property $clock sources] {
        lappend pins {*}[clock_network $source]
    }
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set worst 0
        set worst_pin ""
        set over 0
        foreach pin $pins {
            set slew 0
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max false 6])}]
                }
            }
            if {$limit ne "" && $slew > $limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
        }
        if {$worst_pin eq ""} {
            cannot "no slew on the clock network of $name at the $corner corner"
            continue
        }
        set result [expr {$limit eq "" ? "-" : $over ? "MISS" : "pass"}]
        set value [format "%.3f %s" $worst [get_full_name $worst_pin]]
        if {$over} {
            append value ", $over over the limit"
        }
        row "Clock pin slew, [llength $pins] pins, ns" $name $corner $value $shown $result
    }
}

# Designed skew
# The fit's product registers are clocked late on purpose, behind a
# clock_skew_fit_* cell, and are held to their planned offset after the mean
# of the other registers at ss. The core clock's skew over every other
# register and latch at ss is bounded.
set fit_offset_plan 0.4
set fit_offset_tolerance 0.1
set skew_limit 0.4

# The walk goes up through clock buffers and delay cells, so that a buffer
# which the ECO put between the fit's cell and its registers still counts.
set late_drivers {}
proc designed_late {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
        return 0
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![dict exists $::late_drivers $name]} {
        if {[string match clock_skew_fit_* $name]} {
            set late 1
        } elseif {[regexp {__clk(buf|inv|dlybuf)|__(buf|inv)_} [get_property $cell ref_name]]} {
            set late [designed_late [get_pins $name/A]]
        } else {
            set late 0
        }
        dict set ::late_drivers $name $late
    }
    return [dict get $::late_drivers $name]
}

foreach clock [dict keys $arrivals] {
    set late {}
    set balanced {}
    dict for {pin corner_times} [dict get $arrivals $clock] {
        if {[designed_late $pin]} {
            dict set late $pin $corner_times
        } else {
            dict set balanced $pin $corner_times
        }
    }
    if {![dict size $balanced]} {
        cannot "$clock reaches no register outside the designed-late ones"
        continue
    }
    if {$clock eq "core_clk" && ![dict size $late]} {
        cannot "no register of core_clk behind a clock_skew_fit_* cell"
    }
    foreach corner $corners {
        if {![dict exists $mean_arrivals $clock $corner]} continue
        set others [lmap {pin corner_times} $balanced {dict get $corner_times $corner}]
        set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
        set bounded [expr {$clock eq "core_clk" && $corner eq "slow"}]
        if {[dict size $late]} {
            set offsets [lmap {pin corner_times} $late {expr {([dict get $corner_times $corner] - $mean) * 1e9}}]
            set low [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            set limit none
            set result -
            if {$bounded} {
                set limit [format "%.1f-%.1f" [expr {$fit_offset_plan - $fit_offset_tolerance}] \
                    [expr {$fit_offset_plan + $fit_offset_tolerance}]]
                set result [expr {$low < $fit_offset_plan - $fit_offset_tolerance ||
                    $high > $fit_offset_plan + $fit_offset_tolerance ? "MISS" : "pass"}]
            }
            row "Designed late registers, [dict size $late], min / max after the mean, ns" $clock $corner \
                [format "%.3f / %.3f" $low $high] $limit $result
        }
        if {![dict size $late] && $clock ne "core_clk"} continue
        set early ""
        set latest ""
        dict for {pin corner_times} $balanced {
            set time [dict get $corner_times $corner]
            if {$early eq "" || $time < $early} {
                set early $time
            }
            if {$latest eq "" || $time > [dict get $balanced $latest $corner]} {
                set latest $pin
            }
        }
        set skew [expr {([dict get $balanced $latest $corner] - $early) * 1e9}]
        set limit none
        set result -
        if {$bounded} {
            set limit [format "%.3f" $skew_limit]
            set result [expr {$skew > $skew_limit ? "MISS" : "pass"}]
        }
        row "Skew over [dict size $balanced] registers, designed late apart, ns" $clock $corner \
            [format "%.3f latest %s" $skew [get_full_name $latest]] $limit $result
    }

    dict set arrivals $clock $balanced
    set macro_times {}
    foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
        set pin [get_pins [get_full_name $macro]/clk0]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $times $clock]} {
            lappend macro_times [dict get $times $clock]
        }
    }
    if {![llength $macro_times]} continue

    # SRAM clock pins
    # The registers' skew above leaves the macros out, as the port budgets
    # do. The tree is aimed at 0.4 ns over the registers and the SRAM clock
    # pins together, which is reported against the aim.
    foreach corner $corners {
        set times [lmap {pin corner_times} [dict get $arrivals $clock] {dict get $corner_times $corner}]
        lappend times {*}[lmap macro $macro_times {dict get $macro $corner}]
        set spread [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e9}]
        row "Skew with [llength $macro_times] SRAM clock pins, ns" $clock $corner [format "%.3f" $spread] \
            [format "%.3f" $skew_limit] [expr {$spread <= $skew_limit ? "aim" : "over aim"}]
    }
}

# SRAM clock gates
# Each SRAM's clock pin and the registers that capture its read data must
# hang below one clock gate, so that the macro's access edge and the capture
# edge after it are the same edges of one net. The gate is found by walking
# up from each clock pin through clock buffers and delay cells.
proc clock_gate_above {pin} {
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {dlclkp} $master]} {
            return [get_full_name $cell]
        }
        if {![regexp {__clk(buf|inv|dlybuf)|__(buf|inv)_} $master]} {
            return ""
        }
        set pin [get_pins [get_full_name $cell]/A]
    }
}

# The read paths are timed in the functional mode only.
if {$mode eq "func"} {
    foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
        set name [get_full_name $macro]
        set clock_pin [get_pins $name/clk0]
        set gate [clock_gate_above $clock_pin]
        if {$gate eq ""} {
            cannot "the clock pin of $name has no clock gate above it"
            continue
        }
        set captures {}
        foreach path [find_timing_paths -from $clock_pin -group_path_count 100 -endpoint_path_count 1] {
            set register [get_cells -of_objects [get_property $path endpoint]]
            set register_clock [get_pins -quiet [get_full_name $register]/CLK]
            if {$register_clock eq ""} continue
            lappend captures $register_clock
            set above [clock_gate_above $register_clock]
            if {$above ne $gate} {
                cannot "[get_full_name $register] captures the read data of $name but is clocked below [expr {$above eq "" ? "no gate" : $above}], not $gate"
            }
        }
        if {![llength $captures]} {
            cannot "no register captures the read data of $name"
            continue
        }
        foreach corner $corners {
            set macro_time [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] core_clk $corner]
            set offsets {}
            foreach pin $captures {
                set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]
                lappend offsets [expr {$time - $macro_time}]
            }
            row "Capture clock after $name clk0 below $gate, min / max, ns" core_clk $corner \
                "[ns [tcl::mathfunc::min {*}$offsets]] / [ns [tcl::mathfunc::max {*}$offsets]]" none -
        }
    }
}

# SRAM input slew
# The SRAM Liberty's tables stop near 0.04 ns of input slew, so the macro's
# setup and hold at these slews are extrapolated. The design-wide limit of
# the constraints binds.
set pin_groups {addr0 din0 wmask0 csb0 web0 clk0}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach group $pin_groups {
        set worst 0
        set worst_pin ""
        foreach pin [get_pins -hierarchical */u_macro/$group*] {
            set slew 0
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max false 6])}]
                }
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
        }
        if {$worst_pin eq ""} {
            cannot "no slew at the SRAM pins $group at the $corner corner"
            continue
        }
        set limit none
        if {$design_limit ne ""} {
            set limit [format "%.3f" $design_limit]
        }
        set result [expr {$design_limit eq "" ? "-" : $worst > $design_limit ? "MISS" : "pass"}]
        row "SRAM $group slew, worst pin, ns" - $corner [format "%.3f %s" $worst [get_full_name $worst_pin]] $limit $result
    }
}

# Lockup latches
# In shift chain 5 passes from apb_pclk to core_clk through a latch.
# Its setup and hold are shown in full at both corners.
if {$mode eq "shift"} {
    set latches [get_cells -quiet scan_lockup_*]
    if {![llength $latches]} {
        cannot "no lockup latch in the shift mode"
    }
    foreach latch $latches {
        set name [get_full_name $latch]
        foreach {corner delay check} {slow max setup fast min hold slow min hold fast max setup} {
            foreach {through label} [list [get_pins $name/D] "into" [get_pins $name/Q] "out of"] {
                set paths [find_timing_paths -through $through -path_delay $delay -corner $corner]
                if {![llength $paths]} {
                    cannot "no $check path $label $name at the $corner corner"
                    continue
                }
                set slack [get_property [lindex $paths 0] slack]
                row "Lockup $check $label $name, slack ns" - $corner [format "%.3f" $slack] 0.000 [expr {$slack >= 0 ? "pass" : "MISS"}]
                if {$corner eq "slow" && $delay eq "max" || $corner eq "fast" && $delay eq "min"} {
                    report_checks -through $through -path_delay $delay -corner $corner -format full_clock_expanded -digits 3
                }
            }
        }
    }
}

# Hold cells
# The hold repair names each buffer it adds hold<N>, inside the module of
# the pin it delays, and takes it from the dlygate cells.
set hold_limit 100
set hold_cells 0
foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] || [string match *__dlygate* [[$inst getMaster] getName]]} {
        incr hold_cells
    }
}
row "Hold cells (hold<N>, dlygate*)" - - $hold_cells $hold_limit [expr {$hold_cells > $hold_limit ? "MISS" : "pass"}]

# Hold slack
# The worst of every min-delay check (hold, removal, gating), with 5% OCV
# on cells and nets. The constraints set the same derates, and they are set
# again here so that the bound does not depend on the constraints.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set hold_slack_limit 0.05
foreach corner $corners {
    set worst ""
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        cannot "no hold check at the $corner corner"
        continue
    }
    set slack [get_property $worst slack]
    row "Hold slack, worst check, ns" - $corner \
        [format "%.3f %s (%s)" $slack [get_full_name [get_property $worst endpoint]] [$worst check_role]] \
        [format "%.3f" $hold_slack_limit] [expr {$slack < $hold_slack_limit ? "MISS" : "pass"}]
}

# Table
puts ""
puts "Layout measurements: [file tail $database], mode $mode, parasitics $parasitics"
puts [format "%-44s %-9s %-5s %-6s %-6s %s" Item Clock Corner Limit Result Value]
foreach entry $rows {
    lassign $entry item clock corner value limit result
    puts [format "%-44s %-9s %-5s %-6s %-6s %s" $item $clock $corner $limit $result $value]
}
foreach text $failures {
    puts "CANNOT MEASURE $text"
}
if {$misses || [llength $failures]} {
    puts "LAYOUT MEASUREMENT FAIL: $misses over the limit, [llength $failures] not measured"
    exit 1
}
puts "LAYOUT MEASUREMENT PASS"
