#!/bin/bash
# Four-state reset simulation of a gate netlist: reset_x.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

# The cell models' flops get a 1 ns clock-to-output delay, so that a flop
# behind a clock gate never captures data launched at the same edge.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_x_tb -o "$work/reset_x.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/models/*.v \
    "$netlist" "$root/tb/reset/reset_x_tb.sv"
timeout 600 vvp -n "$work/reset_x.vvp" | tee "$work/reset_x.log"
grep -q "^RESET X PASS" "$work/reset_x.log"
