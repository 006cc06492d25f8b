Route-5 and signoff-5: the release 1.1 attempt
===============================================

Route-5 is the first layout of the gated RTL (frozen at 5ea8f44): clock
gates on the seven SRAMs, the delay line, both correlators, the peak, the
configuration registers and the coefficient registers, and the clock tree
with clkbuf_8 leaves and 0.4 ns of designed skew at the fit's product
registers. main was cloned afresh at 5ea8f44, ``build/`` linked to a new,
empty folder under /var/cache, and ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran from synthesis to the electrical check, where it
stopped (below). After the ECO fix in 44ecd8d the same command ran again in
the same build, redoing both ECO rounds, and stopped at the electrical check
again. The sign-off and the project's checks were then run on that layout
with the electrical stage's result taken as it stood (``make -o
build/ssw_engine/12_eco.electrical signoff``), to get every figure. The
workload power meets its target; hold at the SRAM inputs, slew on one clock
net and the clock-pin slew at tt do not, so release 1.1 is not signed off.

Stages
------

===================  ========  ===========================================================
Stage                Time      Result
===================  ========  ===========================================================
synthesis            2 min     45,862 cells and seven SRAMs, 16 clock gates
floorplan to scan    10 s      die 2941.95 x 1838.72 um, 3,991 scan flops
global placement     21 min    WNS +0.362 ns
scan stitching       3 s       eight chains of 499 flops, one of 498; chain 5 from apb_pclk
                               through ``scan_lockup_5`` to core_clk, every chain ending
                               on a core_clk flop
detailed placement   1 min     WNS +0.290 ns
clock tree           2 min     465 clock delay cells, 26 designed-skew cells at the fit's
                               products, 205 hold buffers; WNS +0.612 ns, hold +0.028 ns
global route         7 min     WNS -0.370 ns before the repair, +0.039 ns after; hold
                               -0.256 ns after 93 hold buffers
detailed route       22 min    0 violations; extracted WNS +0.077 ns, hold -0.199 ns
ECO, first round     14 min    29 hold buffers and 257 cells added or resized; the
                               incremental route stopped on
                               ``u_fit/sum_a[12]/RESET_B`` (DRT-1231) and ran clean on
                               the second try with that pin's net routed afresh
ECO, second round    14 min    hold -0.141 ns on 23 endpoints, 30 hold buffers; a
                               clock leaf over the slew limit got two buffers in a row
electrical check     2 min     ``Electrical: 37 pins over slew, 0 over capacitance``;
                               WNS +0.086 ns, hold -0.139 ns
===================  ========  ===========================================================

In the first pass both ECO rounds stopped on DRT-1231 at reset pins of
nets they had not touched (``u_fit/sum_a[12]/RESET_B``,
``u_fit/product[26]/RESET_B``) and fell back to routing every net again.
The full routes added antenna diodes after the round's last repair, and the
electrical check found 49 pins over the slew limit and hold at -0.022 ns.
Commit 44ecd8d makes a round that stops on DRT-1231 run again with the
nets of the pins named so far routed afresh, up to three times, before a
full route; in the second pass that took one extra try in the first round
and none in the second.

Sign-off
--------

``signoff run`` on the route-5 layout (commit 44ecd8d, run signoff-5)::

    FAIL  electrical   17 of 19 items passed
    FAIL  slack        39 of 45 items passed
    FAIL  clocks       14 of 16 items passed
    figures: synth_cells=45862 power_mw=68.07 setup_slack_ns=0.086116 hold_slack_ns=-0.95847
    SIGNOFF FAIL ssw_engine (not signed off): 26 passed; failed: slack, clocks, electrical

Every other check passed: lock, design, size, structure, bench, crossings,
equiv, antenna, grid, coverage, placement, macros, parasitics, corners,
gatesim, constrained, exceptions, sdc, power, routing, mutants, IR, RTL,
LVS, DRC and goals. The misses:

- Hold in shift, -0.958 ns at ss, from the APB slave's request registers to
  the enable of the configuration registers' clock gate. In shift every
  gate is held open by ``scan_enable``, so commit ed5a818 gives those enables
  the same hold exception as the core_clk D pins. ``signoff run --only
  slack,exceptions,constrained,sdc`` on the same layout then showed the
  shift mode's misses to be the functional mode's.
- Hold at the SRAM inputs, -0.139 ns at ss, -0.136 at tt and -0.064 at ff,
  45 to 60 endpoints (``din0``, ``web0``), for example
  ``g_port[5].u_arbiter/mem_write_data[12]`` to
  ``u_rro_current/u_macro/din0[12]``. The arbiters' pin registers sit on the
  free clock and the macro behind its gate and the gate's subtree, so the
  macro's edge comes later than the launch, and the ECO's hold repair left
  these pins.
