# Routes of the functional ECO with every other wire held
# On a routed database the detailed router takes up the wires of
# neighbours to clear its violations: about 200 nets a stage, clock nets
# among them (run record fix-17). Wire type FIXED and do not touch change
# nothing, and clock nets made special in a session read from the database
# aborted OpenROAD at the end of the route ("out of memory"). So each stage
# writes its database as DEF and routes in sessions of their own, read from
# that DEF (flow/sky130/eco1_route.tcl). There every net that keeps its
# wire becomes special, with its shapes as special wiring, and only the
# nets without a wire are routed. A held net that stands in the way of a
# new pin is open in the next session, where the router may move it. The
# routed nets' wires, and any diode that the antenna repair adds, are then
# read back into the stage's database from the last session's DEF.

set ::eco1_hold_dir [file dirname [info script]]

# Held nets (route session)
# Every routed net but those named becomes special, with a copy of its
# wire as special boxes. The router extends a special box along its length
# by half its width, as it extends a path's ends, so each box is cut back by
# as much and the router sees the wire as drawn. Special nets have no
# non-default rule, so a copy of a net that has one is widened instead.
proc hold_nets {keep_open} {
    set ::held_rules {}
    set block [ord::get_db_block]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[dict exists $keep_open [$net getName]]} continue
        # A net with a non-default rule keeps its neighbours at the rule's
        # spacing: its copy is wider by the rule's spacing beyond the
        # layer's on each side.
        set widen {}
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            foreach layer [[ord::get_db_tech] getLayers] {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                if {$extra > 0} {
                    dict set widen $layer $extra
                }
            }
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWirePathItr]
        $shapes begin [$net getWire]
        while {[$shapes getNextPath $path]} {
            while {[$shapes getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    if {[$shape getTechVia] ne "NULL"} {
                        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
                    } else {
                        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                    }
                    continue
                }
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                set layer [$path_shape cget -layer]
                set wider [expr {[dict exists $widen $layer] ? [dict get $widen $layer] : 0}]
                if {$x1 - $x0 >= $y1 - $y0} {
                    set half [expr {($y1 - $y0) / 2}]
                    set x0 [expr {$x0 + $half}]
                    set x1 [expr {max($x0 + 2, $x1 - $half)}]
                    set y0 [expr {$y0 - $wider}]
                    set y1 [expr {$y1 + $wider}]
                } else {
                    set half [expr {($x1 - $x0) / 2}]
                    set y0 [expr {$y0 + $half}]
                    set y1 [expr {max($y0 + 2, $y1 - $half)}]
                    set x0 [expr {$x0 - $wider}]
                    set x1 [expr {$x1 + $wider}]
                }
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            }
        }
        odb::dbWire_destroy [$net getWire]
        dict set ::held_rules [$net getName] $rule
        $net setNonDefaultRule NULL
        $net clearGuides
        $net setSpecial
        incr held
    }
    return $held
}

# Wires from a DEF (stage session)
# The route's DEF holds the routed nets only. Each of them loses the wire
# it has in the stage's database and gets the DEF's, encoded as the DEF
# reader encodes it; a component that the database lacks (a diode of the
# antenna repair) is created where the DEF places it, and a component that
# stands elsewhere stops the stage, since the route must move no cell.
proc def_points {tokens index previous} {
    # A point ( x y [ext] ) from tokens at index; * repeats the last value
    if {[lindex $tokens $index] ne "("} {
        error "DEF: point expected at [lrange $tokens $index [expr {$index + 4}]]"
    }
    set values {}
    incr index
    while {[lindex $tokens $index] ne ")"} {
        lappend values [lindex $tokens $index]
        incr index
    }
    lassign $previous px py
    set x [lindex $values 0]
    set y [lindex $values 1]
    if {$x eq "*"} {set x $px}
    if {$y eq "*"} {set y $py}
    return [list [expr {$index + 1}] $x $y [lindex $values 2]]
}

