#!/bin/bash
# The reset check on a netlist copy whose apb_pready flop has lost its reset: test_reset_x.sh NETLIST WORK_DIR
set -uo pipefail

netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

python3 - "$netlist" "$work/pready_without_reset.v" <<'PYTHON' || exit 1
import re
import sys

netlist, output = sys.argv[1:]
text = open(netlist).read()
flop = re.compile(r"(\\(?:u_apb_slave/)?pready\$\S*\s*\((?:(?!\);).)*?\.(?:SET_B|RESET_B)\()[^)]*\)", re.S)
text, count = flop.subn(r"\g<1>1'b1)", text)
if count != 1:
    sys.exit(f"found {count} apb_pready flops with a reset pin")
open(output, "w").write(text)
PYTHON

"$root/flow/sky130/reset_x.sh" "$work/pready_without_reset.v" "$work/pready_without_reset" \
    > "$work/pready_without_reset.log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q "unknown apb_pready x" "$work/pready_without_reset.log"; then
    echo "pready_without_reset: fails as expected"
    grep -E "unknown|FAIL" "$work/pready_without_reset.log" | sed -n '1,3p;$p' | sed 's/^/    /'
    echo "1 passed, 0 failed"
else
    echo "pready_without_reset: exit status $status, and no unknown apb_pready in $work/pready_without_reset.log"
    echo "0 passed, 1 failed"
    exit 1
fi
