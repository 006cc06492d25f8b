# The core_clk tree of a layout as built, by level and by branch
source [file join [file dirname [info script]] setup.tcl]

proc fail {text} {
    puts "CLOCK TREE REPORT FAILED: $text"
    exit 1
}

proc ns {seconds} {
    return [format "%.3f" [expr {$seconds * 1e9}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set clock core_clk
set corners {slow fast}
set corner_names {slow ss fast ff}

# Database, parasitics and constraints
if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    fail "no readable DATABASE"
}
set database $::env(DATABASE)
read_db $database
read_libraries
source $::env(LAYOUT_RC)

set annotated [expr {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""}]
if {$annotated} {
    foreach corner $corners {
        set spef $::env(SPEF_DIR)/ssw_engine_$corner.spef
        if {![file readable $spef]} {
            fail "no SPEF file $spef"
        }
        read_spef -corner $corner $spef
    }
    set parasitics "extracted ($::env(SPEF_DIR))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
if {[catch read_constraints message]} {
    fail "constraints: $message"
}
if {!$annotated} {
    estimate_parasitics -placement
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies $clock]} {
    fail "$clock reaches no register through a propagated clock"
}
set register_times [dict get $latencies $clock]

puts "Clock tree report: $clock of $database, parasitics $parasitics, constraints [file tail $::env(SDC)]"

# Tree walk
# A tree cell is an instance whose output carries the clock on (buffers,
# delay cells and clock gates). Every other pin on a tree net is a sink.
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_output {inst} {
    if {[[$inst getMaster] isBlock]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[sta::is_clock [sta_pin $iterm]]} {
            return $iterm
        }
    }
    return ""
}

proc cell_kind {master} {
    if {[regexp {__(clkbuf_\d+|clkdlybuf4s\d+|sdlclkp|dlclkp)} $master -> kind]} {
        return $kind
    }
    return [regsub {^sky130_fd_sc_hd__} $master {}]
}

set block [ord::get_db_block]
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $clock"
}
set cells {}
set sinks {}
set diodes 0
set drivers {}
set queue [list [list [$port getNet] 0 "" ""]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level gate driver
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [clock_output $inst]
        if {$output eq "" && [string match *__diode_* [[$inst getMaster] getName]]} {
            incr diodes
            continue
        }
        if {$output eq ""} {
            dict set sinks [$inst getName]/[[$iterm getMTerm] getName] [list $level $gate $driver [$net getName]]
            continue
        }
        set name [$inst getName]
        if {[dict exists $drivers $name]} {
            fail "the clock reaches $name twice"
        }
        set kind [cell_kind [[$inst getMaster] getName]]
        dict set drivers $name [list [expr {$level + 1}] $kind $driver [[$output getNet] getName] [$iterm getMTerm]]
        dict lappend cells [expr {$level + 1}] $kind
        set below $gate
        if {$kind in {sdlclkp dlclkp}} {
            set below $name
        }
        lappend queue [list [$output getNet] [expr {$level + 1}] $below $name]
    }
}

set direct [llength [lmap {pin info} $sinks {if {[lindex $info 0] == 0} {set pin} continue}]]
if {$direct > 0 || [dict size $drivers] < 2} {
    fail "no clock tree: port $clock drives $direct clock pins directly and [dict size $drivers] tree cells"
}

