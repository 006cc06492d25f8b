Release history
===============

Each release of ``ssw_engine`` is one layout of the flow, signed off by the
sign-off command and rebuilt from its own commit. The run table and the run
records of this folder hold each run's figures, and this page tells how the
releases came about and how long CI takes.

Release 1.3
-----------

Release 1.3 adds three RTL fixes to release 1.2's final database by
functional ECO: the patched RTL is synthesized, the changed registers'
cones are copied into the database, the dead gates are swept, and four
stages place, route and repair only what changed (specification,
Functional ECO). The first release runs, route-16 to route-19, met setup
and slew only after the setup repair was made to work on the extraction
(fix-8 to fix-16) and the routes were given straight guides (fix-17 to
fix-24), but the detailed router took up about 200 neighbours in each
stage, clock nets among them, so the rerouted-net goal, the fit's offset
and the stage time stayed missed (route-19: 1,461 nets, 0.299 ns,
2,114 s). Holding every kept wire as special wiring in route sessions read
from DEF (fix-25, fix-26) cut the neighbours to those near the violations
left. Release run route-20 also widened the upper clock tree's copies,
which opened six of those nets and failed the tree's skew and the stage
time; route-21 (29098dc) held them as drawn and met every target.

Release 1.3 is therefore route-21 at 29098dc, on route-16's release 1.2
layout (``make signoff`` rebuilds release 1.2 and then the ECO). Its
sign-off signoff-21e failed only on the pending row of the rerouted-net
goal, which no longer failed (1,365 nets); with the pending list emptied
(72f322b) the sign-off signoff-21f on the same layout gave
``SIGNOFF PASS ssw_engine_eco1: 30 passed``, and ``signoff run
signoff/ssw_engine_eco1.toml --release`` gave ``SIGNOFF PASS
ssw_engine_eco1: 31 passed``, its record check passing against
``signoff.csv``, which holds signoff-21f's figures. The views are in
``build/eco1/views/``.

Release 1.2
-----------

Release 1.2 rebuilds the ``core_clk`` tree without an RTL change (RTL
5ea8f44). In release 1.1 the tree builder joined the 16 clock gates by a
tree of its own and delayed the whole register tree by 1.35 ns to meet
them, so insertion was 5.19 ns and skew 1.19 ns at ss. The tree of release
1.2 keeps the builder's register tree and builds each gate's branch itself
(a ``clkbuf_16`` root beside the gate over one level of ``clkbuf_16``
leaves, with a middle level where the leaves are many or far apart). Each
branch is hung on the register tree where its sinks meet the registers'
mean, and the fit's designed-late registers get a branch of their own.
Clock wires are estimated as met4. Each ECO round sizes the leaves to their
loads, mends a branch that routing made late and balances the leaves again
on the extracted parasitics (specification, Clocks, modes and scan). The
plan was reviewed before the first release run (design review, CR1 to
CR10). The trials on route-8's placement are in route-9.rst and those on
route-10's in route-12.rst.

The findings on release 1.1 were fixed first, each in its own commit. The
integration notes describe the release that they ship with (2924c25 for
release 1.1, da7611b for route-10), the release figures come from one
uninterrupted run, synthesis repeats (5b68c19, specification, Flow), and a
split leaf's buffer stands at its registers (809337b).
``check-layout-final`` now fails over the tree's bounds (a81338f): skew
0.40 ns and mean insertion 4.0 ns at ss, the fit's offset within 0.1 ns of
0.4 ns, at most 100 hold cells and hold slack of at least 0.05 ns at each
corner.

Every release run is a clean clone into an empty build folder, one
uninterrupted ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, then
``make`` for the views in the same build. A fix found in a release run is
tried by running its stage again on that build or on a copy, and the
release run then starts again from a clean clone. Five release runs were
made, with the target in parentheses:

========  =======  ====================================  ========  ==============  =========  ===========
Run       Commit   What changed                          Skew      Fit after the   Hold at    Clock
                                                         (0.40)    mean (0.3 to    ff (0.05)  power
                                                                   0.5)                       (8.5 mW)
