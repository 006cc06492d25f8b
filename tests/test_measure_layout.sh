#!/bin/bash
# The layout measurement on bad databases: test_measure_layout.sh DATABASE WORK_DIR TREE_DATABASE
set -uo pipefail

database=$1
work=$2
tree_database=$3
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
passed=0
failed=0

# A database without a clock tree
log=$work/no_clock_tree.log
DATABASE=$database SDC=$root/constraints/ssw_engine_func.sdc \
    $OPENROAD "$root/flow/sky130/measure_layout.tcl" > "$log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q "^CANNOT MEASURE no clock tree" "$log"; then
    echo "no_clock_tree: fails as expected"
    grep -E "^(CANNOT|LAYOUT)" "$log" | sed 's/^/    /'
    passed=$((passed + 1))
else
    echo "no_clock_tree: exit status $status, and no missing clock tree reported in $log"
    failed=$((failed + 1))
fi

# One read-data register of the template SRAM moved off the SRAM's clock
# gate onto the free clock ahead of the gate
moved=$work/capture_apart.odb
edit=$work/capture_apart.tcl
{
    echo "read_db $database"
    echo 'set block [ord::get_db_block]'
    echo 'set gate [$block findInst u_template_clock_gate/u_cell]'
    echo 'set free [[$gate findITerm CLK] getNet]'
    echo 'foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {'
    echo '    if {[string match u_template/read_data* [[$iterm getInst] getName]]} {'
    echo '        $iterm disconnect'
    echo '        $iterm connect $free'
    echo '        puts "moved [[$iterm getInst] getName]"'
    echo '        break'
    echo '    }'
    echo '}'
    echo "write_db $moved"
} > "$edit"
$OPENROAD "$edit" > "$work/capture_apart_edit.log" 2>&1
log=$work/capture_apart.log
DATABASE=$moved SDC=$root/constraints/ssw_engine_func.sdc \
    $OPENROAD "$root/flow/sky130/measure_layout.tcl" > "$log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q "^CANNOT MEASURE u_template/read_data.* but is clocked below no gate" "$log"; then
    echo "capture_apart: fails as expected"
    grep -E "^CANNOT MEASURE u_template" "$log" | sed 's/^/    /'
    passed=$((passed + 1))
else
    echo "capture_apart: exit status $status, and no register apart from its SRAM's gate reported in $log"
    grep -E "^moved" "$work/capture_apart_edit.log" | sed 's/^/    /'
    failed=$((failed + 1))
fi

# A delay cell ahead of one core_clk leaf buffer of a database with a
# clock tree, so that the leaf's registers arrive far behind the rest
delayed=$work/leaf_delayed.odb
edit=$work/leaf_delayed.tcl
{
    echo "read_db $tree_database"
    echo 'set block [ord::get_db_block]'
    echo 'set leaves {}'
    echo 'foreach inst [$block getInsts] {'
    echo '    if {[string match clkbuf_leaf_*core_clk* [$inst getName]]} {'
    echo '        lappend leaves [$inst getName]'
    echo '    }'
    echo '}'
    echo 'set leaf ""'
    echo 'foreach name [lsort -dictionary $leaves] {'
    echo '    set inst [$block findInst $name]'
    echo '    set registers {}'
    echo '    foreach iterm [[[$inst findITerm X] getNet] getITerms] {'
    echo '        if {[[[$iterm getInst] getMaster] isSequential]} {'
    echo '            lappend registers [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]'
    echo '        }'
    echo '    }'
    echo '    if {[llength $registers]} {'
    echo '        set leaf $inst'
    echo '        break'
    echo '    }'
    echo '}'
    echo 'set input [$leaf findITerm A]'
    echo 'set net [$input getNet]'
    echo 'set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1] test_leaf_delay]'
    echo 'lassign [$leaf getLocation] x y'
    echo '$delay setLocation $x $y'
    echo '$delay setPlacementStatus PLACED'
    echo 'set delayed_net [odb::dbNet_create $block test_leaf_delay_net]'
    echo '$delayed_net setSigType CLOCK'
    echo '$input disconnect'
    echo '[$delay findITerm A] connect $net'
    echo '[$delay findITerm X] connect $delayed_net'
    echo '$input connect $delayed_net'
    echo 'puts "delayed [$leaf getName], [llength $registers] registers"'
    echo 'foreach register $registers {'
    echo '    puts "register $register"'
    echo '}'
    echo "write_db $delayed"
} > "$edit"
$OPENROAD "$edit" > "$work/leaf_delayed_edit.log" 2>&1
log=$work/leaf_delayed.log
DATABASE=$delayed SDC=$root/constraints/ssw_engine_func.sdc \
    $OPENROAD "$root/flow/sky130/measure_layout.tcl" > "$log" 2>&1
status=$?
row=$(grep -E "^Skew over [0-9]+ registers, designed late apart, ns +core_clk +slow " "$log")
latest=$(sed -n 's/.* latest \(.*\)$/\1/p' <<< "$row")
if [[ $status -ne 0 ]] && grep -q " MISS " <<< "$row" && [[ -n $latest ]] &&
        grep -qxF "register $latest" "$work/leaf_delayed_edit.log"; then
    echo "leaf_delayed: fails as expected"
    grep -E "^delayed" "$work/leaf_delayed_edit.log" | sed 's/^/    /'
    echo "    $row"
    passed=$((passed + 1))
else
    echo "leaf_delayed: exit status $status, and no skew over the limit at a delayed register in $log"
    grep -E "^delayed" "$work/leaf_delayed_edit.log" | sed 's/^/    /'
    [[ -n $row ]] && echo "    $row"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
