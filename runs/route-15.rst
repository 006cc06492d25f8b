Route-15: release 1.2
=====================

Route-15 is the release run of release 1.2: a clean clone of commit
9be6fe0 into an empty build folder (``build/`` linked to a new folder under
/var/cache), one uninterrupted ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` with the RTL at 5ea8f44, then ``make`` for the
views in the same build. Nothing was run again in that build folder. Its
flow is route-14's (the third ECO round, runs/route-14.rst) with the ECO's
sizing of the clock leaves (9be6fe0): each round swaps every ``clkbuf_16``
leaf that drives only register and latch clock pins for the smallest of
``clkbuf_4`` and ``clkbuf_8`` that keeps its pins within 0.17 ns of slew
at ss on the extraction and no later than the latest leaf (specification,
Clock tree). Its sign-off is ``signoff-15``.

The sign-off passed (``SIGNOFF PASS ssw_engine: 29 passed``), and so did
``check-ihp``, ``check-reset-x``, ``check-scan``, ``check-records`` and, for
the first time in release 1.2, ``check-layout-final`` in both modes:
``make signoff`` ended with status 0. Every target of release 1.2 is met.
The pending list was then emptied (683e2f4), and ``signoff run --release``
on the same layout passed (Sign-off below).

Stages
------

===================  ========  ===========================================================
Stage                Time      Result
===================  ========  ===========================================================
synthesis            2 min     45,869 cells and seven SRAMs; ``make synth-checksum``
                               8366ecc3, as in route-10 to route-14
floorplan to scan    1 min     die 2941.95 x 1838.72 um, 3,991 scan flops
global placement     24 min    WNS +0.399 ns
scan stitching and   1 min     eight chains; WNS +0.320 ns
detailed placement
clock tree           4 min     WNS +0.700, hold +0.052 ns (route-13's tree)
global route         8 min     WNS -0.012 ns, hold +0.053 ns; no overflow
detailed route       26 min    0 violations; extracted WNS +0.595 ns, hold -0.010 ns
ECO, first round     43 min    288 of 391 register leaves sized down (77 ``clkbuf_4``,
                               211 ``clkbuf_8``); 23 leaf delay cells; 324 cells added or
                               resized; DRT-1231 on three tries, then every net routed
                               again
ECO, second round    24 min    5 more leaves to ``clkbuf_8``; three gate branches' delay
                               cells swapped; the fit's delay cell taken away; DRT-1231
                               twice, third try passed
ECO, third round     21 min    no leaf sized; 33 leaf delay cells within 0.1 ns; fit
                               +0.321 ns after the mean, left as it was; DRT-1231 once
electrical check,    3 min     ``Electrical: 0 pins over slew, 0 over capacitance``;
final, GDS                     WNS +0.396 ns, hold +0.078 ns
own checks and       28 min    all passed (below); SIGNOFF PASS, 29 checks
sign-off
===================  ========  ===========================================================

Times are wall-clock at 8 threads on 15 cores, beside route-14's release
run at 8 threads until 12:28 and trial runs at 4 to 6 threads; the run took
3 h 4 min, of which the three ECO rounds took 88 min. Route-14's rounds on
the same routed database, without the leaf sizing, met DRT-1231 on one try
each and never fell back to the full route; the 288 resized leaves and
their nets give the incremental router more to do near the reset pins that
it cannot reach.

Sign-off
--------

``signoff run`` from ``make signoff`` (commit 9be6fe0, run signoff-15)::

    SIGNOFF PASS ssw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- setup, func, ss: +0.396 ns, ``u_fit/issue[10]`` to ``u_fit/product[108]``
- hold, func: +0.458 ns at ss, +0.192 at tt, +0.093 at ff
  (``u_registers/marks[5]`` to ``u_apb_bridge/response_data[28]/SCD``);
  removal +0.078 ns at ff (``u_apb_bridge/u_request_sync/q/RESET_B``);
  shift: +0.458, +0.189, +0.093 ns
- clocks: clock-pin slew at tt 117.1 ps at most (limit 150); port-register
  skew 0.098 ns at ss (limit 0.5), mean arrival 3.437 ns
- electrical: 0 pins over at any corner; worst slew 0.589 ns at an SRAM
  address pin at ss (limit 0.75)
- IR drop: 0.21% on VDD, 0.24% on VSS (limit 3%)
- mutants: 29 of 30 and 19 of 20 caught; coverage 98.4% of lines, 95.8% of
  branches
- power: 65.86 mW on the workload (limit 75), of which 35.0 mW is the
  limits' 5 mW for each SRAM; clock network 7.63 mW in the sign-off's own
  clock group

With the pending list of 683e2f4 (empty) in the same checkout, ``signoff
run signoff/ssw_engine.toml --release`` on the same build gave ``SIGNOFF
PASS ssw_engine: 30 passed``, its record check (17 items) passing against
``runs/signoff.csv``, which holds signoff-15's figures.

``check-layout-final``, the same in both modes (ss unless stated)::

    Insertion delay min / mean / max, ns         core_clk  slow  4.000  pass   3.257 / 3.437 / 3.767
    Designed late registers, 114, min / max after the mean, ns core_clk  slow  0.3-0.5 pass   0.301 / 0.339
    Skew over 3786 registers, designed late apart, ns core_clk  slow  0.400  pass   0.354 latest u_loops/digits_it[0]$_DFF_PN0_/CLK
    Skew over 3786 registers, designed late apart, ns core_clk  fast  none   -      0.139 latest u_sequencer/window_width[2]$_DFFE_PN0P_/CLK
    Hold cells (hold<N>, dlygate*)               -         -     100    pass   50
    Hold slack, worst check, ns                  -         fast  0.050  pass   0.078 u_apb_bridge/u_request_sync/q$_DFF_PN0_/RESET_B (removal)
    LAYOUT MEASUREMENT PASS

Each SRAM's read-data registers are clocked 0.035 ns before to 0.103 ns
after its clock pin at ss, below the same gate, and the SRAM input slew is
at most 0.59 ns.

The fit's registers are 0.301 ns after the mean at the earliest, 1 ps
inside their bound. The second round took the delay cell ahead of the fit
branch away (+0.656 ns after the mean before it), and the third round found
the branch +0.321 ns after the mean and had no delay cell in its table
short enough to bring it nearer 0.4 ns, so it left it.

After this run, a third round that tunes the fit branch by timing every
arrangement of the cell ahead of its root (none or any delay master), the
root's size and its leaves' sizes in place (1c7a893) was run again on a
copy of this run's second-round database at 4 threads. It chose a
``clkbuf_16`` ahead of the root and ``clkbuf_8`` leaves, 0.453 ns after the
mean in place, but ``check-layout-final`` on the routed and extracted
round gave::

    Designed late registers, 114, min / max after the mean, ns core_clk  slow  0.3-0.5 MISS   0.515 / 0.568
    Skew over 3786 registers, designed late apart, ns core_clk  slow  0.400  pass   0.354

The new cell's nets and the smaller leaves moved the branch by 0.06 to
0.11 ns once routed, more than the tuning's margin, so the tuning was taken
out of the flow again (37ae540), and main's ECO is release 1.2's.

Release 1.1 and release 1.2
---------------------------

Power by group, from the sign-off's power run on the workload (Liberty
power of the cells and SRAMs, grouped by cell name with the hold cells
counted as sequential, as for release 1.1; the sign-off's ``power_mw`` adds
35.0 mW, 5 mW for each SRAM, from the limits):

=========================  ==============  ================  ==============
Liberty power (mW)         signoff-8       signoff-10        signoff-15
                           (release 1.1)   (first 1.2 run)   (release 1.2)
=========================  ==============  ================  ==============
Clock network              9.40            8.53              7.66
Sequential                 9.55            9.55              9.54
Combinational              13.44           13.51             13.49
SRAMs                      0.17            0.17              0.17
Total                      32.57           31.76             30.86
Sign-off ``power_mw``      67.57           66.76             65.86
=========================  ==============  ================  ==============

=====================================  =====================  =====================
Layout                                 route-8 (release 1.1)  route-15 (release 1.2)
=====================================  =====================  =====================
Clock gates                            16 ``sdlclkp_2``       9 ``sdlclkp_2``, 7 ``sdlclkp_4``
Clock buffers (``clkbuf_*``)           698                    671: 195 ``clkbuf_16``,
                                                              249 ``clkbuf_8``, 95 ``clkbuf_4``,
                                                              62 ``clkbuf_2``, 70 ``clkbuf_1``
Clock delay cells (``clkdlybuf*``)     41                     6
Hold cells (``hold*``, ``dlygate*``)   233                    50
Standard cells, without fill, taps     54,229                 54,027
and antenna diodes
core_clk insertion, ss (ns)            4.84 / 5.19 / 6.03     3.26 / 3.44 / 3.77
core_clk insertion, ff (ns)            1.77 / 1.91 / 2.25     1.19 / 1.27 / 1.39
core_clk skew, ss / ff (ns)            1.19 / 0.48            0.35 / 0.14
Fit registers after the mean, ss (ns)  0.24 to 0.64           0.30 to 0.34
Setup, ss (ns)                         +0.335                 +0.396
Hold, ss / tt / ff (ns)                +0.090 / +0.050 /      +0.458 / +0.192 /
                                       +0.024                 +0.078 (removal)
Cell area (um2)                        528,761                524,701
Wire length (um)                       2,813,930              2,796,524
Static IR drop, worst rail             0.25%                  0.24%
=====================================  =====================  =====================

The counts are read from the sign-off's power run on each final database
by cell name; a ``clkbuf`` that the timing repair uses on a data net is
counted too. The insertion, skew and fit figures are from
``check-layout-final``, the rest from the sign-off. The tree's levels and
the cells from the pin to each register are in the clock tree report below.

Clock tree report
-----------------

``make clock-report DATABASE=build/ssw_engine/final.odb
SPEF_DIR=build/ssw_engine/views`` on route-15's build (excerpt)::

    core_clk tree: 9 levels from the pin buffer (level 1), 625 cells, 3907 sinks
      sinks: 3900 register clock pins, 7 SRAM clock pins, besides 121 antenna diodes
      cells: 180 clkbuf_16, 237 clkbuf_8, 77 clkbuf_4, 51 clkbuf_2, 58 clkbuf_1, 0 clkdlybuf4s50, 2 clkdlybuf4s25, 4 clkdlybuf4s15, 16 sdlclkp, 0 dlclkp
      level  7   139 cells,  638 sinks on their nets: 22 clkbuf_1, 58 clkbuf_16, 13 clkbuf_2, 15 clkbuf_4, 26 clkbuf_8, 5 sdlclkp
      level  8   327 cells, 2679 sinks on their nets: 33 clkbuf_1, 88 clkbuf_16, 19 clkbuf_2, 44 clkbuf_4, 143 clkbuf_8
      level  9    71 cells,  590 sinks on their nets: 5 clkbuf_16, 18 clkbuf_4, 48 clkbuf_8
    core_clk insertion at ss by branch, min / mean / max, ns
      ungated registers                                 1627 sinks  3.332 / 3.445 / 3.611
      gate u_coefficients/u_gate/u_cell                  176 sinks  3.257 / 3.380 / 3.472
      gate u_sync_correlator_gate/u_cell                 328 sinks  3.303 / 3.444 / 3.498
      SRAM clock pins                                      7 sinks  3.326 / 3.392 / 3.451
      fit registers (clock_skew_fit_*)                   114 sinks  3.729 / 3.746 / 3.767
    core_clk at ss: earliest branch gate u_registers/u_gate/u_cell (mean 3.378), latest gate u_rro_current_clock_gate/u_cell (mean 3.476), 0.098 ns apart
    core_clk skew at ss: 0.354 ns over 3786 register and latch clock pins without the fit registers (0.300 ns from the 1st to the 99th percentile), 0.510 ns over all 3900
    core_clk at ff: earliest branch gate u_rro_learned_clock_gate/u_cell (mean 1.220), latest ungated registers (mean 1.279), 0.059 ns apart
    Hold cells in all: 50 of 50 cells on timed paths, 50 endpoints; 18.406 ns of hold cell delay on the worst paths, 2.249 ns (12%) of it made by clock skew

A register is 7 to 9 cells from the pin (route-8: 10 to 15 of 680 cells in
17 levels). The branch means lie within 0.10 ns of each other at ss; the
skew's ends are a ``u_coefficients`` leaf (3.257 ns) and an ungated leaf
behind a balancing ``clkbuf_1`` (3.611 ns). The tree's cell counts here are
of the ``core_clk`` tree alone, without the ``apb_pclk`` tree and the
``clkbuf`` cells on data nets that the table above counts.

What was not checked, or not met
--------------------------------

- The fit's earliest register is 1 ps inside its bound; another layout of
  this flow may miss it. The fit is corrected by whole delay cells, and the
  tuning tried after this run did not hold once routed (above).
- SRAM paths rest on the SRAMs' only, typical Liberty view.
- Clock nets were routed with the router's default rules; no non-default
  rule and no routing of the clock nets ahead of the others was tried.
- The tree changes after the plan's review (CR1 to CR10) were not reviewed
  by that review: the gate branches built by the flow, the late-branch
  mending, the third round and the leaf sizing.
