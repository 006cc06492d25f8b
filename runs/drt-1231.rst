DRT-1231: reset pins in the incremental ECO route
=================================================

Every ECO round of route-15 stopped at least once in the incremental
detailed route on a flop's reset pin without access point, and the first
round fell back to routing every net (runs/route-15.rst). We copied
route-15's databases (``10_routed``, ``11_eco`` and ``12_eco`` with their
extractions) to a scratch folder and ran the rounds there with
``flow/sky130/eco.tcl`` as on main, at 4 threads, with two ``write_db``
lines added to keep the database before and after the legalization. The
flow scripts on main were not changed.

The first round from ``10_routed`` stopped where route-15's first try did,
on the same two pins and at the same point of the first iteration::

    ECO: 324 cells added or resized
    ECO: 417 nets to route again, 387 routed ones among them
        Completing 70% with 1015 violations.
    [ERROR DRT-1231] Pin u_coefficients/prbs\[28\]$_DFFE_PN0P_/RESET_B does not have access point
        Completing 80% with 1413 violations.
    [ERROR DRT-1231] Pin u_peak/g_product_row\[5\].high_digit\[0\]$_DFF_PN0_/RESET_B does not have access point

Cause
-----

The ECO's edits do not cause it. An incremental route of ``10_routed``
with nothing changed (``read_db``, the ECO's layer adjustments,
``global_route -congestion_iterations 50`` and the ECO's
``detailed_route`` line, no wire destroyed) stopped on the same two pins
after 6 minutes. Before and after the round's edits and legalization the
four pins of route-15's first round kept their cell, site and orientation
(``MX``) and the same three preferred access points (as the router wrote
them into ``10_routed`` and into the fixed first round below). The router
counted the same 6 standard cell pins without access point
(``#stdCellPinNoAp = 6``) in every run, the full route included. Within
20 um of these pins the round changed only three resized clock leaves and
one new ``buf_8``, none of them in the flop's row or abutting it.

The RESET_B pin of ``sdfrtp`` is a met1 bar 3.73 um long. On
``u_coefficients/prbs[28]`` it runs from x = 237.825 to 241.555 um, and
its access points lie at x = 237.97, 241.27 and 241.41 um. The reset net
was routed on met1 along the bar, and its wire has a segment end on the
bar at x = 241.500 um. That is gcell line 35 (gcells of 6.9 um), which is
the edge of a 7-gcell worker of the router's first iteration. The router
takes up a routed net again in each worker from its wires, and every pin
that such a wire ends on inside the worker must have an access point
there, or it stops on DRT-1231. The worker east of x = 241.5 um holds the
wire's end but none of the pin's access points.

Every pin that stopped route-15's rounds is of this kind:

==========================================  ==============  ==========  ==========================
Pin (RESET_B)                               Database        End (um)    Worker edge
==========================================  ==============  ==========  ==========================
``u_coefficients/prbs[28]``                 ``10_routed``   x 241.500   gcell 35, first iteration
``u_peak/g_product_row[5].high_digit[0]``   ``10_routed``   x 1304.100  gcell 189, first iteration
``u_fit/time_without[36]``                  ``10_routed``   x 1124.700  gcell 163, third iteration
``u_fit/time_without[31]``                  ``10_routed``   x 1124.700  gcell 163, third iteration
``g_port[5].u_arbiter/mem_write_data[10]``  ``11_eco``      x 2366.700  gcell 343, first iteration
``u_fit/position_raw[13]``                  ``11_eco``      x 1690.500  gcell 245, first iteration
``u_fit/position_raw[6]``                   ``12_eco``      x 1690.500  gcell 245, first iteration
==========================================  ==============  ==========  ==========================

The first iteration's workers have their edges at multiples of 7 gcells,
and the third iteration's are shifted by 5 gcells. The first iteration
visits every worker, so a trapped pin on one of its edges stops every
incremental route of that database. A later iteration visits only the
workers with violations. Each try stops on the first one or two trapped
pins that it meets, so three tries were not enough for the 34 trapped nets
of ``10_routed``. The leaf sizing does not make these pins. It gives the
first round more nets to route, and so more iterations over more workers,
which then reach more of them. Route-14's rounds were not run again to
measure that.

The router is at fault in that it stops on a legal routed wire. It could
instead leave the pin to the worker that holds its access points. The
reproduction above needs only route-15's ``10_routed.odb`` and the
commands named, with ``set_routing_layers -signal met1-met4 -clock
met3-met4`` as the layout stages set it. The free site that the round
keeps on each side of a changed cell plays no part here, since the
reproduction changes no cell.

Fix
---

``flow/sky130/access_traps.tcl`` finds the nets that the incremental route cannot take up
again and routes them afresh, as the Makefile's second and third tries do
for the pins that they are told about. For every routed net it takes each
segment end of the wire that lies on a pin of the same net and is not a
via. If a gcell line across that pin can separate the end from all of the
pin's preferred access points, the net is routed again. The preferred
access points stand in for all of them, so the test finds more nets than
need it (vias apart, below). For these trials it was sourced in a copy of
``eco.tcl`` just ahead of ``set destroyed 0``, where ``dirty`` holds every
other net to route again, and it takes 16 s. Release 1.2's ``eco.tcl``
stays as it is, so that ``make`` rebuilds route-15. The functional ECO's
stages (``eco1_patch.tcl`` and ``eco1_repair.tcl``) source it at the same
point.

On the three databases it named 34, 31 and 30 nets, all of them reset
nets, and among them every pin of the table above. Each round, run with the fix
on route-15's own input, routed incrementally at the first try:

=====================================  =============  =============  =============
Round (input)                          1 (10_routed)  2 (11_eco)     3 (12_eco)
=====================================  =============  =============  =============
Route-15, tries with DRT-1231          3, then full   2              1
Route-15, round time, 8 threads        43 min         24 min         21 min
Cells added or resized                 324            23             33
Nets named by the fix                  34             31             30
Nets to route again (route-15, 1st)    417            47             45
Nets to route again (with the fix)     451            78             75
DRT-1231 with the fix                  none           none           none
Detailed route violations at the end   0              0              0
Antenna diodes, violations left        6, 0           3, 0           9, 0
Round time with the fix, 4 threads     23.7 min       23.2 min       24.0 min
=====================================  =============  =============  =============

The rounds with the fix ran ``eco.tcl`` to its end (filler, placement,
supply and constraint checks) with exit status 0, and left their DRC
reports empty. Rounds 2 and 3 ran side by side. Most of a round's time is
its four detailed routes, each of which runs pin access again (2 to 3
minutes at 4 threads). Route-15's last, passing tries of rounds 2 and 3
took 14 and 15 minutes at 8 threads, and its earlier tries 4 to 6 minutes
each, so at 8 threads the fix should save about the time of the failed
tries, and the whole full route in the first round. A round with the fix
was not timed at 8 threads.

What went unchecked
-------------------

- The detailed routes after the antenna repair, in the same session, are
  not scanned. The fixed first round's own output still holds 15 nets of
  the same kind, made by its new wires. None stopped those routes here, and
  the next round's scan routes them again. The Makefile's retry stays as it
  is for this case.
- A via on a pin is taken to stand on one of the pin's access points.
- The rounds with the fix were not extracted, timed or signed off, and
  rounds 2 and 3 started from route-15's databases, not from the fixed
  first round.
- The fix was tried at 4 threads only, and the router's worker edges were
  inferred from the positions of the failing ends, not read from the
  router.
