#!/bin/bash
# Gated engine against an ungated revision on every bench run: gating_probe.sh WORK_DIR [REFERENCE] [TEST...]
set -euo pipefail

work=$(mkdir -p "$1" && cd "$1" && pwd)
reference=${2:-2564cc9}
shift $(( $# < 2 ? $# : 2 ))
root=$(cd "$(dirname "$0")/.." && pwd)
tests=${*:-workload peaks missed gain acquisition boundary backpressure contention reset_traffic reset_link reset_sweep limits sparse}
cd "$root"

# Reference RTL and SRAM models, every module renamed with a ref_ prefix
rm -rf "$work/reference"
mkdir -p "$work/reference"
rename='s/\b(ssw_[a-z0-9_]+|sky130_sram_[a-z0-9_]+)\b/ref_\1/g'
for file in $(git ls-tree --name-only "$reference" rtl/ rtl/kit/sky130/ | grep '\.sv$'); do
    git show "$reference:$file" | sed -E "$rename" > "$work/reference/$(basename "$file")"
done
for file in tb/models/*.v; do
    sed -E "$rename" "$file" > "$work/reference/ref_$(basename "$file")"
done

# A file in WORK_DIR/override replaces the RTL file of its name
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ssw_engine.json'))['files']))")
files=$(for file in $files; do
    if [ -f "$work/override/$(basename "$file")" ]; then echo "$work/override/$(basename "$file")"; else echo "$file"; fi
done)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j "${PROBE_JOBS:-4}" --Mdir "$work/obj" --top-module gating_probe \
    -o probe tb/records/clock_gates.sv tb/models/*.v "$work"/reference/*.sv "$work"/reference/*.v \
    $files tb/ssw_engine_tb.sv tests/gating_probe.sv > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

status=0
for test in $tests; do
    log=$work/$test.log
    # The sparse case runs as the workload of a case folder of its own, and
    # limits is the bench's missed test on the limits cases
    arguments=(+test="$test")
    if [ "$test" = sparse ]; then
        mkdir -p "$work/sparse_cases"
        ln -sfn "$root/tests/cases/sparse" "$work/sparse_cases/workload"
        arguments=(+test=workload +cases="$work/sparse_cases")
    elif [ "$test" = limits ]; then
        arguments=(+test=missed +cases="$root/tests/cases/limits")
    fi
    "$work/obj/probe" "${arguments[@]}" +period_ns=13.333 > "$log" 2>&1 || true
    verdict=$(grep -E "^(BENCH PASS|BENCH FAIL)" "$log" | tail -1 || true)
    echo "== $test: ${verdict:-no bench verdict}"
    grep "^PROBE" "$log" | grep -v "^PROBE memory" | grep -v "MISMATCH" || true
    grep -m 5 "MISMATCH" "$log" || true
    if [ "$test" = workload ] || [ "$test" = sparse ]; then
        grep "^PROBE memory" "$log" || true
    fi
    grep -q "^BENCH PASS" "$log" && grep -q "^PROBE PASS" "$log" || status=1
done
[ $status -eq 0 ] && echo "GATING PROBE PASS" || echo "GATING PROBE FAIL"
exit $status
