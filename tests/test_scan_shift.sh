#!/bin/bash
# The scan shift check on broken copies of a stitched netlist: test_scan_shift.sh NETLIST WORK_DIR
set -uo pipefail

netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# Broken copies
# Each takes one scan flop, counted in file order, and cuts its link, ties
# its scan enable low, or puts an inverter in front of its scan input.
python3 - "$netlist" "$work" <<'PYTHON' || exit 1
import re
import sys

netlist, work = sys.argv[1:]
text = open(netlist).read()


def nth(pin, count):
    matches = list(re.finditer(r"\.%s\((\\\S+ |[^()]*)\)" % pin, text))
    return matches[count]


link = nth("SCD", 1000)
with open(f"{work}/cut_link.v", "w") as out:
    out.write(text[:link.start()] + ".SCD(1'b0)" + text[link.end():])

enable = nth("SCE", 2000)
with open(f"{work}/scan_enable_low.v", "w") as out:
    out.write(text[:enable.start()] + ".SCE(1'b0)" + text[enable.end():])

link = nth("SCD", 3000)
inverter = f" sky130_fd_sc_hd__inv_1 scan_test_inverter (.A({link.group(1)}), .Y(scan_test_inverted));\n"
inverted = text[:link.start()] + ".SCD(scan_test_inverted)" + text[link.end():]
inverted = inverted.replace("\n wire ", "\n wire scan_test_inverted;\n wire ", 1)
inverted = inverted.replace("\nendmodule", "\n" + inverter + "endmodule", 1)
with open(f"{work}/inverted_link.v", "w") as out:
    out.write(inverted)
PYTHON

# Each copy must fail, and for its own reason
passed=0
failed=0
for case in "cut_link:SCAN CHAIN ERROR chain" "scan_enable_low:SCAN SHIFT FAIL" \
            "inverted_link:scan_out is scan_in inverted"; do
    name=${case%%:*}
    expected=${case#*:}
    "$root/flow/sky130/scan_shift.sh" "$work/$name.v" "$work/$name" > "$work/$name.log" 2>&1
    status=$?
    if [[ $status -ne 0 ]] && grep -q "$expected" "$work/$name.log"; then
        echo "$name: fails as expected"
        grep -E "ERROR|FAIL|wrong|follow|inverted" "$work/$name.log" | head -5 | sed 's/^/    /'
        passed=$((passed + 1))
    else
        echo "$name: exit status $status, and no line with \"$expected\" in $work/$name.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
