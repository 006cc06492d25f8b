fix-1: the carried-Sia ECO cut at frozen nets
=============================================

The first trials of the functional ECO ran ``make eco1`` on a copy of
route-15's final database (``ECO_START`` and ``ECO_FROZEN_NETLIST`` pointed
at route-15's build), at 8 threads, between 6b3b861 and the commit of this
record. The cone step then cut the new cones at any frozen net whose 8,192
random values matched, so the cones reused nets inside the frozen amplitude
tree.

Cones and patch
---------------

::

    ECO cones: 23 changed registers (23 pins), 337 cells in their new cones, 89 frozen nets reused
    ECO: 337 cells added, 23 register inputs moved to them
    ECO: 339 dead gates swept

Only the 23 ``weighted_amplitude_total`` registers changed, as expected.

Routing
-------

The patch stage was run six times before it routed, each time for a cause
found in its log:

========================================  ==========================================  ===================================
Try                                       Outcome                                     Change for the next try
========================================  ==========================================  ===================================
routing stage's layer adjustments         GRT-0116, 204 cells of the global grid      adjustments 0.15, 0.15, 0.1, 0.05
(0.5 to 0.15)                             over capacity by 1 to 4 tracks in the fit
0.15 to 0.05, ``-allow_congestion``       DRT-1231 on                                 retry with the pin's net routed
                                          ``u_fit/time_without[31]/RESET_B``          afresh (as release 1.2's rounds)
the same, electrical repair on the        routed to 0 violations, then DRT-0352       adjustments 0.1 to 0, two free
estimate (251 buffers)                    (guides congested) in the route after the   sites beside new cells
                                          antenna repair
0.1 to 0                                  410 violations after six passes; stopped    back to 0.15 to 0.05, kept two
                                                                                      sites
0.15 to 0.05, two free sites              routed, antennas mended in three rounds,    run from a copy of the checkout
                                          then lost at its end (the script was
                                          edited while the stage ran)
0.15 to 0.05, new cells upsized first     routed at the first try, 0 violations,      none
(218 buffers), reset nets found by        antennas mended in three rounds (54, 7
``access_traps.tcl`` (29) routed afresh   and 1 diodes), 21 minutes
========================================  ==========================================  ===================================

Timing
------

The extraction of the routed patch gave::

    worst slack max -7.923
    worst slack min 0.078
    tns max -100.703

The worst path runs from ``u_peak/crossing_index[3]`` through five cells of
the frozen amplitude tree (``u_fit/u_amplitude_tree/_516_`` to ``_559_``),
which the cut had reused, into the new cells of the adder. Two new cells
drive long nets at their smallest drives: ``eco1_48`` (``nand2_1``) 0.174 pF
with a 2.75 ns slew and ``eco1_70`` (``nor4_4``) 0.096 pF with 2.17 ns. The
repair stage then stopped on ODB-0372, since ``repair_timing`` tried to
rebuffer a net of that path that was marked do not touch.

Diagnosis
---------

Two faults of the plan made the new cells scatter. Each new cell started
at the centre of every placed pin on its nets, which for an input on a
shared net counted all that net's other loads, wherever they were on the
die. And the cut at frozen nets tied the new cells to cells of the frozen
tree in the fit's crowded area, so the legalizer put them up to 103 um away
from their pins' centre and the paths crossed between the two.

Fix
---

A new cell now starts at the centre of the drivers of its inputs and the
loads of its outputs, its drive is raised where its output slews over
0.5 ns on the estimate before ``repair_design`` runs, and the timing repair
marks start cells, not nets, do not touch. fix-2 also cut the cones at
registers only, which overflowed the fit's area (run record fix-2), so
fix-3 keeps fix-1's cut with the other fixes.

What went unchecked
-------------------

No extraction after repair, sign-off or project check was run on fix-1,
and its databases were not kept.