proc encode_routing {net tokens} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set index 0
    set count [llength $tokens]
    set point {0 0}
    while {$index < $count} {
        set token [lindex $tokens $index]
        if {$token ni {ROUTED NEW}} {
            error "DEF: routing statement expected at '$token' on net [$net getName]"
        }
        set layer [$tech findLayer [lindex $tokens [incr index]]]
        if {$layer eq "NULL"} {
            error "DEF: unknown layer [lindex $tokens $index] on net [$net getName]"
        }
        incr index
        set taper 0
        if {[lindex $tokens $index] eq "TAPER"} {
            set taper 1
            incr index
        }
        if {$rule ne "NULL" && !$taper && [$rule getLayerRule $layer] ne "NULL"} {
            $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
            $encoder newPath $layer ROUTED
        }
        while {$index < $count && [lindex $tokens $index] ni {NEW}} {
            set token [lindex $tokens $index]
            if {$token eq "("} {
                lassign [def_points $tokens $index $point] index x y ext
                set point [list $x $y]
                if {$ext eq ""} {
                    $encoder addPoint $x $y
                } else {
                    $encoder addPoint $x $y $ext
                }
            } elseif {$token eq "RECT"} {
                set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
                if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
                    error "DEF: bad RECT on net [$net getName]"
                }
                $encoder addRect {*}$values
                incr index 7
            } else {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $token]
                    if {$via eq "NULL"} {
                        error "DEF: unknown token '$token' on net [$net getName]"
                    }
                    $encoder addVia $via
                }
                incr index
            }
        }
    }
    $encoder end
}

# The routed nets of a DEF's text: name, the net's statement up to its
# routing, and the routing's tokens
proc def_nets {text} {
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} {
        error "DEF: no NETS section"
    }
    set nets {}
    foreach entry [lrange [split [string map [list "\n    - " "\x01"] [string range $text $start $end]] "\x01"] 1 end] {
        set entry [string trimright [string trim $entry] ";"]
        set cut [string first "+ ROUTED" $entry]
        if {$cut < 0} continue
        set head [string range $entry 0 [expr {$cut - 1}]]
        set routing [string range $entry [expr {$cut + 2}] end]
        set more [string first "\n      + " $routing]
        if {$more >= 0} {
            set routing [string range $routing 0 [expr {$more - 1}]]
        }
        dict set nets [lindex [split $head " \n"] 0] [list $head [regexp -all -inline {\S+} $routing]]
    }
    return $nets
}

proc import_routes {def_file} {
    set block [ord::get_db_block]
    set handle [open $def_file]
    set text [read $handle]
    close $handle
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
        error "DEF: $def_file has no units or other units than the database"
    }

    # Components
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
        error "DEF: $def_file has no COMPONENTS section"
    }
    set added {}
    foreach line [split [string range $text $start $end] "\n"] {
        if {![regexp {^\s*- } $line]} continue
        if {![regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master status x y orient]} {
            error "DEF: unread component line: $line"
        }
        set orient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orient]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set cell [[ord::get_db] findMaster $master]
            if {$cell eq "NULL"} {
                error "DEF: no master $master for $name"
            }
            set inst [odb::dbInst_create $block $cell $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend added $inst
            continue
        }
        lassign [$inst getLocation] ix iy
        if {$ix != $x || $iy != $y || [$inst getOrient] ne $orient} {
            error "DEF: the route moved $name"
        }
    }

    # Nets
    set imported 0
    dict for {name entry} [def_nets $text] {
        lassign $entry head routing
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "DEF: no net $name in the database"
        }
        foreach {-> inst_name pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] {
            if {$inst_name eq "PIN"} continue
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "DEF: no instance $inst_name on net $name"
            }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect $net
            } elseif {[$iterm getNet] ne $net} {
                error "DEF: $inst_name/$pin is on [[$iterm getNet] getName] in the database, on $name in the route"
            }
        }
        encode_routing $net $routing
        incr imported
    }
    return [list $imported [llength $added]]
}

