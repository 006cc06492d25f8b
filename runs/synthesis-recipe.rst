Synthesis recipe and sync-mark taps
===================================

The first synthesis of the full RTL (commit bcc27ba, 24 sync-mark taps) used
ABC's area script with the adder map off and ``-noabc``. It gave far more
cells than the plan, mostly two-input NAND trees in the carry-save arithmetic
of the correlators, the fit and the loops::

    171102 2.77E+06 ssw_engine
     44613 2.23E+05 ssw_fit$ssw_engine.u_fit
     24407 1.19E+05 ssw_loops$ssw_engine.u_loops

We synthesized the same RTL three more ways and judged each netlist after
``repair_design`` with no wires, at ss with 0.4 ns uncertainty (worst
core-clock slack of the worst modules):

==========================================  =======  ===========  ==========================
Recipe                                      Cells    Logic mm2    Worst modules (ns)
==========================================  =======  ===========  ==========================
area script, no adder map, ``-noabc``       171,102  0.87         (not judged, fails size)
area script, no adder map                   109,570  0.59         loops +0.0, sequencer +1.1
delay script, stock adder map               60,406   0.61         sequencer -13.1, fit -9.9
delay script, no adder map, ``-noabc``      59,413   0.55         fit -7.3, loops -3.4
==========================================  =======  ===========  ==========================

The stock adder map leaves ripple chains of half adders, and the area script
doubles the cell count. The delay script with the adder map off gave the
smallest design and the best timing outside the fit and the loops, whose
paths were then shortened in the RTL (commits 21cd91a to 3266f20). It is the
recipe in ``flow/sky130/config.mk``.

At 24 taps that recipe counted 60,894 cells (commit 3266f20). The plan sets
``SYNC_TAPS`` within 16 to 32 to come nearest 37,000 cells, so it is now 16,
the lowest accepted value, which gives 55,286 cells (commit 86dccc4), still
49% above the plan's estimate. The frozen RTL (commit cf1488c, run place-6)
synthesizes to 45,717 cells, 24% above it. The specification's Size section
gives that count by unit. The fit, the loops, and control and APB are 73 to
152% over their estimates, while the delay line and correlators are 24%
under theirs. The planned size is therefore corrected to the measured
count, and nothing is padded or cut.

ABC's delay target
------------------

The peak's offset product came out of synthesis with 11.4 ns of logic and its
41-bit sum mapped partly as chains of ``maj3`` cells. Synthesis with
``ABC_CLOCK_PERIOD_IN_PS`` at 5,000 in place of 13,333 (commit 95d22f1,
synthesis only) gave the same worst path to 0.01 ns (11.41 ns) and 45,432
cells against 45,534, so the target stays at the clock period and the stage
was split in the RTL instead (commit cf1488c).