========  =======  ====================================  ========  ==============  =========  ===========
route-10  ee939b2  the rebuilt tree                      0.737 ns  0.553 to        +0.023 ns  8.53 mW
                                                                   0.594 ns
route-11  ed4ad9f  the ECO's fit correction both ways,   0.645 ns  0.356 to        +0.080 ns  8.63 mW
                   hold margin 0.06 ns (8b535cb)                   0.393 ns
route-13  4452fcd  each gate's branch built by the       0.501 ns  0.516 to        +0.081 ns  8.69 mW
                   flow, late branches mended in the               0.555 ns
                   ECO
route-14  b094bc2  a third ECO round within 0.1 ns       0.370 ns  0.496 to        +0.076 ns  8.74 mW
                   (d73a3ad), a faster cell for a late             0.536 ns
                   fit (391b4e6)
route-15  9be6fe0  the ECO sizes the clock leaves to     0.354 ns  0.301 to        +0.078 ns  7.66 mW
                   their loads                                     0.339 ns
========  =======  ====================================  ========  ==============  =========  ===========

All five passed the sign-off (29 checks) and the project's other checks,
and met the insertion, hold cell and sign-off power targets. In route-10
and route-11 the ``u_coefficients`` registers set the skew. The builder's
subtree over them came 0.3 to 0.4 ns after the rest once routed, which the
ECO's balancing cannot mend, because it only delays (route-10.rst,
route-11.rst). Route-13 builds every gate's branch itself and mends a late
one in the ECO (route-13.rst). Route-14's third round, balancing within
0.1 ns, met the skew, but its fit came late after a delay cell swap chosen
by the table (route-14.rst). Every leaf is built as a ``clkbuf_16``, and
route-13's 406 leaves drew 7.9 of its 8.69 mW of clock power. Route-15's
ECO sized 293 of 391 register leaves down to ``clkbuf_4`` or ``clkbuf_8``
on the extraction, within 0.17 ns of slew at ss and no later than the
latest leaf, and the clock power fell to 7.66 mW. The smaller leaves also
moved the registers' mean earlier, and the second round's removal of the
fit's delay cell brought the fit into its bound, 1 ps inside at its
earliest register (route-15.rst).

Release 1.2 is therefore route-15 at 9be6fe0 (``git checkout 9be6fe0`` and
``make signoff`` rebuild its layout). The pending list was emptied in
683e2f4, and ``signoff run signoff/ssw_engine.toml --release`` on the same
layout gave ``SIGNOFF PASS ssw_engine: 30 passed``, its record check
passing against ``signoff.csv``, which holds signoff-15's figures. The
views are in ``build/ssw_engine/views/``, and the integration notes
describe them. The leaf sizing made the ECO's incremental routes meet
DRT-1231 more often. Route-15's first round fell back to routing every net,
and the whole run took 3 h 4 min beside other runs (route-14: 2 h 35 min).

