fix-3 and fix-4: the cut at frozen nets with compact starts
===========================================================

fix-3 ran ``make eco1`` on a copy of route-15's final database at 8
threads (build folder ``eco1c``), with fix-1's cut at frozen nets and
fix-2's start positions, upsizing and repair marks (commit f0b3640 less the
antenna loop's stop). fix-4 ran ``15_eco1`` again on fix-3's routed patch,
with the timing repair unmarked and start cells resized only in place.

Patch
-----

::

    ECO: 337 cells added, 23 register inputs moved to them
    ECO: 339 dead gates swept
    ECO: new cells legalized up to 105.4 um from their pins' centre
    ECO: 139 new cells upsized
    ECO: 140 buffers added by the electrical repair
    ECO: 612 nets to route, 135 of them routed before

The global route left one cell of its grid over capacity. The detailed route
reached 0 violations in its ninth pass, the antenna repair put 29 diodes
on 26 nets, and two more rounds found nothing to repair but ran the detailed
route again all the same (the loop now stops when ``check_antennas`` finds
nothing). The stage took 22 minutes, at the first try: the 29 reset nets that
``access_traps.tcl`` named were routed afresh, and no DRT-1231 came.

Timing
------

On the patch's extraction the worst setup slack was -3.802 ns (TNS
-44.7 ns, 13 endpoints, all ``weighted_amplitude_total``), and hold +0.078 ns,
release 1.2's. The worst path runs through the frozen amplitude tree to
9.3 ns and then through new cells that drive 0.06 to 0.14 pF each
(``eco1_171``, a ``maj3_1``, 1.34 ns; ``eco1_237``, a ``nor3_2``, 2.0 ns of
slew).

fix-3's repair stopped at the first setup repair (ODB-0370: the repair would
have moved a pin of a start cell marked do not touch). In fix-4 the repair
ran unmarked::

    ECO repair: 4 start cells resized in place, 9 given their old size back
    worst slack max -1.093
    ECO repair: 141 cells added or resized
    ECO repair: 304 nets to route again

Routed and extracted again, ``15_eco1`` missed setup by 4.130 ns (TNS
-37.7 ns) and had 206 pins over the 0.75 ns slew limit and 7 over their
capacitance, all on the new nets, so the electrical check stopped the run.

Diagnosis
---------

The new cells start at their pins' centre, in the middle of the fit's
densest rows, and the legalizer then spreads them, with two free sites each,
up to 105 um away. Their nets come out several times longer once routed than
the placement estimate, which both repairs read, and the timing repair
cannot see that.

Fix
---

fix-5 starts each new cell at the free place nearest its pins' centre
among the places of the swept gates, where the frozen cone met timing, with
one free site beside each new cell.

What went unchecked
-------------------

No sign-off or project check was run on fix-3 or fix-4. fix-3's patch log
was overwritten by a later start of the stage; the figures above were read
from it before.
