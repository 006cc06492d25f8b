#!/bin/bash
# The gating probe must fail on a sequencer whose leads or drains are too short: test_gating_probe.sh WORK_DIR
set -uo pipefail

work=$1
root=$(cd "$(dirname "$0")/.." && pwd)
status=0

# Peak drain of 2 stops the offset pipeline before the deviation is formed,
# and a delay-line lead of 10 starts the first window's dibit taps late
for change in "PEAK_DRAIN = 6/PEAK_DRAIN = 2" "DELAY_LINE_LEAD = 14/DELAY_LINE_LEAD = 10"; do
    name=$(echo "$change" | cut -d' ' -f1 | tr 'A-Z' 'a-z')
    mkdir -p "$work/$name/override"
    sed "s/$change/" "$root/rtl/ssw_sequencer.sv" > "$work/$name/override/ssw_sequencer.sv"
    if cmp -s "$root/rtl/ssw_sequencer.sv" "$work/$name/override/ssw_sequencer.sv"; then
        echo "$name: the change did not apply"
        status=1
        continue
    fi
    "$root/tests/gating_probe.sh" "$work/$name" 2564cc9 workload peaks > "$work/$name.log" 2>&1
    if [ $? -ne 0 ] && grep -q "PROBE MISMATCH" "$work/$name.log"; then
        echo "$name: probe failed as expected"
        grep -m 3 "MISMATCH" "$work/$name.log"
    else
        echo "$name: probe passed a broken sequencer"
        status=1
    fi
done
exit $status
