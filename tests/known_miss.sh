#!/bin/bash
# Known miss of the frozen RTL must still fail as documented: known_miss.sh BENCH CASE_ROOT LOG
set -uo pipefail

bench=$1
root=$2
log=$3

# The burst at E(j, 0) = 1 mod 4 in known_miss/missed is spiral 3 after the
# acquisition, spiral number 0 and the third correction. Its corrections, its
# ampos record and the learned entry written from its position may differ;
# any other error, its time record among them, is a new failure.
allowed='^ERROR at [0-9.]+ ns: (correction 2 (is|taken as) [0-9a-f]+, expected [0-9a-f]+|record ampos of bank [01] spiral 0 is [0-9a-f]+, expected [0-9a-f]+|learned RRO entry 0 is [0-9a-f]+, expected [0-9a-f]+)$'

if [ ! -x "$bench" ]; then
    echo "KNOWN MISS CHECK FAIL: no bench at $bench"
    exit 1
fi
mkdir -p "$(dirname "$log")"
"$bench" +verilator+seed+1 +test=missed +cases="$root" +period_ns=13.333 > "$log" 2>&1
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
summary=$(grep -E "^[0-9]+ APB accesses" "$log" | tail -1)

if [ -z "$verdict" ]; then
    tail -20 "$log"
    echo "KNOWN MISS CHECK FAIL: the bench on $root gave no verdict"
    exit 1
fi

if [ "$verdict" = "BENCH PASS" ]; then
    echo "$summary"
    echo "KNOWN MISS CHECK FAIL: the bench passes on $root, so the carried-Sia fault is no longer seen."
    echo "If the RTL was fixed, move the case into the regular bench runs and drop it from the known misses."
    exit 1
fi

# Every error is on the misaligned burst, and both its correction and its ampos record are wrong
errors=$(sed -nE 's/^BENCH FAIL ([0-9]+) errors$/\1/p' "$log")
listed=$(grep -c "^ERROR at" "$log")
others=$(grep "^ERROR at" "$log" | grep -vE "$allowed")
if [ "$errors" != "$listed" ] || [ -n "$others" ] \
    || ! grep -qE "^ERROR at .*: correction 2 " "$log" \
    || ! grep -qE "^ERROR at .*: record ampos of bank [01] spiral 0 " "$log" \
    || ! [[ "$summary" =~ " 0 gate mismatches" ]]; then
    grep -E "^(ERROR|BENCH)" "$log" | head -20
    echo "$summary"
    echo "KNOWN MISS CHECK FAIL: the bench on $root fails in a way other than the known miss"
    exit 1
fi

grep "^ERROR at" "$log"
echo "$summary"
echo "KNOWN MISS PRESENT: the frozen RTL still carries the previous burst's Sia into a burst at E(j, 0) = 1 mod 4 with H = 1 ($errors errors, all on that burst)"