# Levels
set sink_levels {}
set sink_kinds {}
dict for {pin info} $sinks {
    dict incr sink_levels [lindex $info 0]
    set inst [$block findInst [file dirname $pin]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr sink_kinds "SRAM clock pins"
    } elseif {[regexp {__dl[a-z]*t[pn]?_|__dlx} $master]} {
        dict incr sink_kinds "latch clock pins"
    } elseif {[file tail $pin] eq "CLK"} {
        dict incr sink_kinds "register clock pins"
    } else {
        dict incr sink_kinds "other pins ([file tail $pin] of [cell_kind $master])"
    }
}
set depth [tcl::mathfunc::max {*}[dict keys $cells]]
puts "$clock tree: $depth levels from the pin buffer (level 1), [dict size $drivers] cells, [dict size $sinks] sinks"
puts "  sinks: [join [lmap {kind count} $sink_kinds {string cat "$count $kind"}] {, }], besides $diodes antenna diodes"
set counts {}
foreach kind {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s50 clkdlybuf4s25 clkdlybuf4s15 sdlclkp dlclkp} {
    dict set counts $kind 0
}
foreach kind [concat {*}[dict values $cells]] {
    dict incr counts $kind
}
puts "  cells: [join [lmap {kind count} $counts {string cat "$count $kind"}] {, }]"
for {set level 1} {$level <= $depth} {incr level} {
    set counts {}
    foreach kind [dict get $cells $level] {
        dict incr counts $kind
    }
    set text [join [lmap kind [lsort [dict keys $counts]] {string cat "[dict get $counts $kind] $kind"}] {, }]
    set driven [expr {[dict exists $sink_levels $level] ? [dict get $sink_levels $level] : 0}]
    puts [format "  level %2d  %4d cells, %4d sinks on their nets: %s" $level [llength [dict get $cells $level]] $driven $text]
}

# Arrivals by branch
# Each sink belongs to the nearest clock gate above it. SRAM clock pins and
# the fit registers delayed on purpose (behind clock_skew_fit_*) are apart.
set times {}
set branch_of {}
dict for {pin info} $sinks {
    lassign $info level gate driver net
    set sta_pin [get_pins $pin]
    set inst [$block findInst [file dirname $pin]]
    if {[[$inst getMaster] isBlock]} {
        set branch "SRAM clock pins"
        set arrival [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
        if {![dict exists $arrival $clock]} {
            fail "no $clock arrival at $pin"
        }
        set corner_times [dict get $arrival $clock]
    } else {
        if {![dict exists $register_times $sta_pin]} {
            fail "no $clock arrival at the sink $pin"
        }
        set corner_times [dict get $register_times $sta_pin]
        if {[string match clock_skew_fit_* $driver]} {
            set branch "fit registers (clock_skew_fit_*)"
        } elseif {$gate ne ""} {
            set branch "gate $gate"
        } else {
            set branch "ungated registers"
        }
    }
    dict set branch_of $pin $branch
    foreach corner $corners {
        if {![dict exists $corner_times $corner]} {
            fail "no $clock arrival at $pin at the $corner corner"
        }
        dict lappend times [list $branch $corner] [dict get $corner_times $corner]
    }
}

# The lockup latch can hang on either clock, so it is looked up by name.
set latches [get_cells -quiet scan_lockup_*]
if {![llength $latches]} {
    fail "no lockup latch scan_lockup_*"
}
foreach latch $latches {
    set pin [get_pins -quiet [get_full_name $latch]/GATE_N]
    set found ""
    dict for {latch_clock pins} $latencies {
        if {[dict exists $pins $pin]} {
            set found $latch_clock
            set corner_times [dict get $pins $pin]
        }
    }
    if {$found eq ""} {
        fail "no clock arrival at the lockup latch [get_full_name $latch]"
    }
    set branch "lockup latch [get_full_name $latch] (on $found)"
    foreach corner $corners {
        dict lappend times [list $branch $corner] [dict get $corner_times $corner]
    }
}

proc rise_arrival {pin} {
    return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $::clock slow]
}

proc cell_text {cell} {
    set output [clock_output [[ord::get_db_block] findInst $cell]]
    set time [rise_arrival [get_pins $cell/[[$output getMTerm] getName]]]
    return "$cell ([lindex [dict get $::drivers $cell] 1] [ns $time])"
}

# The cells from the pin down to the last one that every sink of a branch
# shares
proc chain {cell} {
    set cells {}
    while {$cell ne ""} {
        set cells [linsert $cells 0 $cell]
        set cell [lindex [dict get $::drivers $cell] 2]
    }
    return $cells
}

