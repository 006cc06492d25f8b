Route-8: release 1.1
====================

Route-8 is the release run of release 1.1: a clean clone of commit f465600
into an empty build folder (``build/`` linked to a new folder under
/var/cache), ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, with the RTL
frozen at 5ea8f44. The clock tree and ECO fixes that route-5 called for had
been judged to global route on route-5's placement first (route-6 and
route-7, runs/route-5.rst).

The run stopped twice after routing and was started again in the same
build folder, each time after a fix to the ECO stage; the stages before the
ECO were not run again, because their inputs did not change:

1. At f465600 the first ECO round took the flow's new order (slew first,
   then timing) and repaired hold to +0.021 ns. A twin run of the same flow
   at 6 threads, in a clone whose placement was built at 8861559 (the same
   inputs for every stage up to placement, and the same figures at every
   stage up to the ECO), stopped at the electrical check: 4 pins over
   0.75 ns on the ``scan_enable`` fanout tree (worst 0.95 ns), where a
   ``buf_8`` put beside the port buffer still drove 1.7 mm to the tree's
   root. The 8-thread run was stopped in its second ECO round.
2. At e21a0f3 (a driver at its largest drive gets buffers midway to its
   loads or at the centres of their halves; sizing aims 30% under the
   limit) both rounds ran, the electrical check passed, and the sign-off
   passed every check but the clock-pin slew at tt: 18 register clock pins
   over 150 ps (worst 242 ps) on three leaf nets that spread over 300 to
   570 um once routed, where the placement estimate had shown 148 ps at
   most. The pending rows of route-5 (hold, electrical) no longer failed and
   were reported as rows to remove. The run was stopped before DRC.
3. At 4e87434 (the ECO holds register clock pins to 0.21 ns at ss and
   splits such a leaf) and 2439005 (the pending list emptied), ``make
   signoff`` ran both ECO rounds again, then the electrical check, the
   final database, the GDS, the views, the project's checks and the
   sign-off. It ended ``SIGNOFF PASS ssw_engine: 29 passed``.

So the layout stages up to detailed routing ran once, from the clean
clone; the ECO, final and sign-off stages are those of the third start.

Stages
------

===================  ========  ===========================================================
Stage                Time      Result
===================  ========  ===========================================================
synthesis            2 min     45,862 cells and seven SRAMs, 16 clock gates
floorplan to scan    10 s      die 2941.95 x 1838.72 um, 3,991 scan flops
global placement     17 min    WNS +0.362 ns
scan stitching       1 s       eight chains of 499 flops, one of 498; chain 5 from
                               apb_pclk, every chain ending on core_clk
detailed placement   1 min     WNS +0.290 ns
clock tree           2 min     6 clock nets split or upsized (17 clkbuf_16), 66 balancing
                               delay cells, 131 hold buffers; WNS +0.589, hold +0.033 ns
global route         5 min     WNS -0.337 ns before the repair, +0.100 ns after; hold
                               +0.030 ns after 81 hold buffers; no overflow
detailed route       19 min    0 violations; extracted WNS +0.335 ns, hold -0.036 ns
ECO, first round     15 min    12 drivers over a limit (5 of them clock leaves over
                               0.21 ns at ss): 8 upsized, 4 split or buffered; 17 hold
                               buffers; 35 cells added or resized, 65 nets routed again
ECO, second round    13 min    2 drivers, 4 hold buffers, 7 cells, 15 nets routed again
electrical check     2 min     ``Electrical: 0 pins over slew, 0 over capacitance``;
                               WNS +0.328 ns, hold +0.020 ns
final, GDS, views    4 min
own checks and       24 min    all pass (below); SIGNOFF PASS, 29 checks; the sign-off's
sign-off                       DRC alone took 19 min
===================  ========  ===========================================================

Times are wall-clock at 8 threads, beside a second run at 6 threads or the
CI run, on 15 cores. No ECO round stopped on DRT-1231.

Sign-off
--------

``signoff run`` from ``make signoff`` (commit 2439005, run signoff-8)::

    figures: bench_samples_per_cycle=4 bench_latency_cycles=16 synth_cells=45862
      die_area_um2=5.4094e+06 core_area_um2=5.2446e+06 cell_area_um2=5.2876e+05
      wire_length_um=2.8139e+06 power_mw=67.566 period_ns=13.333
      setup_slack_ns=0.33484 hold_slack_ns=0.02368 timed_endpoints=24121
      exceptions=16 excepted_endpoints=9179 max_delays_ns=13.333
    SIGNOFF PASS ssw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpts of the items (report.json of the run):