# Guides of an open net
# An open net keeps its wire, and the global router of a session read from
# DEF, where no net has guides, gives none to a net with a wire. Without
# guides the detailed router could not move it. It gets the gcells of the
# box around its pins and its wire, one gcell wider on each side, on met1 to
# met4, and li1 in the gcells of its pins, as straight_guides
# (flow/sky130/eco1_guides.tcl) gives them.
proc wire_guides {net} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid_xs [[$block getGCellGrid] getGridX]
    set pitch [expr {[lindex $grid_xs 1] - [lindex $grid_xs 0]}]
    set die [$block getDieArea]
    lassign [guide_span $net] pin_xs pin_ys
    set all_xs $pin_xs
    set all_ys $pin_ys
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes [odb::dbWirePathItr]
    $shapes begin [$net getWire]
    while {[$shapes getNextPath $path]} {
        while {[$shapes getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            lappend all_xs [$shape xMin] [$shape xMax]
            lappend all_ys [$shape yMin] [$shape yMax]
        }
    }
    set x0 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$all_xs] / $pitch - 1) * $pitch)}]
    set y0 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$all_ys] / $pitch - 1) * $pitch)}]
    set x1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$all_xs] / $pitch + 2) * $pitch)}]
    set y1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$all_ys] / $pitch + 2) * $pitch)}]
    $net clearGuides
    foreach {name via} {met1 met2 met2 met3 met3 met4 met4 met4} {
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] $box 0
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
        set guide [odb::dbGuide_create $net [$tech findLayer li1] [$tech findLayer met1] $box 0]
        $guide setIsConnectedToTerm 1
    }
}

# Held nets on a changed cell (route session)
# A cell that the stage adds or resizes can have met1 pins or obstructions
# where a held wire runs, such as the output strap of an xor2_4 under a met1
# wire in trial fix-26. The router does not check two shapes that it cannot move
# against each other, so such a held net is open from the start: its
# special wiring is taken off again and its wire and non-default rule are
# restored as the stage's DEF has them, before the router has read the
# design.
proc cell_conflicts {cells} {
    set block [ord::get_db_block]
    set boxes {}
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO route: no cell $name"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getType] ne "ROUTING" || [$layer getName] eq "li1"} continue
                lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        # The master's obstructions, placed: a cell's origin is its lower
        # left corner in R0, and rows flip cells about x (MX) or y (MY)
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getName] eq "li1"} continue
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            switch -- $orient {
                R0 {}
                MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
                MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
                R180 {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                default {error "ECO route: $name stands in orientation $orient"}
            }
            lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    return [dict keys [held_near $boxes 300]]
}

proc release_nets {names} {
    set block [ord::get_db_block]
    set handle [open $::env(ECO_HELD_DEF)]
    set entries [def_nets [read $handle]]
    close $handle
    set released {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial] || ![dict exists $::held_rules $name]} continue
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        set rule [dict get $::held_rules $name]
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
        encode_routing $net [lindex [dict get $entries $name] 1]
        dict unset ::held_rules $name
        lappend released $name
    }
    return $released
}

# Held nets near the detailed route's violations (route session)
# A tile index of the held nets' special boxes, 5 um a tile
proc index_held {} {
    set ::held_tiles {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set tiles {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                for {set tx [expr {[$box xMin] / 5000}]} {$tx <= [$box xMax] / 5000} {incr tx} {
                    for {set ty [expr {[$box yMin] / 5000}]} {$ty <= [$box yMax] / 5000} {incr ty} {
                        dict set tiles "$tx $ty" 1
                    }
                }
            }
        }
        foreach tile [dict keys $tiles] {
            dict lappend ::held_tiles $tile $net
        }
    }
}

# The held nets with a box within distance of a violation, and whether
# they are clock nets
proc held_near {violations distance} {
    set near {}
    foreach box $violations {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $distance}]
        set y0 [expr {$y0 - $distance}]
        set x1 [expr {$x1 + $distance}]
        set y1 [expr {$y1 + $distance}]
        for {set tx [expr {$x0 / 5000}]} {$tx <= $x1 / 5000} {incr tx} {
            for {set ty [expr {$y0 / 5000}]} {$ty <= $y1 / 5000} {incr ty} {
                if {![dict exists $::held_tiles "$tx $ty"]} continue
                foreach net [dict get $::held_tiles "$tx $ty"] {
                    if {[dict exists $near [$net getName]] || ![$net isSpecial]} continue
                    foreach swire [$net getSWires] {
                        foreach held_box [$swire getWires] {
                            if {[$held_box xMax] >= $x0 && [$held_box xMin] <= $x1
                                    && [$held_box yMax] >= $y0 && [$held_box yMin] <= $y1} {
                                dict set near [$net getName] [expr {[$net getSigType] eq "CLOCK"}]
                                break
                            }
                        }
                        if {[dict exists $near [$net getName]]} break
                    }
                }
            }
        }
    }
    return $near
}