After route-15, a tuning of the fit branch that times every arrangement of
it in place on the extraction was tried (6e7c485, 1c7a893) and taken out
again (37ae540), so main's layout flow is that of 9be6fe0. Moved up the
register tree, the fit came 0.411 ns after the mean in place and 0.751 ns
once routed (three rounds from route-14's routed database). With a
``clkbuf_16`` added ahead of its root and ``clkbuf_8`` leaves, it came
0.453 ns after the mean in place and 0.515 to 0.568 ns once routed
(route-15's third round run again). Both changed the branch's wires, which
no extraction held when they were timed (route-14.rst, route-15.rst).

The review of the tree's plan (CR1 to CR10) came before route-10. The gate
branches built by the flow (40ec5aa, 7737549), the ECO's mending of late
branches (7737549, 4452fcd), the third ECO round (d73a3ad), the fit's delay
swap (391b4e6) and the leaf sizing (9be6fe0) came after it and have not
been reviewed by it. They rest on the trials of route-12.rst and on the
release runs route-13 to route-15.

Release 1.1
-----------

Release 1.1 cuts the workload power, on the evidence of signoff-4's power
run (specification, Power). Its RTL (5ea8f44) puts a clock gate in front of
each SRAM, open only for an access and the edge after it. It gates the
delay line, the two correlators and the peak in ``TRACK`` around each
crossing window, each with its own lead and drain from the sequencer, and
gates the configuration and coefficient registers on their writes. Every
gate's test enable is ``scan_enable``. The plan was reviewed before the RTL
was written (design review, PR1 to PR6). The clock tree keeps
``clkbuf_16`` leaves, mends clock nets whose slew the tree builder left too
high, puts balancing delay once ahead of each early branch, and delays the
fit's product registers on purpose (specification, Clocks, modes and
scan).

The findings on release 1.0 were fixed first. The sky130 SRAM models are
the project's own (c7041b3), the stitcher fixes every chain's end (25163e4,
fce954a), the LEF abstract carries antenna areas (250dbc5), CI runs its
independent steps side by side (a8603a2, still over its aim, see CI time
below), and the power figures name both the sign-off's and the Liberty
views' totals (3f4e66e).

Release 1.1 is the layout of ``route-8``, signed off in ``signoff-8``
(SIGNOFF PASS, 29 checks, nothing pending) with the flow at commit 4e87434
and the pending list emptied at 2439005. It is a clean clone of f465600
into an empty build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, which stopped twice after routing on ECO results
(four ``scan_enable`` pins over the slew limit, then 18 register clock
pins over 150 ps at tt). It was started again in the same folder after
each ECO fix, and the stages up to detailed routing ran once (route-8.rst).
``check-ihp``, ``check-reset-x``, ``check-layout-final`` (both modes),
``check-scan`` and ``check-records`` passed in the final ``make signoff``.
``make`` then wrote the views into ``build/ssw_engine/views/``, and
``signoff run signoff/ssw_engine.toml --release`` on the same layout
(commit 2439005) gave ``SIGNOFF PASS ssw_engine: 30 passed``, its record
check passing against ``signoff.csv``, which then held signoff-8's
figures.

The first layout of the gated RTL, ``route-5``, met the power target but
failed hold at the SRAM inputs and clock slew. The causes (the tree
builder's long nets to the SRAM gates, and a buffer that the ECO put on one
of them after its hold repair) and the fixes, judged to global route on its
placement as route-6 and route-7, are in route-5.rst.

Release 1.0
-----------

Release 1.0 is the layout of the closing run ``route-4``, signed off in
``signoff-4`` (SIGNOFF PASS, 29 checks, nothing pending) at commit 54143e3,
with the flow and documents as of commit 4fb220b. ``git checkout 4fb220b``
and ``make signoff`` rebuild it, within the netlist differences that
synthesis left from run to run before 5b68c19 (specification, Flow). Its
views predate the antenna areas in the LEF abstract and the fixed chain
ends. ``signoff run signoff/ssw_engine.toml --release`` on the same layout
(commit e3544b5) gave ``SIGNOFF PASS ssw_engine: 30 passed``, its figures
within 2% of ``signoff.csv``. The hand-off views come from ``make`` on the
same build (``build/ssw_engine/views/``): GDS, LEF abstract, Liberty and
SPEF at ss and ff, netlists with and without supply pins, SDC per mode and
the IHP reference netlist. The integration notes are written for the
integrator, and their list of what the chip must do (no metal fill, the
clocks in phase in shift, the typical-only SRAM view, Liberty models of the
functional mode only) is the part to read first.

RTL freeze
----------

Release 1.0 froze the RTL at commit cf1488c. Release 1.1 changes it for
power, on the evidence of signoff-4's power run (specification, Power):
clock gates on the seven SRAMs, on the delay line, the correlators and the
peak around the crossing windows in ``TRACK``, and on the configuration and
coefficient registers. The plan was reviewed before the RTL was written
(design review, PR1 to PR6). The RTL is frozen again at commit 5ea8f44, and
later commits change the flow, the checks and the documents, not ``rtl/``.
From here an RTL change needs a reason from a report, a review finding or a
failing test, and it is made as a patch under ``eco/`` that ``make``
applies to a copy of the frozen sources.

The carried-Sia miss
--------------------

The frozen RTL has an open functional miss. With a half width ``H`` of 1,
a burst whose first window has its inner positions and its right guard in
one core cycle (``E(j, 0)`` = 1 mod 4) gets the previous burst's ``Sia``
added to its own. Its position is then wrong, and with it its ampos
record, its correction and the learned RRO entry written from it. Its time
is right. The cause is the register
``weighted_amplitude_total <= crossing_accept ? amplitude_sum : sum_ia;``
in ``rtl/ssw_fit.sv``. At that window's close it takes ``sum_ia``, directly
or as row 6 of the amplitude tree, as it stood before ``burst_start``
cleared it. The narrow case of ``tests/cases/limits`` showed it with a
spiral spacing of 3,157 instead of 3,158, and keeps every burst off that
alignment.

The RTL is frozen for release 1.2, so the fault is not fixed there. The
sign-off's bench does not carry a case of it, because with the RTL frozen
such a run could only fail, and the bench already has the twelve runs that
the sign-off allows. ``tests/cases/known_miss/missed`` holds the alignment
(spacing 1,109, the third spiral at ``E(j, 0)`` = 1 mod 4), and ``make
check-known-misses``, part of ``make ci``, shows it. The target passes
while the bench fails on that burst alone (correction 2, the ampos record
of spiral 0 and learned entry 0) and prints ``KNOWN MISS PRESENT``. It
fails if the bench passes, and the case must then move into the bench's
runs. Release 1.3 fixes the fault in ECO 1, a patch
(``eco/rtl/ssw_fit.sv.patch``) that ``make eco1-sources`` applies to a copy
of ``rtl/``.

Mutant survivors
----------------

In signoff-8, signoff-10 and signoff-13 two mutants survive, so 29 of 30
and 19 of 20 are caught (the bars are met). One is the fit reciprocal's
exponent register without reset, which loads a value held at its reset
value during reset, before any reader uses it. The other is the
first-mark condition of the burst's spiral number stuck true, which only
reloads the value already held unless a burst's first window is passed,
and that needs a spacing outside the specification's limits. Both were
argued equivalent in release 1.0.

Seeds 2 and 3 drew nine other survivors in existing logic (design review,
PR4). The two cases of ``tests/cases/limits``, with the smallest and the
largest half width, run as the bench's twelfth run (``+test=missed
+cases=tests/cases/limits``) and catch five of them: the sequencer's
``window_open`` inverted, the peak's held offset loaded in every cycle but
the close, the negative ``Sa`` saturation constant, a select of the sync
correlator's tap 1 and a bit of row 3 of the offset product. The bench now
has the twelve runs that the sign-off allows. With the new run, the
sign-off's mutant check on 090c9e1 caught 29 of 30 and 19 of 20 at the
default seed (as before), 28 and 20 at seed 2 (before: 28 and 18) and 29
and 19 at seed 3 (before: 26 and 19). Writing the narrow case showed the
carried-Sia miss above, which the case avoids.