- Slew, 37 pins over 0.75 ns at ss, worst 1.174 ns. The tree builder
  clusters the clock gates as macro sinks, up to four within 1,366 um, and
  one such leaf net runs 2.1 mm along the north SRAM row to three SRAM
  gates and a buffer. Routing gave it 32 antenna diodes, and the ECO rounds
  put a buf_16 and a buf_8 in a row ahead of it, which did not mend it.
- Clock-pin slew at tt, 97 of 3,992 register clock pins over the check's
  150 ps, worst 333 ps at ``u_coefficients/threshold[10]``. Route-4's
  clkbuf_16 leaves passed this; the clkbuf_8 leaves of this run are the
  likely cause.

Each stands in signoff/pending with these figures. The fixes for the next
layout run: the clock gates clustered as macro sinks by two within 200 um
(``-macro_clustering_max_diameter``, ``-macro_clustering_size``) and
clkbuf_16 leaf buffers again, both in 1f798d5 and taken to global route as
route-6 (below); and hold margin at the SRAM input pins (or the arbiters'
pin registers on their SRAM's gated leaf), not yet written.

The project's checks: ``check-ihp`` (71,812 instances, 7 IHP SRAMs) and
``check-reset-x`` passed in the run. ``check-scan``, ``check-records`` and
``check-layout-final`` could not build inside it, because their ``make``
wanted the electrical stage again, and were run alone on the same layout:
``SCAN SHIFT PASS: 8 chains, 799 shift cycles``, ``RECORDS PASS`` (92 lines
identical on the IHP netlist and the route-5 netlist, 14 records and 14
corrections), and ``check-layout-final`` failed on the same 37 clock pins
over the slew limit. Its new SRAM gate check passed: every SRAM's clock pin
and read-data registers hang below the SRAM's own gate, the capture clock
between 0.16 ns before and 0.22 ns after the macro's at ss.

Power
-----

The sign-off's power run (workload, tt, 1.80 V, 25 C, mode ``func``) gives
68.07 mW against the target of 75 mW, 35.0 mW of it the 5 mW that the
limits add to each SRAM. The cells' and SRAMs' own Liberty power fell from
57.87 to 33.07 mW. Groups and units are summed from each run's
``power/instances.tsv``; clock gates, clock buffers and clock delay cells
count as the clock network, flops and latches as sequential.

===============================  ==========  ==========
Liberty power (mW)               signoff-4   signoff-5
===============================  ==========  ==========
Clock network                    12.62       9.76
Sequential                       13.51       9.57
Combinational                    17.76       13.56
SRAMs                            13.98       0.17
Total                            57.87       33.07
Sign-off ``power_mw``            92.87       68.07
===============================  ==========  ==========

===============================  ==========  ==========
By unit (mW, without the tree)   signoff-4   signoff-5
===============================  ==========  ==========
``u_sync_correlator``            9.34        6.04
``u_fit``                        5.51        5.45
``u_dibit_correlator``           4.58        3.24
each 512x32 SRAM with its        2.18        0.03
read-data flops
``u_template``                   1.54        0.02
``u_peak``                       2.05        1.26
``u_delay_line``                 2.01        1.66
``u_coefficients``               0.68        0.06
``u_registers``                  0.66        0.00
===============================  ==========  ==========

The SRAMs now take a clock edge only for an access and the one after it
(0.34% to 0.66% of the edges on the workload). The correlators' gates pass
41.8% and 36.9% of the ``TRACK`` edges, the delay line's 81.2%, since its
14-cycle lead nearly spans the 17 cycles between marks.

Clock tree
----------

=====================================  ==========================  ==========================
core_clk                               route-4                     route-5
=====================================  ==========================  ==========================
Clock gates                            3                           16
Insertion min / mean / max, ss (ns)    3.45 / 3.67 / 3.94          5.05 / 5.58 / 6.27
Skew over the registers, ss / ff (ns)  0.49 / 0.21                 1.22 / 0.43
clkbuf_16 cells                        506                         188
Clock delay cells                      363                         491
Hold buffers in the final layout       67                          590
Clock network power (mW)               12.62                       9.76
=====================================  ==========================  ==========================

The insertion grew by nearly 2 ns. The tree builder puts eight clkbuf_16
delay buffers ahead of the register tree to match the gates' branch, and
the clkbuf_8 levels are slower than the clkbuf_16 ones. The skew grew to
1.22 ns at ss (0.43 at ff), and the hold buffers ninefold; the spread was
not traced further in this run. The fit's product registers capture
between 0.12 ns before and 0.45 ns after the registers' mean
(``check-layout-final``), and the worst setup path is no longer the
product tree but the access reset's recovery at ``select_previous[5]``
(+0.086 ns).

==================================  ============  ============
Figures                             signoff-4     signoff-5
==================================  ============  ============
Setup, ss (ns)                      +0.211        +0.086
Hold, worst corner (ns)             +0.074        -0.139
Synthesized cells                   45,717        45,862
Cell area (um2)                     529,991       534,470
Wire length (um)                    2,830,510     2,824,000
Static IR drop, worst rail          0.34%         0.25%
==================================  ============  ============

Hold is given after the shift constraint fix of ed5a818; the run itself
read -0.958 ns in shift.

Route-6: the corrected tree to global route
-------------------------------------------

Route-6 ran the clock tree and global route stages of commit 1f798d5 at 4
threads on route-5's placed database (``7_placed.odb``, copied), to judge
the tree's fixes before a whole run. It stopped at global route by plan.

=====================================  ==========================  ==========================
At the tree and global route           route-5                     route-6
=====================================  ==========================  ==========================
Gate clusters (macro sinks)            up to 4 within 1,366 um     up to 2 within 200 um
Leaf buffers                           clkbuf_8                    clkbuf_16
Leaves balanced                        593                         418
Clock delay cells                      465                         245
Insertion after repair, ss (ns)        5.10 / 5.94 / 6.48          4.65 / 5.30 / 5.86
Hold buffers at the tree               205                         77
Tree stage WNS / hold (ns)             +0.612 / +0.028             +0.643 / +0.037
Global route WNS / hold (ns)           +0.039 / -0.256             +0.059 / +0.028
=====================================  ==========================  ==========================

Global route had no overflow. Whether the clock pins meet 150 ps at tt and
the SRAM input pins meet hold at ss and tt is known only after detailed
route, the ECO and the sign-off.

Route-7: clock slew repaired, branches balanced once, to global route
---------------------------------------------------------------------

Route-7 ran the clock tree and global route stages of the working copy that
became commits 4838b9f and f868826 at 4 threads, again on route-5's placed
database, and stopped at global route by plan. Reading route-6's tree at tt
with placement parasitics (a session of its own with the tt Liberty) still
showed 125 register clock pins over 150 ps and 1.15 ns at two SRAM gates'
clock pins. Three causes:

- The tree builder stops splitting a region at 15 sinks however large it
  is, so the clock gates' tree ended in two clkbuf_8 nets of 7 and 18 loads,
  each across about 1 by 1 mm (1.7 ns of slew at ss). The same net with an
  ECO buffer on it gave route-5 its slew misses and, through that buffer, its
  hold misses at the SRAM inputs.
- Each designed-skew delay cell (``clkdlybuf4s15_2``) drove eight to twelve
  fit product registers itself: 0.20 to 0.34 ns at tt.
- Two leaves of the coefficient registers ran 690 um, and three
  ``config_clk`` leaves had clkbuf_8 drivers (0.15 to 0.19 ns at tt).

The clock tree stage now splits such nets in halves behind clkbuf_16 cells
down to 300 um and upsizes their drivers, and each designed-skew delay cell
drives a clkbuf_8. Splitting the gates' tree made their branches up to
1.9 ns earlier than the register tree, and padding every early leaf took
795 delay cells in a first trial; the balancing now puts the delay once
ahead of the highest clock cell whose whole branch is early (a gate's clock
pin, for instance), which took 66.

=====================================  ==========================  ==========================
At the tree and global route           route-6                     route-7
=====================================  ==========================  ==========================
Clock nets split or upsized            --                          6 (17 clkbuf_16 added)
Leaves balanced                        418                         423
Clock delay cells (balancing)          245                         66
Clock buffers (clkbuf_*)               785                         692
Insertion after repair, ss (ns)        4.65 / 5.30 / 5.86          4.97 / 5.62 / 6.30
Hold buffers at the tree               77                          131
Tree stage WNS / hold (ns)             +0.643 / +0.037             +0.589 / +0.033
Global route WNS / hold (ns)           +0.059 / +0.028             +0.100 / +0.030
Register clock pins over 150 ps, tt    125 (worst 1.15 ns)         0 (worst 148 ps)
=====================================  ==========================  ==========================

Insertion is the earliest, mean and latest register clock arrival; the
latest is a designed-late fit product register. The tt figures are the
placement estimate at global route, not the sign-off's routed figure.
Global route had no overflow. Leaf arrivals ended 5.42 to 5.84 ns after six
balancing passes, wider than the 0.2 ns window, which the hold buffers show.
