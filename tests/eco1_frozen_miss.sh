#!/bin/bash
# The ECO bench on the frozen RTL must fail where eco/rtl changes the RTL, and nowhere else: eco1_frozen_miss.sh BENCH CASE_ROOTS LOG_DIR
set -uo pipefail

bench=$1
roots=$2
logs=$3

# Runs on the frozen RTL
# The twelfth run gets a core reset before each case, so that every case starts in
# bank 0 there as on the fixed RTL and only the carried-Sia bursts differ.
runs=(carried bank disable)
declare -A plusargs=(
    [carried]="+test=missed +cases=$roots +reset_cases"
    [bank]="+test=boundary"
    [disable]="+test=reset_link"
)
declare -A cases=(
    [carried]=$(tr ',' '\n' <<< "$roots" | sed 's|$|/missed|; p; s|/missed$|/peaks|')
    [bank]=$'tests/cases/boundary\ntests/cases/missed'
    [disable]=$'tests/cases/traffic\ntests/cases/alignment/peaks'
)

# Errors allowed in each failing case of a run, after the readout's "revolution N: "
# where it has one. Carried Sia: the outputs of the bursts at E(j, 0) = 1 mod 4 with an
# accepted first crossing (tests/cases/README). Bank: the second run of the missed case
# writes its two bursts, at spirals 3 and 4, over the completed bank 0 instead of into
# bank 1. Disable: a disable that the core sees between the fit result and the link
# stage leaves the record and the learned entry written without the correction.
# Every other case must pass.
declare -A allowed=(
    [carried:tests/cases/known_miss/missed]='correction 2 (is|taken as)|record ampos of bank [01] spiral 0 is|learned RRO entry 0 is'
    [carried:tests/cases/alignment/missed]='correction [25] (is|taken as)|record ampos of bank (0 spiral 5|1 spiral 3) is|learned RRO entry [35] is'
    [bank:tests/cases/missed]='completed bank 0: record +(time|ampos) of spiral [34] is|second run: record +(time|ampos) of bank 1 spiral [34] is'
    [disable:tests/cases/alignment/peaks]='disable trial [0-9]+ in cycles c[-+][0-9]+ to c[-+][0-9]+: record written, learned RRO entry written, correction missing'
)

# Errors that each of them must show, split by #
declare -A required=(
    [carried:tests/cases/known_miss/missed]='correction 2 is#record ampos of bank [01] spiral 0 is'
    [carried:tests/cases/alignment/missed]='correction 2 is#correction 5 is#record ampos of bank 0 spiral 5 is#record ampos of bank 1 spiral 3 is'
    [bank:tests/cases/missed]='completed bank 0: record +time of spiral 3 is#completed bank 0: record +time of spiral 4 is#second run: record +time of bank 1 spiral 3 is#second run: record +time of bank 1 spiral 4 is'
    [disable:tests/cases/alignment/peaks]='disable trial [0-9]+ in cycles [^:]*: record written, learned RRO entry written, correction missing'
)

if [ ! -x "$bench" ]; then
    echo "ECO1 FROZEN CHECK FAIL: no bench at $bench"
    exit 1
fi
mkdir -p "$logs"

problems=()
summaries=()
attributions=()
for run in "${runs[@]}"; do
    log=$logs/$run.log
    "$bench" +verilator+seed+1 ${plusargs[$run]} +period_ns=13.333 > "$log" 2>&1
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    summary=$(grep -E "^[0-9]+ APB accesses" "$log" | tail -1)
    summaries+=("$run: $summary")

    if [ -z "$verdict" ]; then
        tail -20 "$log"
        problems+=("$run: the bench with ${plusargs[$run]} gave no verdict")
        continue
    fi
    if [ "$verdict" = "BENCH PASS" ]; then
        problems+=("$run: the bench passes with ${plusargs[$run]}, so it does not see the fault there")
        continue
    fi

    while IFS= read -r place; do
        grep -qx "case $place" "$log" || problems+=("$run: case $place did not run")
    done <<< "${cases[$run]}"

    errors=$(sed -nE 's/^BENCH FAIL ([0-9]+) errors$/\1/p' "$log")
    listed=$(grep -c "^ERROR at" "$log")
    [ "$errors" = "$listed" ] || problems+=("$run: $errors errors, of which $listed are listed")

    # Each error belongs to the case named last before it
    attributed=$(awk -v run="$run" 'BEGIN {place = "(before any case)"} /^case /{place = $2}
        /^ERROR at /{sub(/^ERROR at [0-9.]+ ns: /, ""); print run ":" place "\t" $0}' "$log")
    attributions+=("$attributed")
    while IFS=$'\t' read -r place message; do
        [ -n "$message" ] || continue
        pattern=${allowed[$place]:-}
        if [ -z "$pattern" ] || ! [[ "$message" =~ ^(revolution\ [0-9]+:\ )?($pattern)( |$) ]]; then
            problems+=("$place: $message")
        fi
    done <<< "$attributed"

    for place in "${!required[@]}"; do
        [ "${place%%:*}" = "$run" ] || continue
        IFS='#' read -ra expected <<< "${required[$place]}"
        for text in "${expected[@]}"; do
            grep -qP "^\Q$place\E\t(revolution [0-9]+: )?$text( |$)" <<< "$attributed" \
                || problems+=("$place: no error of the form '$text'")
        done
    done

    [[ "$summary" =~ " 0 gate mismatches" ]] || problems+=("$run: gate mismatches: $summary")
done

if [ ${#problems[@]} -gt 0 ]; then
    printf '%s\n' "${problems[@]}" | head -20
    printf '%s\n' "${summaries[@]}"
    echo "ECO1 FROZEN CHECK FAIL: the ECO bench on the frozen RTL does not fail exactly at the carried Sia, the completed bank and the disabled bursts"
    echo "The check expects the frozen RTL; with the fixed RTL it fails by design."
    exit 1
fi

printf '%s\n' "${attributions[@]}" | sed 's/\t/: /'
printf '%s\n' "${summaries[@]}"
echo "ECO1 FROZEN MISS PRESENT: the ECO bench fails on the frozen RTL at the carried-Sia bursts of known_miss/missed and alignment/missed, at the completed bank that a run after a disable overwrites, and at disabled bursts that keep their record and learned entry without a correction, and nowhere else"
