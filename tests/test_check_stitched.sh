#!/bin/bash
# The stitched-database check on three broken copies: test_check_stitched.sh DATABASE WORK_DIR
set -uo pipefail

database=$(realpath "$1")
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
ln -sf "$(dirname "$database")/2_floorplan.odb" "$work/2_floorplan.odb"

# Swapped copy
# The second stage of one synchronizer moves ahead of its first stage, the
# order that once reached the lockup latch, so the first stage drives the
# next chain element. A pair ahead of a lockup latch is taken if there is
# one, and a pair at a chain's end only if there is no other.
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
    set next_inst [$next getInst]
    if {[string match *dlxtn* [[$next_inst getMaster] getName]]} {
        set rank 2
    } elseif {[string match scan_out_buffer* [$next_inst getName]]} {
        set rank 0
    } else {
        set rank 1
    }
    lappend pairs [list $rank $first $second $next]
}
if {![llength $pairs]} {
    error "no synchronizer whose first stage feeds its second stage on a chain"
}
lassign [lindex [lsort -integer -decreasing -index 0 $pairs] 0] rank first second next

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

# APB end
# Chain 5 is put back in the order that placement once gave it: its core
# flops from scan_in[5], the lockup latch on core_clk, then its APB flops up
# to scan_out[5]. Every flop stays on the chain, and only the chain's clock
# order and its last flop are wrong.
cat > "$work/apb_end.tcl" <<'TCL'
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

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

set latch [$block findInst scan_lockup_5]
set buffer [$block findInst scan_out_buffer_5]
if {$latch eq "NULL" || $buffer eq "NULL"} {
    error "chain 5 has no scan_lockup_5 or scan_out_buffer_5"
}
set head_in [scan_input [[$block findBTerm "scan_in\[5\]"] getNet]]
set apb_first [$head_in getInst]
set apb_last [driver [[$latch findITerm D] getNet]]
set core_first [scan_input [[$latch findITerm Q] getNet]]
set core_last [driver [[$buffer findITerm A] getNet]]
if {[$apb_last findITerm CLK] eq "NULL" || [$core_last findITerm CLK] eq "NULL"} {
    error "chain 5 does not run from flop to flop around its lockup latch"
}

set input_net [$head_in getNet]
set latch_output [[$latch findITerm Q] getNet]
$head_in disconnect
$core_first disconnect
$core_first connect $input_net
[$latch findITerm D] disconnect
[$latch findITerm D] connect [[$core_last findITerm Q] getNet]
[$latch findITerm GATE_N] disconnect
[$latch findITerm GATE_N] connect [[$core_last findITerm CLK] getNet]
$head_in connect $latch_output
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect [[$apb_last findITerm Q] getNet]
puts "Reordered: chain 5 ends at [$apb_last getName]"
write_db $::env(OUTPUT)
TCL
DATABASE=$database OUTPUT=$work/apb_end.odb $OPENROAD "$work/apb_end.tcl" > "$work/apb_end.log" 2>&1 || {
    tail -5 "$work/apb_end.log"
    exit 1
}
apb_last=$(sed -n 's/^Reordered: chain 5 ends at //p' "$work/apb_end.log")
echo "Reordered: chain 5 ends at $apb_last"

# Latch on the capturing clock
# scan_lockup_5 moves to the clock net of the core_clk flop after it, where
# it would be open during that flop's own edge.
cat > "$work/latch_clock.tcl" <<'TCL'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_5]
if {$latch eq "NULL"} {
    error "no scan_lockup_5"
}
set capture ""
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set capture [$iterm getInst]
    }
}
if {$capture eq ""} {
    error "scan_lockup_5 drives no scan flop"
}
[$latch findITerm GATE_N] disconnect
[$latch findITerm GATE_N] connect [[$capture findITerm CLK] getNet]
puts "Reclocked: scan_lockup_5 from the clock of [$capture getName]"
write_db $::env(OUTPUT)
TCL
DATABASE=$database OUTPUT=$work/latch_clock.odb $OPENROAD "$work/latch_clock.tcl" > "$work/latch_clock.log" 2>&1 || {
    tail -5 "$work/latch_clock.log"
    exit 1
}
grep "^Reclocked: " "$work/latch_clock.log"

# The check must fail on each copy, and for the broken part
passed=0
failed=0
expect_miss() {
    local name=$1 pattern=$2
    local log=$work/$name.log
    DATABASE=$work/$name.odb $OPENROAD "$root/flow/sky130/check_layout.tcl" > "$log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]] && grep -qF "$pattern" "$log"; then
        echo "$name: fails as expected"
        grep -E "^(MISS|LAYOUT)" "$log" | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "$name: exit status $status, and no miss \"$pattern\" in $log"
        failed=$((failed + 1))
    fi
}
expect_miss swapped "synchronizer first stage $first drives"
expect_miss apb_end "chain 5 ends on $apb_last, on apb_pclk, not on core_clk"
expect_miss latch_clock "chain 5: scan_lockup_5 is clocked from core_clk, not from the launching apb_pclk"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