set heads {}
dict for {pin branch} $branch_of {
    set path [chain [lindex [dict get $sinks $pin] 2]]
    if {![dict exists $heads $branch]} {
        dict set heads $branch $path
        continue
    }
    set shared {}
    foreach one [dict get $heads $branch] other $path {
        if {$one ne $other} break
        lappend shared $one
    }
    dict set heads $branch $shared
}

set gates [lsort [lmap {name info} $drivers {if {[lindex $info 1] in {sdlclkp dlclkp}} {set name} continue}]]
set branches [list "ungated registers" {*}[lmap gate $gates {string cat "gate $gate"}] \
    "SRAM clock pins" "fit registers (clock_skew_fit_*)" \
    {*}[lsort -unique [lmap key [dict keys $times] {if {[string match "lockup latch*" [lindex $key 0]]} {lindex $key 0} continue}]]]
foreach branch $branches {
    if {![dict exists $times [list $branch slow]]} {
        fail "the branch \"$branch\" has no sinks"
    }
}

puts "$clock branch heads, from the pin buffer down to the last cell shared by all of a branch's sinks (arrival at each output at ss),\
    and the cells from the pin to its sinks"
foreach branch $branches {
    if {![dict exists $heads $branch]} continue
    set depths [lmap {pin owner} $branch_of {if {$owner eq $branch} {lindex [dict get $sinks $pin] 0} continue}]
    puts [format "  %-48s %2d to %2d cells: %s" $branch [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
        [join [lmap cell [dict get $heads $branch] {cell_text $cell}] " > "]]
}

set figures {}
foreach corner $corners {
    set name [dict get $corner_names $corner]
    puts "$clock insertion at $name by branch, min / mean / max, ns"
    foreach branch $branches {
        set values [dict get $times [list $branch $corner]]
        set low [tcl::mathfunc::min {*}$values]
        set average [mean $values]
        set high [tcl::mathfunc::max {*}$values]
        dict set figures $branch $corner [list [llength $values] $low $average $high]
        puts [format "  %-48s %5d sinks  %s / %s / %s" $branch [llength $values] [ns $low] [ns $average] [ns $high]]
    }

    # Earliest and latest, the designed-late fit registers apart
    set ranked [lsort -real -index 1 [lmap branch $branches {
        if {[string match "fit *" $branch] || [string match "lockup *" $branch]} continue
        list $branch [lindex [dict get $figures $branch $corner] 2]
    }]]
    lassign [lindex $ranked 0] early early_mean
    lassign [lindex $ranked end] late late_mean
    puts "$clock at $name: earliest branch $early (mean [ns $early_mean]), latest $late (mean [ns $late_mean]),\
        [ns [expr {$late_mean - $early_mean}]] ns apart"

    # Skew over the register and latch clock pins
    set balanced {}
    set every {}
    dict for {pin branch} $branch_of {
        if {$branch eq "SRAM clock pins"} continue
        set value [dict get $register_times [get_pins $pin] $corner]
        lappend every $value
        if {![string match "fit *" $branch]} {
            lappend balanced [list $value $pin $branch]
        }
    }
    set balanced [lsort -real -index 0 $balanced]
    lassign [lindex $balanced 0] low low_pin low_branch
    lassign [lindex $balanced end] high high_pin high_branch
    set count [llength $balanced]
    set first [lindex $balanced [expr {$count / 100}] 0]
    set last [lindex $balanced [expr {$count * 99 / 100}] 0]
    puts "$clock skew at $name: [ns [expr {$high - $low}]] ns over $count register and latch clock pins\
        without the fit registers ([ns [expr {$last - $first}]] ns from the 1st to the 99th percentile),\
        [ns [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]] ns over all [llength $every]"
    foreach {label pin time branch} [list earliest $low_pin $low $low_branch latest $high_pin $high $high_branch] {
        puts "  $label $pin ([ns $time], $branch) through\
            [join [lmap cell [chain [lindex [dict get $sinks $pin] 2]] {string cat "$cell ([lindex [dict get $drivers $cell] 1])"}] " > "]"
    }
}

# Tree nets
# A leaf net is a tree net that reaches sinks, an inner net one that only
# reaches tree cells. An estimated length is the net's wire capacitance over
# the clock wire capacitance per length of the layer RC settings, which is
# how the estimate was formed.
proc wire_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder $::wire_decoder
    $decoder begin $wire
    set previous ""
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous ""
        } elseif {$step in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths [[$decoder getLayer] getName] $length
            }
            set previous $point
        }
    }
    return $lengths
}

