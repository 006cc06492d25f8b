#!/bin/bash
# The layout measurement on bad databases: test_measure_layout.sh DATABASE WORK_DIR
set -uo pipefail

database=$1
work=$2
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

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
