#!/bin/bash
# The ECO bench on the frozen RTL must fail on the carried-Sia bursts alone: eco1_frozen_miss.sh BENCH CASE_ROOTS LOG
set -uo pipefail

bench=$1
roots=$2
log=$3

# Errors allowed in each failing case, after the readout's "revolution N: " where it
# has one. These are the outputs of the bursts at E(j, 0) = 1 mod 4 with an accepted
# first crossing (tests/cases/README). Every other case must pass.
declare -A allowed=(
    [tests/cases/known_miss/missed]='correction 2 (is|taken as)|record ampos of bank [01] spiral 0 is|learned RRO entry 0 is'
    [tests/cases/alignment/missed]='correction [25] (is|taken as)|record ampos of bank (0 spiral 5|1 spiral 3) is|learned RRO entry [35] is'
)

# Errors that each of them must show, split by #
declare -A required=(
    [tests/cases/known_miss/missed]='correction 2 is#record ampos of bank [01] spiral 0 is'
    [tests/cases/alignment/missed]='correction 2 is#correction 5 is#record ampos of bank 0 spiral 5 is#record ampos of bank 1 spiral 3 is'
)

if [ ! -x "$bench" ]; then
    echo "ECO1 FROZEN CHECK FAIL: no bench at $bench"
    exit 1
fi
mkdir -p "$(dirname "$log")"
"$bench" +verilator+seed+1 +test=missed +cases="$roots" +period_ns=13.333 > "$log" 2>&1
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
summary=$(grep -E "^[0-9]+ APB accesses" "$log" | tail -1)

if [ -z "$verdict" ]; then
    tail -20 "$log"
    echo "ECO1 FROZEN CHECK FAIL: the bench on $roots gave no verdict"
    exit 1
fi

if [ "$verdict" = "BENCH PASS" ]; then
    echo "$summary"
    echo "ECO1 FROZEN CHECK FAIL: the bench passes on $roots, so its cases do not see the carried-Sia fault."
    echo "The check expects the frozen RTL; with the fixed RTL it fails by design."
    exit 1
fi

# Each error belongs to the case named last before it
problems=()
while IFS= read -r root; do
    for name in missed peaks; do
        grep -qx "case $root/$name" "$log" || problems+=("case $root/$name did not run")
    done
done < <(tr ',' '\n' <<< "$roots")

errors=$(sed -nE 's/^BENCH FAIL ([0-9]+) errors$/\1/p' "$log")
listed=$(grep -c "^ERROR at" "$log")
[ "$errors" = "$listed" ] || problems+=("$errors errors, of which $listed are listed")

attributed=$(awk 'BEGIN {place = "(before any case)"} /^case /{place = $2} /^ERROR at /{sub(/^ERROR at [0-9.]+ ns: /, ""); print place "\t" $0}' "$log")
while IFS=$'\t' read -r place message; do
    [ -n "$message" ] || continue
    pattern=${allowed[$place]:-}
    if [ -z "$pattern" ] || ! [[ "$message" =~ ^(revolution\ [0-9]+:\ )?($pattern)\  ]]; then
        problems+=("$place: $message")
    fi
done <<< "$attributed"

for place in "${!required[@]}"; do
    IFS='#' read -ra expected <<< "${required[$place]}"
    for text in "${expected[@]}"; do
        grep -qP "^\Q$place\E\t(revolution [0-9]+: )?$text " <<< "$attributed" \
            || problems+=("$place: no error of the form '$text'")
    done
done

[[ "$summary" =~ " 0 gate mismatches" ]] || problems+=("gate mismatches: $summary")

if [ ${#problems[@]} -gt 0 ]; then
    printf '%s\n' "${problems[@]}" | head -20
    echo "$summary"
    echo "ECO1 FROZEN CHECK FAIL: the bench on $roots fails in a way other than the carried-Sia miss"
    exit 1
fi

sed 's/\t/: /' <<< "$attributed"
echo "$summary"
echo "ECO1 FROZEN MISS PRESENT: the ECO bench fails on the frozen RTL at the carried-Sia bursts of known_miss/missed and alignment/missed alone ($errors errors)"
