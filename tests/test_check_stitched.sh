#!/bin/bash
# The stitched-database check on a copy whose synchronizer stages trade places: test_check_stitched.sh DATABASE WORK_DIR
set -uo pipefail

database=$(realpath "$1")
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
ln -sf "$(dirname "$database")/2_floorplan.odb" "$work/2_floorplan.odb"

# Swapped copy
# The second stage of one synchronizer moves ahead of its first stage, the
# order that once reached the lockup latch, so the first stage drives the
# next chain element. A pair ahead of a lockup latch is taken if there is one.
cat > "$work/swap_stages.tcl" <<'TCL'
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc scan_input {net} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* [[$inst getMaster] getName]]) ||
            ($pin eq "A" && [string match scan_out_buffer* [$inst getName]])} {
            return $iterm
        }
    }
    error "no scan input on [$net getName]"
}

set pairs {}
foreach first [$block getInsts] {
    if {![string match meta* [lindex [split [$first getName] /] end]] || [$first findITerm SCD] eq "NULL"} continue
    set first_output [[$first findITerm Q] getNet]
    set second [[scan_input $first_output] getInst]
    if {[$second findITerm D] eq "NULL" || [[$second findITerm D] getNet] ne $first_output} continue
    set next [scan_input [[$second findITerm Q] getNet]]
    set latch [string match *dlxtn* [[[$next getInst] getMaster] getName]]
    lappend pairs [list $latch $first $second $next]
}
if {![llength $pairs]} {
    error "no synchronizer whose first stage feeds its second stage on a chain"
}
lassign [lindex [lsort -integer -decreasing -index 0 $pairs] 0] latch first second next

set before [[$first findITerm SCD] getNet]
set first_output [[$first findITerm Q] getNet]
[$first findITerm SCD] disconnect
[$first findITerm SCD] connect [[$second findITerm Q] getNet]
[$second findITerm SCD] disconnect
[$second findITerm SCD] connect $before
$next disconnect
$next connect $first_output
puts "Swapped: [$first getName] now drives [[$next getInst] getName]"
write_db $::env(OUTPUT)
TCL
DATABASE=$database OUTPUT=$work/swapped.odb $OPENROAD "$work/swap_stages.tcl" > "$work/swap_stages.log" 2>&1 || {
    tail -5 "$work/swap_stages.log"
    exit 1
}
swapped=$(sed -n 's/^Swapped: //p' "$work/swap_stages.log")
first=${swapped% now drives *}
echo "Swapped: $swapped"

# The check must fail on it, and for this synchronizer
log=$work/swapped.log
DATABASE=$work/swapped.odb $OPENROAD "$root/flow/sky130/check_layout.tcl" > "$log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -qF "synchronizer first stage $first drives" "$log"; then
    echo "swapped_stages: fails as expected"
    grep -E "^(MISS|LAYOUT)" "$log" | sed 's/^/    /'
    echo "1 passed, 0 failed"
else
    echo "swapped_stages: exit status $status, and no miss for $first in $log"
    echo "0 passed, 1 failed"
    exit 1
fi
