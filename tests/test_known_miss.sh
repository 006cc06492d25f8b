#!/bin/bash
# The known-miss check must fail when the bench passes and when it fails in another way: test_known_miss.sh BENCH WORK_DIR
set -uo pipefail

bench=$1
work=$(mkdir -p "$2" && cd "$2" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
status=0

# A root without its peaks case, so the bench also fails on the missing case
rm -rf "$work/no_peaks"
mkdir -p "$work/no_peaks"
ln -s "$root/tests/cases/known_miss/missed" "$work/no_peaks/missed"

# Each case: name, case root and the text that the failing check must print, split by #
cases=(
    "limits#$root/tests/cases/limits#the bench passes on"
    "no_peaks#$work/no_peaks#in a way other than the known miss"
)

for entry in "${cases[@]}"; do
    IFS='#' read -r name cases_root expected <<< "$entry"
    "$root/tests/known_miss.sh" "$bench" "$cases_root" "$work/$name/bench.log" > "$work/$name.log" 2>&1
    if [ $? -ne 0 ] && grep -q "$expected" "$work/$name.log"; then
        echo "$name: check failed as expected"
        grep -m 1 "^KNOWN MISS CHECK FAIL" "$work/$name.log"
    else
        echo "$name: check did not fail as expected"
        cat "$work/$name.log"
        status=1
    fi
done
exit $status
