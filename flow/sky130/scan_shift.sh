#!/bin/bash
# Scan shift simulation of a stitched netlist: scan_shift.sh NETLIST WORK_DIR [STITCH_LOG]
set -euo pipefail

netlist=$1
work=$2
stitch_log=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

# Chains traced in the netlist
python3 "$root/flow/sky130/scan_chains.py" "$netlist" 8 | tee "$work/chains.log"
lengths=$(sed -n 's/^LENGTHS //p' "$work/chains.log")

# Lengths at stitching
if [[ -n $stitch_log ]]; then
    stitched=$(sed -n 's/^Chain [0-9]*: \([0-9]*\) flops.*/\1/p' "$stitch_log" | paste -sd,)
    if [[ $stitched != "$lengths" ]]; then
        echo "SCAN SHIFT FAIL: the netlist's chains have $lengths flops, the stitch log $stitched"
        exit 1
    fi
fi

# Shift simulation
# The cell models' flops get a 1 ns clock-to-output delay, so that a flop
# behind clock buffers never captures data launched at the same edge.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/models/*.v \
    "$netlist" "$root/tb/scan/scan_shift_tb.sv"
timeout 900 vvp -n "$work/scan_shift.vvp" +lengths="$lengths" | tee "$work/scan_shift.log"
grep -q "^SCAN SHIFT PASS" "$work/scan_shift.log"
