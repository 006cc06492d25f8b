Route-16: release 1.3
=====================

Route-16 is the release run of release 1.3: release 1.2's layout rebuilt
from a clean clone and the three RTL fixes added to it by functional ECO
(specification, Functional ECO). The clone was made at 1a1cacc into an empty
build folder (``build/`` linked to a new folder under /var/cache), and
``make final gds THREADS=8`` built release 1.2's layout there. That clone
was then brought to 7dc0c6a, which changes nothing that release 1.2's stages
read (their input checksums stayed the same and make ran none of them
again), and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran release
1.2's checks and sign-off and stopped at the ECO's first step, because the
rule that flattens the frozen netlist did not make its folder. After that fix
(63f322d) ``make signoff-eco1 THREADS=8 SIGNOFF_ARGS=--record`` ran the ECO's
stages, checks and sign-off in the same build folder. So the run is not one
uninterrupted ``make signoff``, and the two parts are said apart below.

Release 1.2 rebuilt passed its sign-off again (``SIGNOFF PASS ssw_engine:
29 passed``) and every project check. The ECO's sign-off (signoff-16e)
gave ``SIGNOFF FAIL ssw_engine_eco1 (not signed off): 27 passed; failed:
slack, electrical, goals``, with equivalence, the ``[frozen]`` table, DRC,
LVS, power and IR passing. Setup misses by 0.477 ns on two fit registers,
ten pins of new nets are over the slew limit, and the ECO rerouted 1,479
nets against its goal of 1,450. Of the project's checks, the tree
comparison (+6 ps of mean insertion), the fit's offset (0.299 ns, 1 ps
short), the electrical check and the ECO's time fail. Release 1.3 is not
signed off, and these misses stand in ``signoff/pending``. No release 1.3
views were made and ``--release`` was not run.

Release 1.2 rebuilt
-------------------

The rebuilt layout repeats route-15. Its final database has the same setup
and hold (+0.396 ns at ss, +0.078 ns at ff, ``13_eco`` electrical check),
its ECO rounds met DRT-1231 in the same places (the first round fell back to
routing every net), and ``make signoff`` gave::

    IHP CHECK PASS: 71812 instances, of them 7 IHP SRAMs
    RESET X PASS: no unknown control output
    LAYOUT MEASUREMENT PASS          (func and shift)
    SCAN SHIFT PASS: 8 chains, 799 shift cycles
    RECORDS PASS
    SIGNOFF PASS ssw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout stages took 3 h 0 min, from 04:27 to 07:29, beside a CI run and
trial runs at 4 threads.

ECO
---

The ECO's stages (``make signoff-eco1``, 63f322d) found the same 91 changed
registers and 434 cone cells as the plan (specification, Functional ECO)
and ran three repair rounds:

=============  ========  =====================================================================
Stage          Time      Result
=============  ========  =====================================================================
``14_eco1``    14 min    434 cells added, 441 dead gates swept, 216 new cells upsized in three
                         passes, 106 buffers, 804 nets routed (29 reset nets routed afresh for
                         pin access), first try; extracted setup -0.665 ns, TNS -1.712 ns
``15_eco1``    8 min     15 slew misses mended (5 resized, 10 buffers), setup repaired to
                         +0.019 ns on its estimate (11 cells up, 4 pin swaps), 86 nets routed;
                         extracted -0.419 ns, TNS -0.602 ns
``16_eco1``    7 min     timing repair ran, to -0.075 ns on its estimate (6 cells up, 2 pin
                         swaps), 42 nets routed; extracted -0.479 ns, TNS -0.703 ns
``17_eco1``    9 min     timing repair crashed OpenROAD, round run again slew only (1 cell
                         resized), 12 nets routed; extracted -0.477 ns, TNS -0.697 ns,
                         ``Electrical: 10 pins over slew, 0 over capacitance``
final, GDS     2 min     from ``17_eco1``
=============  ========  =====================================================================

The stages took 2,468 s from the cone list to the final database, against
the specification's 1,800 s, beside trial fix-7 at 4 threads and a CI run.
Hold stayed at +0.078 ns at ff in every round, and no hold cell was added.

The ECO's checks and sign-off gave::

    FAILED: check-eco1-electrical     10 pins over slew on the last extraction
    IHP CHECK PASS: 71856 instances, of them 7 IHP SRAMs
    RESET X PASS: no unknown control output
    LAYOUT MEASUREMENT FAIL: 1 over the limit, 0 not measured   (func and shift)
        Designed late registers, 114, min / max after the mean, ns core_clk  slow  0.3-0.5 MISS   0.299 / 0.337
    FAILED: check-eco1-layout-final
    FAILED: check-eco1-tree           (not run, since it follows check-eco1-layout-final)
    SCAN SHIFT PASS: 8 chains, 799 shift cycles
    RECORDS PASS
    ECO1 FROZEN MISS PRESENT: ... and nowhere else
    ECO layout stages: 2468 s from the cone list to the final database (limit 1800 s)
    FAILED: check-eco1-time
    FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 10 pins over; worst eco1_201/B1 0.8456 ns (at most 0.75)
    FAIL  slack        44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.47663 ns (at least 0), u_peak/crossing_index[0]$_DFFE_PN0P_/Q
        to u_fit/weighted_amplitude_total[21]$_DFFE_PN0P_/D; 2 of 8296 endpoints miss, by 0.6968 ns in all
    FAIL  goals        5 of 6 items passed
        fail nets_rerouted: 1479 (at most 1450)
    SIGNOFF FAIL ssw_engine_eco1 (not signed off): 27 passed; failed: slack, electrical, goals;
        not applicable: rebuilt, levels, faults, record

