#!/bin/bash
# The gating probe must fail on RTL whose gates open too late or close too early: test_gating_probe.sh WORK_DIR
set -uo pipefail

work=$1
root=$(cd "$(dirname "$0")/.." && pwd)
status=0

# Each case: name, RTL file, sed change and the text that the failing run must print, split by #
cases=(
    "peak_drain#ssw_sequencer.sv#s/PEAK_DRAIN = 6/PEAK_DRAIN = 2/#PROBE MISMATCH"
    "delay_line_lead#ssw_sequencer.sv#s/DELAY_LINE_LEAD = 14/DELAY_LINE_LEAD = 10/#PROBE MISMATCH"
    "no_trailing_edge#ssw_engine.sv#s/= mem_select\[m\] || select_previous\[m\]/= mem_select[m]/#was ended only at"
)

for entry in "${cases[@]}"; do
    IFS='#' read -r name file change expected <<< "$entry"
    mkdir -p "$work/$name/override"
    sed "$change" "$root/rtl/$file" > "$work/$name/override/$file"
    if cmp -s "$root/rtl/$file" "$work/$name/override/$file"; then
        echo "$name: the change did not apply"
        status=1
        continue
    fi
    "$root/tests/gating_probe.sh" "$work/$name" 2564cc9 workload peaks > "$work/$name.log" 2>&1
    if [ $? -ne 0 ] && grep -q "$expected" "$work"/"$name"/*.log; then
        echo "$name: probe failed as expected"
        grep -h -m 2 "$expected" "$work"/"$name"/workload.log "$work"/"$name"/peaks.log | head -2
    else
        echo "$name: probe passed broken RTL"
        status=1
    fi
done
exit $status