No case of the locked bench can show the other four:

* ``u_access_reset``'s bypass input stuck at 0 acts only with
  ``test_mode`` high, which the bench never sets. In shift it would hold
  the access-reset flops in reset, but the scan check runs on the netlist,
  not on mutants.
* The bank 1 amplitude-position macro kept selected only repeats its last
  access at idle edges, because its arbiter's access registers change only
  with a request, so it writes the same word again or reads a word that
  nothing takes.
* ``apb_pslverr`` set in the slave's idle cycles never reaches the last
  cycle of an access, the only cycle in which the interface gives it a
  meaning.
* The bridge's write data loaded in every cycle but the setup edge equals
  ``apb_pwdata`` from the edge at which the request rises, since APB3 holds
  the data through the transfer.

The last three change no output in any use that the interface allows.

ECO repair and DRT-1231
-----------------------

The ECO mends slew and capacitance by upsizing drivers on the extraction,
because the repair command could not be run on extracted and estimated
parasitics together (eco-1.rst). A net that upsizing cannot mend gets
buffers midway to its loads or at the centres of their halves, whose wire
no extraction sees until the next round or the electrical check.

An incremental ECO route that stops on a pin without access point
(DRT-1231, on reset pins of nets it was not given in route-3 and route-5)
is run again with those pins' nets routed afresh, up to three times, and
then with every net routed afresh. Route-8 did not meet it. Each of
route-10's and route-11's rounds met it once and passed on the second try,
and so did route-13's first round and route-14's first and third. With the
leaf sizing, route-15's first round met it three times and routed every
net afresh (43 minutes), its second passed on the third try and its third
on the second. The pins are reset pins of flops that no resized cell abuts
(read on route-12's trial database). Why the router finds no access to
them after an ECO was not found.

CI time
-------

CI aims at 20 minutes. A clean clone with an empty HOME on commit a8603a2,
beside other runs at a load average of 2 to 11 on 15 cores, took 1,543 s,
about 26 minutes. Global placement alone takes about 22 of them, and for
all but about 2 minutes it runs on one thread, in the resizer's repair
within its two timing-driven passes. More threads or more steps side by
side cannot bring CI within the aim. The timing-driven passes and the SRAM
pin-edge rows are what keep the placed design within the setup target.

==================================  ===================  ===============================
Step                                ``make ci``, commit  ``make -j3 ci``, commit
                                    4fb220b              a8603a2
==================================  ===================  ===============================
Model unit tests                    1 s                  1 s, beside synthesis
Function checks                     147 s                140 s, beside synthesis
Synthesis                           136 s                133 s
Floorplan, power grid, scan flops   18 s                 16 s
Global placement                    1,422 s              1,298 s
Scan stitching                      7 s                  6 s
Stitched check                      2 s                  3 s, beside the early sign-off
Early sign-off                      88 s                 88 s
Whole run                           1,821 s              1,543 s
Load average during the run         2 to 13              2 to 11
==================================  ===================  ===============================

Both runs were at 8 threads. Global placement follows the load of the
other runs on the machine more than the thread count. Run again at 4
threads from the first run's scan-flop database, at a load average of 2 to
7, it took 1,140 s and wrote a database identical to the one written at 8.
CI pins 8 threads, the count of the release runs, because a layout repeats
exactly only at a fixed thread count. The function checks and the
known-miss check need only the sources and the SRAM abstracts, so ``make
-j3 ci`` runs them beside synthesis, and the stitched check beside the
early sign-off. ``check-known-misses`` builds its
bench with Verilator on 2 threads (``KNOWN_MISS_THREADS``) and then runs it
in under a second. On commit ed10d42 the target took 133 s in all, beside
other runs at a load average of about 17.

The same ``.ci/run`` from clean clones with an empty HOME passed every
time but once:

=======  =======  ====================================================
Commit   Time     Beside
=======  =======  ====================================================
ed5a818  1,665 s  other runs
fe33e5d  1,606 s  other runs
2439005  1,324 s  the release sign-off
ee939b2  1,513 s  release 1.2's run
c575189  1,630 s  a trial run
84e7134  1,806 s  route-13's run and a trial
391b4e6  1,719 s  route-13's sign-off and a trial
683e2f4  1,750 s  route-15's release sign-off and a trial, at a load
                  average of up to 23
85bde4f  1,826 s  no other run on the machine
6b3b861  1,554 s  ECO trials; the first with the ECO's function checks
5a37298  1,531 s  ECO trial fix-5
b22e97f  1,664 s  ECO trial fix-6 and a second CI run
431421e  1,533 s  fix-6's sign-off
e863954  2,001 s  route-16's layout stages
63f322d  1,918 s  route-16's sign-off and trial fix-7
1b28b01  2,006 s  no other run on the machine
22c60b4  1,551 s  route-17's ECO stages
38d29f1  failed   no other run; the sign-off's mutant step on the patched
                  copy stopped at its first bench (``prlimit: failed to
                  execute ...test=peaks.sh: Text file busy``), inside
                  the signoff command's own run of the bench
1c6281a  1,329 s  no other run on the machine; documents only after 38d29f1
5aa7b12  1,272 s  route-19's sign-off
2b111d6  1,197 s  ECO trial fix-21 at 6 threads
cf73b82  1,252 s  route-21's second sign-off (signoff-21f)
64a5777  1,242 s  no other run on the machine
=======  =======  ====================================================
