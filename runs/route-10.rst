Route-10: release 1.2
=====================

Route-10 is the release run of release 1.2: a clean clone of commit
ee939b2 into an empty build folder (``build/`` linked to a new folder under
/var/cache), one uninterrupted ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` with the RTL at 5ea8f44, then ``make`` for the
views in the same build. Nothing was run again in that build folder. The
clock tree is the one of route-9's third attempt (specification, Clock
tree), and each ECO round balances the leaves again on the extraction.

The sign-off passed (``SIGNOFF PASS ssw_engine: 29 passed``, signoff-10),
and so did ``check-ihp``, ``check-reset-x``, ``check-scan`` and
``check-records``. ``check-layout-final`` failed on three of the tree's
bounds in both modes, so ``make signoff`` ended with status 2 and release
1.2 is not signed off. ``signoff run --release`` was not run, since the
misses stand in ``signoff/pending``.

Stages
------

===================  ========  ===========================================================
Stage                Time      Result
===================  ========  ===========================================================
synthesis            2 min     45,869 cells and seven SRAMs; netlist checksum without
                               source attributes 8366ecc3, as in four earlier syntheses
floorplan to scan    20 s      die 2941.95 x 1838.72 um, 3,991 scan flops
global placement     23 min    WNS +0.399 ns
scan stitching       7 s       eight chains; chain 5 from apb_pclk, every chain ending on
                               core_clk
detailed placement   1 min     WNS +0.320 ns
clock tree           5 min     24 latency buffers of the tree builder bypassed, 16 branches
                               hung, 32 hold buffers; WNS +0.689, hold +0.048 ns
global route         5 min     WNS -0.642 ns before the repair, +0.078 ns after; hold
                               +0.073 ns after 14 hold buffers; no overflow
detailed route       22 min    0 violations; extracted WNS +0.340 ns, hold +0.054 ns
ECO, first round     18 min    16 leaf delay cells and a clkbuf_1 ahead of the fit branch;
                               38 cells added or resized; one DRT-1231, run again
ECO, second round    17 min    7 leaf delay cells, 16 cells; one DRT-1231, run again
electrical check     2 min     ``Electrical: 0 pins over slew, 0 over capacitance``;
                               WNS +0.559 ns, hold +0.023 ns
final, GDS           1 min
own checks and       28 min    check-layout-final failed (below), the others passed;
sign-off                       SIGNOFF PASS, 29 checks; the DRC took 19 min
===================  ========  ===========================================================

Times are wall-clock at 8 threads on 15 cores, beside trial runs at 4
threads and one CI run.

Sign-off
--------

``signoff run`` from ``make signoff`` (commit ee939b2, run signoff-10)::

    figures: bench_samples_per_cycle=4 bench_latency_cycles=16 synth_cells=45862
      die_area_um2=5.4094e+06 core_area_um2=5.2446e+06 cell_area_um2=5.2538e+05
      wire_length_um=2.8049e+06 power_mw=66.757 period_ns=13.333
      setup_slack_ns=0.55853 hold_slack_ns=0.022714 timed_endpoints=24121
      exceptions=16 excepted_endpoints=9179 max_delays_ns=13.333
    SIGNOFF PASS ssw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- setup, func, ss: +0.559 ns, ``u_fit/issue[4]`` to ``u_fit/product[114]``
- hold in both modes: +0.317 ns at ss, +0.077 at tt and +0.023 at ff, all at
  ``u_fit/slope_scaled[30]`` to ``u_fit/product[89]/SCD``, a scan input of
  a fit register that the design clocks late
- clocks: clock-pin slew at tt 130.4 ps at most (limit 150); port-register
  skew 0.141 ns at ss (limit 0.5), mean arrival 3.521 ns
- electrical: 0 pins over at any corner; worst slew 0.573 ns at an SRAM
  address pin at ss (limit 0.75)
- IR drop: 0.21% on VDD, 0.24% on VSS (limit 3%)
- mutants: 29 of 30 and 19 of 20 caught; coverage 98.2% of lines, 95.6% of
  branches
- power: 66.76 mW on the workload (limit 75), of which 35.0 mW is the
  limits' 5 mW for each SRAM

``check-layout-final``, the same in both modes (ss unless stated)::

    Insertion delay min / mean / max, ns         core_clk  slow  4.000  pass   3.337 / 3.521 / 4.098
    Designed late registers, 114, min / max after the mean, ns core_clk  slow  0.3-0.5 MISS   0.553 / 0.594
    Skew over 3786 registers, designed late apart, ns core_clk  slow  0.400  MISS   0.737 latest u_coefficients/booth_digit[66]
    Skew over 3786 registers, designed late apart, ns core_clk  fast  none   -      0.296
    Hold cells (hold<N>, dlygate*)               -         -     100    pass   51
    Hold slack, worst check, ns                  -         fast  0.050  MISS   0.023 u_fit/product[89]/SCD (hold)
    LAYOUT MEASUREMENT FAIL: 3 over the limit, 0 not measured

Each SRAM's read-data registers are clocked 0.00 to 0.07 ns before its clock
pin, below the same gate, and the SRAM input slew is at most 0.60 ns.

What missed, and why
--------------------

The skew. Routed, the latest leaves are all in the ``u_coefficients``
branch, whose 176 registers spread over the whole logic band. Its builder
subtree has ``clkbuf_8`` at its third level and long leaf nets, and once
routed its leaves came 0.3 to 0.4 ns after the rest (3.66 to 3.95 ns against
a mean of 3.54 before the ECO). The ECO's balancing can only delay the
early leaves, and leaves more than 0.25 ns after the mean are left out of
its goal, so those leaves set the skew. The other branches and the ungated
registers lie within about 0.35 ns of each other.

The fit's offset and the hold at ff. The fit branch came 0.23 ns after the
mean at the end of the clock tree stage (its passes swung between a
``clkbuf_1`` and none, 0.18 ns early and 0.07 ns late, and the last pass
left it early). The first ECO round added a ``clkbuf_1`` (0.27 ns), which
routed left it 0.55 to 0.59 ns after the mean. The ECO could only add delay
to the fit branch, not take it away. The hold miss at ff is the scan path
into a fit register (``SCD``), which the late fit clock makes 0.02 ns
shorter than the 0.05 ns target, where release 1.1 had +0.024 ns on a
similar path.

The clock network's Liberty power is 8.53 mW by cell name (8.51 mW in the
sign-off's own clock group), against the 8.5 mW target (release 1.1: 9.40).

What was tried on route-10's database
-------------------------------------

After the release run, three changes for these causes were run as a third
ECO round on a copy of route-10's final ECO database (``12_eco.odb`` and its
extraction, 4 threads), and the clock tree stage with a fourth on route-10's
placement:

- a leaf more than 0.2 ns after the mean of all leaves moves up one level in
  its branch, onto its parent's input net, before the balancing;
- the fit's offset is taken from the mean of every other register, as
  ``check-layout-final`` takes it, and a late fit branch loses a delay cell
  ahead of it when that leaves a smaller error;
- nets whose pins changed are routed again even when their pin count stays
  the same (the first try of the round stopped on DRT-0206, a fit net that
  had kept its old wire);
- in the clock tree stage, a branch keeps its delay cell when taking it away
  would leave a larger error.

The round moved seven ``u_coefficients`` leaves and took the first round's
``clkbuf_1`` away from the fit branch::

    ECO clock: clkbuf_4_7__f_u_coefficients\/load_clk (4.073 ns) moved up onto the input net of clkbuf_3_3_0_u_coefficients\/load_clk
    ECO clock: registers' mean 3.499 ns, fit branch +0.576 ns after it
    ECO clock: clock_11_eco_fit_delay (0.274 ns) ahead of the fit branch removed

    check-layout-final after the round, func, ss
    Insertion delay min / mean / max, ns   core_clk  slow  4.000  pass   3.330 / 3.522 / 4.125
    Designed late registers, 114, min / max after the mean, ns  0.3-0.5  MISS   0.296 / 0.336
    Skew over 3786 registers, designed late apart, ns  0.400  MISS   0.795 latest u_coefficients/prbs[30]
    Hold slack, worst check, ns   fast  0.050  MISS   -0.000 u_coefficients/prbs[18]/SCD (hold)

The moved leaves now hang on long new wires from their parents' input nets,
so once routed they came no earlier than before, while their neighbours
captured earlier and lost hold. That change was dropped. The fit came within
0.004 ns of its bound from 0.094 ns over it, and the clock tree stage's
change left the fit 0.43 ns after the mean on the placement estimate instead
of 0.23 ns; those changes, the routing of changed nets, and a hold margin of
0.06 ns in the ECO (not run) are in the flow after the release commit
(8b535cb). The ``u_coefficients`` branch needs a tree of its own design,
which was not tried.

Release 1.1 and release 1.2
---------------------------

Power by group, from the sign-off's power run on the workload (Liberty
power of the cells and SRAMs, grouped by cell name with the hold cells
counted as sequential, as for release 1.1; the sign-off's ``power_mw`` adds
35.0 mW, 5 mW for each SRAM, from the limits):

=========================  ==============  ==============
Liberty power (mW)         signoff-8       signoff-10
                           (release 1.1)   (release 1.2)
=========================  ==============  ==============
Clock network              9.40            8.53
Sequential                 9.55            9.55
Combinational              13.44           13.51
SRAMs                      0.17            0.17
Total                      32.57           31.76
Sign-off ``power_mw``      67.57           66.76
=========================  ==============  ==============

=====================================  =====================  =====================
Layout                                 route-8 (release 1.1)  route-10 (release 1.2)
=====================================  =====================  =====================
Clock gates                            16 ``sdlclkp_2``       9 ``sdlclkp_2``, 7 ``sdlclkp_4``
Clock buffers (``clkbuf_*``)           698                    608
Clock delay cells (``clkdlybuf*``)     41                     8
Hold cells (``hold*``, ``dlygate*``)   233                    51
Standard cells, without fill and taps  54,229                 53,966
core_clk tree levels from the pin       17                     9
core_clk cells, pin to register        10 to 15 of 680        6 to 9 of 566
core_clk insertion, ss (ns)            4.84 / 5.19 / 6.03     3.34 / 3.52 / 4.10
core_clk insertion, ff (ns)            1.77 / 1.91 / 2.25     1.19 / 1.30 / 1.52
core_clk skew, ss / ff (ns)            1.19 / 0.48            0.74 / 0.30
Fit registers after the mean, ss (ns)  0.24 to 0.64           0.55 to 0.59
Setup, ss (ns)                         +0.335                 +0.559
Hold, ss / tt / ff (ns)                +0.090 / +0.050 /      +0.317 / +0.077 /
                                       +0.024                 +0.023
Cell area (um2)                        528,761                525,380
Wire length (um)                       2,813,930              2,804,900
Static IR drop, worst rail             0.25%                  0.24%
=====================================  =====================  =====================

The counts are read from each run's final database by cell name; a
``clkbuf`` that the timing repair uses on a data net is counted too. The
levels and the cells of the tree are from ``make clock-report`` on each
final database with its extraction, the insertion, skew and fit figures
from ``check-layout-final``, the rest from the sign-off.

What was not checked, or not met
--------------------------------

- Skew 0.737 ns, the fit's offset 0.553 to 0.594 ns and hold +0.023 ns at
  ff miss their targets (signoff/pending); the clock network's power misses
  8.5 mW by 0.03 mW.
- SRAM paths rest on the SRAMs' only, typical Liberty view.
- Clock nets were routed with the router's default rules; no non-default
  rule and no routing of the clock nets ahead of the others was tried.