- setup, func, ss: +0.335 ns, ``u_fit/issue[4]`` to ``u_fit/product[53]``
  (the fit's product tree again, now with its designed skew)
- hold, func: +0.090 ns at ss and +0.050 at tt, both at
  ``u_record_time0/u_macro/din0[28]``; +0.024 ns at ff,
  ``u_loops/current_entry[9]`` to ``u_sequencer/peak_enable`` (scan input)
- removal, func, ff: +0.063 ns at the APB bridge's request synchronizer
- clocks: clock-pin slew at tt 141.6 ps at most (limit 150), 0 of 3,992
  pins over; port-register skew 0.293 ns at ss (limit 0.5)
- electrical: 0 pins over at any corner; worst slew 0.569 ns at an SRAM
  address pin at ss (limit 0.75)
- IR drop: 0.22% on VDD, 0.25% on VSS (limit 3%)
- mutants: 29 of 30 and 19 of 20 caught; coverage 98.2% of lines, 95.6% of
  branches
- power: 67.57 mW on the workload (limit 75), of which 35.0 mW is the
  limits' 5 mW for each SRAM

The project's checks in the same ``make signoff``: ``IHP CHECK PASS: 71812
instances, of them 7 IHP SRAMs``, ``RESET X PASS``, ``LAYOUT MEASUREMENT
PASS`` in both modes (``check-layout-final``), ``SCAN SHIFT PASS: 8 chains,
799 shift cycles`` and ``RECORDS PASS`` (the workload's records identical on
the IHP netlist and the route-8 netlist).

``check-layout-final`` on route-8, at ss: ``core_clk`` insertion 4.84 /
5.19 / 6.03 ns and 1.19 ns of skew over 3,900 registers (0.48 ns at ff),
against the 0.4 ns aim, which is reported and not enforced; the 114
designed-late fit registers 0.24 to 0.64 ns after the mean; each SRAM's
read-data registers clocked 0.02 to 0.10 ns after its clock pin, below the
same gate; SRAM input slew at most 0.59 ns.

Release 1.0, route-5 and route-8
--------------------------------

Power by group, from the sign-off's power run on the workload (Liberty
power of the cells and SRAMs; the sign-off's ``power_mw`` adds 35.0 mW,
5 mW for each SRAM, from the limits):

=========================  ==============  ==============  ==============
Liberty power (mW)         signoff-4       signoff-5       signoff-8
                           (release 1.0)   (route-5)       (release 1.1)
=========================  ==============  ==============  ==============
Clock network              12.62           9.76            9.40
Sequential                 13.51           9.57            9.55
Combinational              17.76           13.56           13.44
SRAMs                      13.98           0.17            0.17
Total                      57.87           33.07           32.57
Sign-off ``power_mw``      92.87           68.07           67.57
=========================  ==============  ==============  ==============

By unit, instances under each (the clock network apart), signoff-4 against
signoff-8, in mW: ``u_sync_correlator`` 9.34 to 6.04, ``u_fit`` 5.51 to
5.45, ``u_dibit_correlator`` 4.58 to 3.23, each 512x32 SRAM 2.18 to 0.03,
``u_template`` 1.54 to 0.02, ``u_peak`` 2.05 to 1.25, ``u_delay_line`` 2.01
to 1.65, ``u_coefficients`` 0.68 to 0.06, ``u_registers`` 0.66 to 0.00;
``u_sequencer``, ``u_loops``, the arbiters and ``u_link`` unchanged within
0.05 mW.

=====================================  ================  ================  ================
Layout                                 route-4           route-5           route-8
=====================================  ================  ================  ================
Clock gates                            3                 16                16
Clock buffers (``clkbuf_*``)           825               1,071             698
Clock delay cells (``clkdlybuf*``)     115               236               41
Hold cells (``hold*``, ``dlygate*``)   51                574               233
Standard cells, without fill and taps  54,223            55,147            54,229
Cell area (um2)                        529,991           534,470           528,761
Wire length (um)                       2,830,510         2,824,000         2,813,930
core_clk insertion, ss (ns)            3.45/3.67/3.94    5.05/5.58/6.27    4.84/5.19/6.03
core_clk skew, ss (ns)                 0.49              1.22              1.19
Setup, ss (ns)                         +0.211            +0.086            +0.335
Hold, worst corner (ns)                +0.074            -0.139            +0.024
Static IR drop, worst rail             0.34%             0.25%             0.25%
=====================================  ================  ================  ================

The counts are read from each run's final database by instance and cell
name. Route-5's hold figure is after the shift constraint fix of ed5a818.

What was not checked, or not met
--------------------------------

- The ``core_clk`` skew, 1.19 ns at ss, is far over the tree's 0.4 ns aim.
  Six balancing passes left the leaves 5.42 to 5.84 ns apart on the
  placement estimate (route-7), and routing spread them further. Hold
  repair covers it (233 hold cells against route-4's 51); the sign-off has
  no skew limit and passed.
- The clock tree stage's split of a leaf that drives registers and further
  clock cells places the new ``clkbuf_8`` at the old driver, not at its
  registers: one such buffer drove a register 406 um away and was split
  again by the ECO. Not changed in this run.
- The fit's designed skew is now 0.24 to 0.64 ns after the mean at ss
  (route-4: about 0.4 ns), since each delay cell now drives a clkbuf_8.
- SRAM paths rest on the SRAMs' only, typical Liberty view.
- Hold at ff is +0.024 ns, within the flow's 0.02 ns ECO margin.

Release sign-off
----------------

After ``make`` had written the views from the same build, ``signoff run
signoff/ssw_engine.toml --release`` on the route-8 layout (commit 2439005,
its own output folder) ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ssw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures as signoff-8.
