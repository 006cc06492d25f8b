fix-5: new cells on the freed places
====================================

fix-5 ran ``make eco1`` on a copy of route-15's final database at 8
threads (build folder ``eco1d``) at 5a37298, with the cut at frozen nets,
each new cell started on the nearest place freed by the swept gates and one
free site beside it. The second repair round (``16_eco1``) was run at the
commit of this record.

Stages
------

=================  ============  ==========================================================
Stage              Wall time     Outcome
=================  ============  ==========================================================
``14_eco1``        10.8 min      337 cells added, 339 swept, 96, 38 and 21 new cells
                                 upsized, 66 buffers, 538 nets routed (29 reset nets named
                                 by ``access_traps.tcl`` among them), first try, 6 diodes
``15_eco1``        9.1 min       repair on the extraction: 13 slew misses (7 resized, 6
                                 buffers), 3 setup endpoints; 1 start cell resized in place
                                 and 1 given its old size back; 86 nets routed, 1 diode
``16_eco1``        about 5 min   its timing repair stopped on a segmentation fault in the
                                 global router's callback of a cell swap, twice, also
                                 without size-up moves; run again mending slew only (8
                                 cells resized, 32 nets routed)
=================  ============  ==========================================================

The fault's trace::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

Timing and slew on each stage's own extraction, at ss for setup and ff for
hold:

=========================  ==============  =============  =====  =====================
Database                   Setup WNS (ns)  TNS (ns)       Hold   Pins over slew limit
=========================  ==============  =============  =====  =====================
route-15 (start)           +0.396          0.00           0.078  0
``14_eco1``                -0.610          -1.70          0.078  --
``15_eco1``                -0.311          -0.31          0.078  29 on 7 new nets
``16_eco1``                -0.327          -0.33          0.078  2 on 1 new net
=========================  ==============  =============  =====  =====================

The worst endpoint is a ``weighted_amplitude_total`` register, and the two
pins over slew are ``eco1_92/X`` and ``eco1_91/A`` (1.08 ns against 0.75 ns).
The electrical check stopped the flow there, so no final database, GDS,
project check or sign-off exists for fix-5.

Figures against the ECO's targets: 416 cells added (7 of them diodes)
against at most 674, 339 start cells swept, all listed in
``signoff/ssw_engine_eco1.swept.toml``, no hold cell added or swept, and
the three stages took about 25 minutes without extraction (run one at a
time, not in one ``make`` call). Start cells were locked in every
legalization, but the ``frozen`` check, which would confirm that none moved,
was not run.

fix-6
-----

fix-6 ran ``15_eco1`` again on fix-5's patch with the setup repair aimed
at 0.4 ns on the 23 changed registers alone (every other endpoint cut from
the repair for that session), since fix-5's routed repair had lost 0.39 ns
against its estimate. The repair reached +0.004 ns on its estimate, with 17
cells resized and 6 pins swapped, and the routed round came out at
-0.327 ns (TNS -0.950 ns), no better than fix-5's, and its slew-only second
round ended at -0.335 ns (TNS -0.610 ns) with 5 pins over the slew limit.
The change was taken out again. fix-6 also showed that the slew-only setting of the second round
reached the first round too when both were built in one call, which
4d78e7b fixes.

Sign-off of fix-6's database
----------------------------

To see every other check, fix-6's ``16_eco1`` was written out as a final
database and GDS past its failing electrical check (by hand, in the trial's
build folder), and signed off with the ECO's configuration against
route-15's final database::

    signoff run signoff/ssw_engine_eco1.toml -D layout=build/eco1d \
        -D start=<route-15's build> --out build/signoff/eco1_fix6
    SIGNOFF FAIL ssw_engine_eco1 (not signed off): 28 passed; failed: slack, electrical, record

=========================  ===========================================================
Check or figure            Result
=========================  ===========================================================
equiv, rtl, gatesim        pass: the layout's netlist equals the patched synthesis
frozen                     pass, 9 items: ports, pins, pin order, outline, clock tree,
                           placement (339 swept gates listed), met5 and via4
``cells_added``            410 (goal at most 674); ``cells_removed`` 339,
                           ``cells_resized`` 1, ``cells_moved`` 0
``nets_rerouted``          995
``power_mw``               65.897 (goal at most 66.19; route-15 65.86)
slack                      setup -0.335 ns at ss (func), 2 of 8,296 endpoints, TNS
                           -0.610 ns, from ``u_peak/crossing_index[0]`` to
                           ``u_fit/weighted_amplitude_total[20]``; hold +0.078 ns at ff,
                           +0.133 at tt, +0.278 at ss, as route-15
electrical                 5 pins over the 0.75 ns slew limit at ss, worst
                           ``eco1_168/B`` 0.894 ns
clock arrival, slew        core_clk mean 3.441 ns at ss (route-15 3.44), clock pins at most
                           116.9 ps at tt (route-15 117.1)
DRC, LVS, routing,         pass, 0 DRC violations, IR drop 0.24%
antenna, IR
record                     error: ``runs/signoff.csv`` has no row for the ECO's
                           configuration yet (a release run records it)
=========================  ===========================================================

What went unchecked
-------------------

The project's own checks (tree comparison, scan shift, records, reset) were
not run on an ECO database, and the sign-off above is of a database that
failed the flow's electrical check. The stage times were not measured in one
run. The cause of the segmentation fault was not looked into.