set wire_decoder [odb::dbWireDecoder]
set dbu [$block getDbUnitsPerMicron]
set slow_scene [sta::find_scene slow]
set clock_wire_capacitance [est::wire_clk_capacitance $slow_scene]
if {!$annotated && $clock_wire_capacitance <= 0} {
    fail "no clock wire capacitance in the layer RC settings"
}
set loads {}
dict for {pin info} $sinks {
    lassign $info level gate driver net
    if {[dict get $branch_of $pin] eq "SRAM clock pins"} {
        set value [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] $clock slow]
    } else {
        set value [dict get $register_times [get_pins $pin] slow]
    }
    dict lappend loads $net [list $pin $value]
}

dict for {name info} $drivers {
    lassign $info level kind parent net input
    if {$parent ne ""} {
        dict lappend loads [lindex [dict get $drivers $parent] 3] [list $name/[$input getName] [rise_arrival [get_pins $name/[$input getName]]]]
    }
}
set layer_use {}
set unrouted 0
set unannotated 0
set table {}
dict for {name info} $drivers {
    lassign $info level kind parent net input
    set lengths [wire_lengths [$block findNet $net]]
    if {![dict size $lengths]} {
        incr unrouted
    }
    dict for {layer length} $lengths {
        dict incr layer_use $layer $length
    }
    if {![dict exists $loads $net]} {
        fail "the clock net $net of $name has no load"
    }
    set sta_net [get_nets $net]
    set wire [$sta_net wire_capacitance $slow_scene max]
    if {$wire <= 0} {
        incr unannotated
    }
    set load [$sta_net pin_capacitance $slow_scene max]
    set slew 0
    set arrivals {}
    set type inner
    foreach entry [dict get $loads $net] {
        lassign $entry pin value
        if {[dict exists $sinks $pin]} {
            set type leaf
        }
        lappend arrivals $value
        foreach vertex [[get_pins $pin] vertices] {
            foreach edge {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $slow_scene] max false 6])}]
            }
        }
    }
    set input_time [rise_arrival [get_pins $name/[$input getName]]]
    if {$annotated} {
        set length [expr {double([tcl::mathop::+ 0 {*}[dict values $lengths]]) / $dbu}]
    } else {
        set length [expr {$wire / $clock_wire_capacitance * 1e6}]
    }
    set layers [join [lmap layer [lsort [dict keys $lengths]] {
        format "%s:%.0f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]
    }] ,]
    lappend table [list $type $net $name $kind [llength $arrivals] [ns $input_time] [ns [mean $arrivals]] \
        [format "%.2f" [expr {$wire * 1e15}]] [format "%.2f" [expr {$load * 1e15}]] [format "%.3f" $slew] \
        [format "%.0f" $length] [expr {$layers eq "" ? "-" : $layers}]]
}
if {$unannotated} {
    fail "$unannotated clock nets have no wire capacitance"
}
if {$annotated} {
    if {$unrouted} {
        fail "$unrouted clock nets have no routed wire, though SPEF_DIR is given"
    }
    set total [tcl::mathop::+ {*}[dict values $layer_use]]
    puts "$clock routed wire by layer over [dict size $drivers] tree nets: [join [lmap layer [lsort [dict keys $layer_use]] {
        format "%s %.0f um (%.0f%%)" $layer [expr {double([dict get $layer_use $layer]) / $dbu}] [expr {100.0 * [dict get $layer_use $layer] / $total}]
    }] {, }]"
}
foreach type {inner leaf} {
    set rows [lmap row $table {if {[lindex $row 0] eq $type} {set row} continue}]
    puts [format "%s %s nets: %d, wire capacitance %.1f pF in all at ss, wire length %.0f um in all" $clock $type \
        [llength $rows] [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 7}]] / 1000.0}] \
        [tcl::mathop::+ {*}[lmap row $rows {lindex $row 10}]]]
}

