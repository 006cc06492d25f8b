place-1: first placed run at 16 sync taps
=========================================

Commit 86dccc4, 55,286 synthesized cells, die 3011.58 x 1882.24 um at 43.9%
starting utilization. The detailed-placement stage ran ``repair_design`` and
legalization only.

The core clock missed by 4.3 ns in the fit, and the check types showed two
faults of the flow rather than the RTL::

    u_fit/product[48]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   12.21   16.54   -4.33 (VIOLATED)
    u_delay_line/pins[0]$_DFF_PN0_/SCE      0.75  204.04 -203.29 (VIOLATED)
    Driver pins
     u_sync_correlator/_4801_/LO output (sky130_fd_sc_hd__conb_1)
     Number of loads: 3588

Diagnosis. ``scan_enable`` is held at 0 by case analysis in the functional
constraints, and repair leaves a constant net alone, so its 4,300 loads were
never buffered. One tie cell carried 3,588 constant inputs of the
carry-save trees, because hierarchical synthesis kept constants from
crossing module boundaries. The fit's worst path started at
``u_peak/crossing_done``, went through the operation decode and a select net
that repair had daisy-chained through six buffers, and ended in the product
tree at 16.5 ns.

Fixes, all in the next run: ``SYNTH_OPT_HIER`` in synthesis (55,286 to 45,601
cells), ``repair_tie_fanout`` at the floorplan, the test pins released from
case analysis during ``repair_design``, ``repair_timing -setup`` after it, and
in the RTL a registered operation select in the fit and a shorter offset
path in the peak.

Per module (worst core-clock slack, ns): fit -4.33, peak -2.01, loops -0.79,
sequencer +0.95, the rest above +1.0.
