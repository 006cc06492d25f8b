#!/bin/bash
# The layout measurement on a database without a clock tree: test_measure_layout.sh DATABASE WORK_DIR
set -uo pipefail

database=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

log=$work/no_clock_tree.log
DATABASE=$database SDC=$root/constraints/ssw_engine_func.sdc \
    $OPENROAD "$root/flow/sky130/measure_layout.tcl" > "$log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q "^CANNOT MEASURE no clock tree" "$log"; then
    echo "no_clock_tree: fails as expected"
    grep -E "^(CANNOT|LAYOUT)" "$log" | sed 's/^/    /'
    echo "1 passed, 0 failed"
else
    echo "no_clock_tree: exit status $status, and no missing clock tree reported in $log"
    echo "0 passed, 1 failed"
    exit 1
fi