# Comparison with a report on the placement estimate
foreach branch $branches {
    foreach corner $corners {
        lappend table [list branch $branch $corner {*}[lmap value [dict get $figures $branch $corner] {
            expr {[string is integer $value] ? $value : [ns $value]}
        }]]
    }
}
if {[info exists ::env(REPORT_TABLE)] && $::env(REPORT_TABLE) ne ""} {
    set channel [open $::env(REPORT_TABLE) w]
    foreach row $table {
        puts $channel [join $row "\t"]
    }
    close $channel
}
if {[info exists ::env(ESTIMATE_TABLE)] && $::env(ESTIMATE_TABLE) ne ""} {
    if {![file readable $::env(ESTIMATE_TABLE)]} {
        fail "no estimate table $::env(ESTIMATE_TABLE)"
    }
    set estimate_branches {}
    set estimate_nets {}
    set channel [open $::env(ESTIMATE_TABLE)]
    foreach line [split [string trimright [read $channel] "\n"] "\n"] {
        set row [split $line "\t"]
        switch [lindex $row 0] {
            branch {dict set estimate_branches [lindex $row 1] [lindex $row 2] [lrange $row 3 end]}
            inner - leaf {dict set estimate_nets [lindex $row 1] $row}
            default {fail "unreadable line in the estimate table: $line"}
        }
    }
    close $channel
    foreach corner $corners {
        set name [dict get $corner_names $corner]
        puts "$clock at $name, this layout against the estimate table, mean (min / max) by branch, ns"
        foreach branch $branches {
            if {![dict exists $estimate_branches $branch $corner]} {
                fail "the estimate table has no branch \"$branch\" at $corner"
            }
            lassign [dict get $estimate_branches $branch $corner] count low average high
            lassign [dict get $figures $branch $corner] now_count now_low now_average now_high
            puts [format "  %-48s estimate %s (%s / %s)  this %s (%s / %s)  difference %+.3f (%+.3f / %+.3f)" \
                $branch $average $low $high [ns $now_average] [ns $now_low] [ns $now_high] \
                [expr {$now_average * 1e9 - $average}] [expr {$now_low * 1e9 - $low}] [expr {$now_high * 1e9 - $high}]]
        }
    }

    # Tree nets by change of their stage delay at ss, from the driver's
    # input to the mean arrival at the net's loads
    set matched {}
    foreach row $table {
        if {[lindex $row 0] ni {inner leaf} || ![dict exists $estimate_nets [lindex $row 1]]} continue
        set before [dict get $estimate_nets [lindex $row 1]]
        set change [expr {([lindex $row 6] - [lindex $row 5]) - ([lindex $before 6] - [lindex $before 5])}]
        lappend matched [list $change $before $row]
    }
    if {![llength $matched]} {
        fail "no tree net of this layout is in the estimate table"
    }
    foreach type {inner leaf} {
        set rows [lmap entry $matched {if {[lindex $entry 2 0] eq $type} {set entry} continue}]
        set count [llength $rows]
        set all [llength [lmap row $table {if {[lindex $row 0] eq $type} {set row} continue}]]
        if {!$count} continue
        puts [format "%s %s nets in both: %d of %d; wire capacitance %.1f pF estimated, %.1f pF here; length %.0f um\
            estimated, %.0f um here; stage delay %+.3f ns in all, %+.3f ns on the mean net at ss" $clock $type $count $all \
            [expr {[tcl::mathop::+ {*}[lmap entry $rows {lindex $entry 1 7}]] / 1000.0}] \
            [expr {[tcl::mathop::+ {*}[lmap entry $rows {lindex $entry 2 7}]] / 1000.0}] \
            [tcl::mathop::+ {*}[lmap entry $rows {lindex $entry 1 10}]] [tcl::mathop::+ {*}[lmap entry $rows {lindex $entry 2 10}]] \
            [tcl::mathop::+ {*}[lmap entry $rows {lindex $entry 0}]] [expr {[tcl::mathop::+ {*}[lmap entry $rows {lindex $entry 0}]] / $count}]]
    }
    puts "$clock tree nets with the largest change of stage delay at ss: net (driver, loads): stage delay ns,\
        wire fF, pin fF, worst load slew ns, length um, estimate -> here"
    set ranked [lsort -real -decreasing -index 0 [lmap entry $matched {lset entry 0 [expr {abs([lindex $entry 0])}]}]]
    foreach entry [lrange $ranked 0 11] {
        lassign $entry change before row
        puts [format "  %s %s (%s %s, %d): %.3f -> %.3f, %s -> %s, %s -> %s, %s -> %s, %s -> %s %s" \
            [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 4] \
            [expr {[lindex $before 6] - [lindex $before 5]}] [expr {[lindex $row 6] - [lindex $row 5]}] \
            [lindex $before 7] [lindex $row 7] [lindex $before 8] [lindex $row 8] [lindex $before 9] [lindex $row 9] \
            [lindex $before 10] [lindex $row 10] [lindex $row 11]]
    }
}

