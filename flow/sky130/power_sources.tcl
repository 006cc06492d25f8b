# Supply feed points for the static drop analysis: both ends of every met5
# strap, where the SoC joins the grid on the west and east die edges
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set west [expr {[$die xMin] / 1000.0 + 1.0}]
set east [expr {[$die xMax] / 1000.0 - 1.0}]

set output [open $::env(OUTPUT) w]
puts $output "# Written by flow/sky130/power_sources.tcl (make power-sources) from the power grid stage"
puts $output "\[power\]"
foreach name {VDD VSS} {
    set heights {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            if {[$wire xMin] == [$die xMin] && [$wire xMax] == [$die xMax]} {
                lappend heights [expr {([$wire yMin] + [$wire yMax]) / 2000.0}]
            }
        }
    }
    set points {}
    foreach y [lsort -real -unique $heights] {
        lappend points "\[\"met5\", $west, $y\]" "\[\"met5\", $east, $y\]"
    }
    puts $output "sources.$name = \[[join $points {, }]\]"
    puts "$name: [llength $points] feed points"
}
close $output