The tree comparison, run by hand on the two measurements after the run
(``compare_tree.py``, as ``check-eco1-tree`` runs it), gave::

    core_clk mean insertion, ns                           3.437    3.443   +0.006 FAIL
    core_clk skew, designed late registers apart, ns      0.354    0.354   +0.000 pass
    fit registers after the mean, earliest, ns            0.301    0.299   -0.002 pass
    fit registers after the mean, latest, ns              0.339    0.337   -0.002 pass
    TREE COMPARISON FAIL: a figure moved by more than 0.005 ns

The ECO edits no clock cell or clock net, so the 2 to 6 ps come from the
extraction of the clock nets beside the new wires. Route-15's fit was 1 ps
inside its bound, and the open items of release 1.2 said that another
layout might miss it.

=========================  ==================  ==================  ========================
Figure                     route-15 (1.2)      route-16 ECO        ECO target
=========================  ==================  ==================  ========================
setup WNS at ss            +0.396 ns           -0.477 ns (2        0
                                               endpoints, TNS
                                               -0.697 ns)
hold at ff                 +0.078 ns           +0.078 ns           0.05 ns
pins over slew             0                   10 (worst 0.846 ns  0
                                               at ``eco1_201``)
``cells_added``            --                  551                 at most 868
``cells_removed``          --                  441 (the swept      listed in the swept
                                               gates)              list
``cells_moved``            --                  0                   0
``nets_rerouted``          --                  1,479               at most 1,450
``power_mw``               65.86               65.92               at most 66.19
clock network power        7.63 mW (group)     7.66 mW (group)     --
IR drop                    0.24%               0.24% (4.38 mV)     3%
DRC, LVS                   pass                pass, 0 violations  pass
synthesized cells          45,869              45,941              --
=========================  ==================  ==================  ========================

``runs/signoff.csv`` holds the ECO's 15 figures from this run (``--record``),
and ``runs/ssw_engine_eco1_layout.png`` is the picture of its GDS (``make
eco1-picture``).

Trial fix-7
-----------

While route-16 signed off release 1.2, the same ECO stages ran at 4 threads
on a copy of route-16's final database (build folder of the working
checkout, commit 7dc0c6a). They gave the same patch as route-16 and ran
about 25 minutes ahead of it:

=============  ===================================  ====================================
Round          Its repair's own estimate            Its extraction (setup WNS, TNS)
=============  ===================================  ====================================
``14_eco1``    434 cells added, 441 swept, 106      -0.665 ns, -1.712 ns
               buffers, 804 nets routed
``15_eco1``    +0.019 ns after the timing repair    -0.419 ns, -0.602 ns
``16_eco1``    -0.075 ns (6 cells up, 2 pin swaps)  -0.479 ns, -0.703 ns
``17_eco1``    timing repair crashed, slew only     -0.477 ns, -0.697 ns, 10 pins over
                                                    the slew limit
=============  ===================================  ====================================

The worst path on ``14_eco1``'s extraction runs from
``u_peak/crossing_index[0]`` through six cells of the frozen amplitude tree
(``and2_1``, two ``maj3_1``, ``a22o_1``, ``a211oi_1``, ``xnor2_1``), whose
nets the cone reuses, and eleven new cells to
``u_fit/weighted_amplitude_total[21]``. The launching register is clocked
3.61 ns after the edge and the capturing one 3.24 ns, so the frozen tree
costs the path 0.37 ns of skew, and the new cells come from synthesis at
their smallest drives (an ``xor3_1`` at 1.13 ns, two ``maj3_1`` at about
1.0 ns each)::

    4.474 v u_peak/crossing_index[0]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
    9.417 ^ u_fit/u_amplitude_tree/_568_/Y (sky130_fd_sc_hd__xnor2_1)
   10.957 v eco1_83/X (sky130_fd_sc_hd__xor3_1)
   13.378 v eco1_139/X (sky130_fd_sc_hd__maj3_1)
   16.233 v u_fit/weighted_amplitude_total[21]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)
   -0.665   slack (VIOLATED)

Each round's repair reaches close to zero on its own estimate and loses
about 0.4 ns once the changed nets are routed and extracted. Legalization
does not explain it: the repaired cells moved 22.7 um at most (total
115 um). The estimate gives the changed nets the placement wire model and
the extraction uses the kit's maximum rules, and that difference was not
measured net by net. The second round's timing repair ran this time; the
third round's crashed OpenROAD with the trace of fix-5
(``grt::GlobalRouter::addDirtyNet`` from ``rsz::SizeUpMove``), right after
its ``repair_design`` had resized one cell, and ran again slew only.

What went unchecked
-------------------

The ECO's views were made only as far as ``check-eco1-layout-final``
needs them, and ``make`` for the hand-off views and ``signoff run
--release`` were not run, since the ECO is not signed off. The run is not one
uninterrupted ``make signoff`` (see above). The loss of about 0.4 ns
between each repair's estimate and the routed extraction was not traced net
by net, and the cause of OpenROAD's crash was not looked into. The ECO
stage times were measured beside other runs.