# Hold cells
# Each hold cell's worst hold path at ff gives the endpoint it serves. For
# each endpoint, its worst path through a hold cell gives the clock skew it
# must cover (capture minus launch clock arrival) and the delay of the hold
# cells on that path.
proc unit_of {name} {
    set parts [split $name /]
    if {[llength $parts] == 1} {
        return "top level"
    }
    return [string map {\\ {}} [lindex $parts 0]]
}

set hold_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {hold|dlygate} $master] ||
        ([string match hold* [$inst getName]] && [regexp {__(buf|clkbuf)_} $master])} {
        dict set hold_cells [$inst getName] $master
    }
}
if {![dict size $hold_cells]} {
    fail "no hold cells in $database"
}
# The skew is taken between the clock arrivals midway between early and
# late, as elsewhere in this report, so it leaves out the derates. A port's
# input delay refers to the register nearest the clock's mean arrival.
proc midway_arrival {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock fast]} {
        fail "no $clock arrival at [get_full_name $pin] at ff"
    }
    return [expr {[dict get $times $clock fast] * 1e9}]
}

proc reference_pin {clock} {
    set names [array names ::clock_arrival::chosen $clock,*]
    if {[llength $names] != 1} {
        fail "no single reference register for the port delays of $clock"
    }
    return $::clock_arrival::chosen([lindex $names 0])
}