# Violations of the detailed route, each as its box and its nets
proc violations {report} {
    if {![file exists $report]} {
        error "ECO route: the detailed route wrote no violation report $report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    set count 0
    set sources {}
    foreach line [split $text "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
            set sources {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> names]} {
            set sources {}
            foreach source [regexp -all -inline {\S+} $names] {
                if {[string match net:* $source]} {
                    lappend sources [string range $source 4 end]
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend found [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] $sources]
        }
    }
    if {[llength $found] != $count} {
        error "ECO route: $count violations in $report, but [llength $found] boxes read"
    }
    return $found
}

# A stage's route (stage session)
# The database as it stands goes to the route sessions as DEF; the routed
# nets come back. cells names the cells that the stage added or resized.
# Nets in keep_open keep their wires and are open to the router. The nets
# that were open are written to STAGE_opened.txt.
proc route_held {stage cells {keep_open {}}} {
    set def $::build/${stage}_held.def
    set routed $::build/${stage}_routed.def
    set blocked $::build/${stage}_blocked.txt
    # Nets without a wire that join two pins or more must come back routed
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $net
        }
    }
    write_def $def
    set ::env(ECO_HELD_DEF) $def
    set ::env(ECO_HELD_OPEN) $::build/${stage}_open.txt
    set ::env(ECO_HELD_OUT) $routed
    set ::env(ECO_HELD_BLOCKED) $blocked
    set ::env(ECO_HELD_STAGE) $stage
    set ::env(ECO_HELD_CELLS) $::build/${stage}_changed.txt
    set handle [open $::env(ECO_HELD_CELLS) w]
    puts $handle [join $cells "\n"]
    close $handle
    set script [file join $::eco1_hold_dir eco1_route.tcl]
    # Up to four sessions: the held nets that stood in the way of one are
    # open in the next, and the last routes to the end.
    file delete {*}[glob -nocomplain $::build/logs/${stage}_route_*.log]
    set ::env(ECO_HELD_SESSIONS) 4
    for {set session 1} {$session <= 4} {incr session} {
        set handle [open $::build/${stage}_open.txt w]
        puts $handle [join $keep_open "\n"]
        close $handle
        file delete $blocked $routed
        set log $::build/logs/${stage}_route_$session.log
        set ::env(ECO_HELD_SESSION) $session
        if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) $script >& $log} message]} {
            set handle [open $log]
            puts [read $handle]
            close $handle
            error "ECO: the route session of $stage failed: $message"
        }
        set handle [open $log]
        foreach line [split [read $handle] "\n"] {
            if {[string match "ECO*" $line] || [string match "*DRT-1231*" $line]} {
                puts $line
            }
        }
        close $handle
        if {![file exists $blocked]} break
        set handle [open $blocked]
        set in_the_way [split [string trim [read $handle]] "\n"]
        close $handle
        puts "ECO: route session $session of $stage: [llength $in_the_way] held nets in the way, open in the next"
        set keep_open [concat $keep_open $in_the_way]
    }
    lassign [import_routes $routed] nets cells
    puts "ECO: $nets routed nets and $cells diodes read back from the route session"
    # The detailed placer keeps the cells that it read last, so that the
    # filler placement would cover the diodes. It reads them again with
    # every cell locked, and none may move.
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst [$inst getLocation]
        }
    }
    detailed_placement
    foreach {inst location} $placed {
        $inst setPlacementStatus PLACED
        if {[$inst getLocation] ne $location} {
            error "ECO: [$inst getName] moved in the placement after the route"
        }
    }
    foreach net $unrouted {
        if {[$net getWire] eq "NULL"} {
            error "ECO: the route session left [$net getName] without a wire"
        }
    }
    set handle [open $::build/${stage}_opened.txt w]
    puts $handle [join $keep_open "\n"]
    close $handle
    file delete $def $routed
}