# A path end lives only until the next search, so its figures are taken at once.
proc hold_path_figures {path} {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] pin]
    set launch_clock [get_name [get_property $path startpoint_clock]]
    set capture_clock [get_name [$path target_clk]]
    if {[$start is_top_level_port]} {
        set start [reference_pin $launch_clock]
    } else {
        foreach pin [get_pins -of_objects [$start instance] -filter "direction == input"] {
            if {[dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $launch_clock]} {
                set start $pin
                break
            }
        }
    }
    set skew [expr {[midway_arrival [[$path target_clk_path] pin] $capture_clock] - [midway_arrival $start $launch_clock]}]
    set delay 0
    set previous ""
    foreach point $points {
        set point_pin [get_property $point pin]
        if {[dict exists $::hold_cells [get_full_name [$point_pin instance]]] &&
            [get_property $point_pin direction] eq "output" && $previous ne ""} {
            set delay [expr {$delay + [get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
    }
    return [list [$path slack] $skew $delay $capture_clock]
}

set masters {}
set worst {}
set served {}
set untimed {}
dict for {name master} $hold_cells {
    dict incr masters [cell_kind $master]
    set output [lindex [lmap iterm [[$block findInst $name] getITerms] {if {[$iterm isOutputSignal]} {set iterm} continue}] 0]
    set path [lindex [find_timing_paths -through [get_pins $name/[[$output getMTerm] getName]] \
        -path_delay min -corner fast] 0]
    if {$path eq "" || !([$path is_check] || [$path is_output_delay])} {
        lappend untimed $name
        continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set figures [hold_path_figures $path]
    dict lappend served $endpoint $name
    if {![dict exists $worst $endpoint] || [lindex $figures 0] < [lindex [dict get $worst $endpoint] 0]} {
        dict set worst $endpoint $figures
    }
}
puts "Hold cells: [dict size $hold_cells] ([join [lmap {kind count} $masters {string cat "$count $kind"}] {, }]),\
    serving [dict size $worst] endpoints at ff in [file tail $::env(SDC)]"

set units {}
set endpoint_pins {}
set all_skews {}
dict for {endpoint figures} $worst {
    lassign $figures slack skew delay capture_clock
    set unit "[unit_of $endpoint] ($capture_clock)"
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 endpoints 0 delay 0.0 share 0.0 skew 0.0}
    }
    if {$delay <= 0} {
        fail "the worst hold path at ff into $endpoint passes no hold cell"
    }
    set share [expr {min(max($skew, 0), $delay)}]
    foreach {field value} [list cells [llength [dict get $served $endpoint]] endpoints 1 delay $delay share $share skew $skew] {
        dict set units $unit $field [expr {[dict get $units $unit $field] + $value}]
    }
    dict incr endpoint_pins [list $unit [regsub {\[\d+\]$} [file tail $endpoint] {}]]
    lappend all_skews $skew
}
if {![dict size $units]} {
    fail "no hold cell has a hold path at ff"
}
puts "Hold cells by unit of their endpoints: cells, endpoints, hold cell delay on the worst paths (ns),\
    the part of it that clock skew makes (ns), mean capture minus launch clock arrival (ns)"
set totals {0 0 0.0 0.0}
foreach unit [lsort [dict keys $units]] {
    dict with units $unit {
        set pins [lsort -integer -decreasing -index 1 [lmap {key count} $endpoint_pins {
            if {[lindex $key 0] ne $unit} continue
            list [lindex $key 1] $count
        }]]
        puts [format "  %-34s %4d %4d  %7.3f %7.3f (%3.0f%%) %+7.3f  at %s" $unit $cells $endpoints $delay $share \
            [expr {100 * $share / $delay}] [expr {$skew / $endpoints}] \
            [join [lmap entry [lrange $pins 0 3] {string cat "[lindex $entry 1] [lindex $entry 0]"}] {, }]]
        set totals [list [expr {[lindex $totals 0] + $cells}] [expr {[lindex $totals 1] + $endpoints}] \
            [expr {[lindex $totals 2] + $delay}] [expr {[lindex $totals 3] + $share}]]
    }
}
lassign $totals cells endpoints delay share
puts [format "Hold cells in all: %d of %d cells on timed paths, %d endpoints; %.3f ns of hold cell delay on the worst paths,\
    %.3f ns (%.0f%%) of it made by clock skew; capture minus launch %+.3f to %+.3f ns" \
    $cells [dict size $hold_cells] $endpoints $delay $share [expr {100 * $share / $delay}] \
    [tcl::mathfunc::min {*}$all_skews] [tcl::mathfunc::max {*}$all_skews]]
if {[llength $untimed]} {
    set by_unit {}
    foreach name $untimed {
        set loads [lmap iterm [[[lindex [lmap iterm [[$block findInst $name] getITerms] {if {[$iterm isOutputSignal]} {set iterm} continue}] 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            [$iterm getInst] getName
        }]
        dict lappend by_unit [unit_of [lindex $loads 0]] $name
    }
    dict for {unit names} $by_unit {
        puts "  no hold path at ff in [file tail $::env(SDC)] through [llength $names] hold cells feeding $unit, for example [lindex $names 0]"
    }
}

puts "CLOCK TREE REPORT DONE"
