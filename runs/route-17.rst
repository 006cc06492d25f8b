Route-17: release 1.3, ECO with the setup repair on the extraction
=================================================================

Route-17 is the second release run of release 1.3. It runs the ECO flow of
22c60b4, which repairs setup in the patch on release 1.2's extraction and in
two rounds on the ECO's own extraction (specification, Functional ECO; run
record fix-8), on route-16's release 1.2 layout. Route-16's build folder
(release 1.2 rebuilt from a clean clone of 1a1cacc and signed off again) was
brought to 22c60b4, which changes none of release 1.2's inputs, the cone
list was removed so that the ECO's time counts from its first step, and
``make signoff-eco1 THREADS=8 SIGNOFF_ARGS=--record`` ran the ECO's stages,
its checks and its sign-off in one go, beside a CI run. The run therefore
reuses route-16's release 1.2 layout and does not build release 1.2 again.

The ECO's sign-off (signoff-17e) gave ``SIGNOFF FAIL ssw_engine_eco1 (not
signed off): 28 passed; failed: electrical, goals``. Setup now passes at
+0.030 ns (route-16 -0.477 ns), with hold, equivalence, the ``[frozen]``
table, DRC, LVS, power and IR. Six pins of two new nets are over the slew
limit, and the ECO rerouted 1,469 nets against its goal of 1,450. Of the
project's checks, the electrical check, the fit's offset (0.299 ns, 1 ps
short), the tree comparison (+7 ps of mean insertion) and the ECO's time
fail. Release 1.3 is not signed off, and these misses stand in
``signoff/pending``.

ECO stages
----------

The cone list came out as route-16's (91 changed registers, 434 cone
cells, 212 frozen nets reused, the file identical), and the stages gave
exactly the figures of trial fix-15:

=============  ========  =====================================================================
Stage          Time      Result
=============  ========  =====================================================================
``14_eco1``    14 min    434 cells added, 441 gates swept, 216 new cells upsized, 106 buffers;
                         setup on release 1.2's extraction -0.253 ns, repaired to +0.110 ns
                         in four passes; 804 nets routed (29 reset nets afresh for pin access);
                         extracted -0.443 ns, TNS -0.861 ns (route-16 -0.665 ns)
``15_eco1``    8 min     15 slew misses mended (6 resized, 10 buffers); setup repaired on the
                         extraction to +0.108 ns in three passes; 79 nets routed; extracted
                         -0.054 ns, TNS -0.106 ns
``16_eco1``    10 min    3 slew misses mended (3 resized); setup repaired to +0.076 ns, one
                         start cell resized in place; 32 nets routed; extracted +0.041 ns,
                         TNS 0, 12 pins over slew
``17_eco1``    7 min     slew only: two cells resized and a buffer, 15 nets routed; extracted
                         +0.030 ns, ``Electrical: 6 pins over slew, 0 over capacitance``
final, GDS     1 min     from ``17_eco1``
=============  ========  =====================================================================

The stages took 2,505 s from the cone list to the final database (route-16
2,468 s). Hold stayed at +0.078 ns at ff in every round. The six pins over
slew are on two nets that the slew round routed again: ``eco1_168`` at
1.14 ns and ``eco1_259`` at 0.76 ns, against the limit of 0.75 ns.

Checks
------

The ECO's own checks gave::

    FAILED: check-eco1-electrical     6 pins over slew on the last extraction
    IHP CHECK PASS: 71856 instances, of them 7 IHP SRAMs
    RESET X PASS: no unknown control output
    LAYOUT MEASUREMENT FAIL: 1 over the limit, 0 not measured   (func and shift)
        Designed late registers, 114, min / max after the mean, ns core_clk  slow  0.3-0.5 MISS   0.299 / 0.337
    FAILED: check-eco1-layout-final
    SCAN SHIFT PASS: 8 chains, 799 shift cycles
    RECORDS PASS
    ECO1 FROZEN MISS PRESENT: ... and nowhere else
    ECO layout stages: 2505 s from the cone list to the final database (limit 1800 s)
    FAILED: check-eco1-time

``check-eco1-tree`` does not run when ``check-eco1-layout-final`` fails.
Run by hand on the two measurements after the run, as the target runs it::

    core_clk mean insertion, ns                           3.437    3.444   +0.007 FAIL
    core_clk skew, designed late registers apart, ns      0.354    0.353   -0.001 pass
    fit registers after the mean, earliest, ns            0.301    0.299   -0.002 pass
    fit registers after the mean, latest, ns              0.339    0.337   -0.002 pass
    TREE COMPARISON FAIL: a figure moved by more than 0.005 ns

As in route-16, no clock cell or clock net is edited, and the figures move
with the extraction of the clock nets beside the ECO's new wires.

The sign-off gave::

    PASS  slack        45 of 45 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 6 pins over; worst eco1_167/A 1.138 ns (at most 0.75), eco1_168/X 1.138 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 6 pins over; worst eco1_167/A 1.138 ns (at most 0.75), eco1_168/X 1.138 ns (at most 0.75)
    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  goals        5 of 6 items passed
            fail nets_rerouted: 1469 (at most 1450)
    SIGNOFF FAIL ssw_engine_eco1 (not signed off): 28 passed; failed: electrical, goals;
        not applicable: rebuilt, levels, faults, record

=========================  ==================  ==================  ==================  ===============
Figure                     route-15 (1.2)      route-16 ECO        route-17 ECO        ECO target
=========================  ==================  ==================  ==================  ===============
setup WNS at ss            +0.396 ns           -0.477 ns           +0.030 ns           0
hold at ff                 +0.078 ns           +0.078 ns           +0.078 ns           0.05 ns
pins over slew             0                   10 (0.846 ns)       6 (1.138 ns)        0
``cells_added``            --                  551                 552                 at most 868
``cells_removed``          --                  441                 441                 the swept list
``cells_moved``            --                  0                   0                   0
``nets_rerouted``          --                  1,479               1,469               at most 1,450
``power_mw``               65.86               65.92               65.92               at most 66.19
clock network power        7.63 mW (group)     7.66 mW (group)     7.66 mW (group)     --
IR drop                    0.24%               0.24%               0.24% (4.38 mV)     3%
core_clk mean insertion    3.437 ns            3.443 ns            3.444 ns            within 5 ps
fit, earliest after mean   0.301 ns            0.299 ns            0.299 ns            0.3 to 0.5 ns
ECO layout stages          --                  2,468 s             2,505 s             1,800 s
=========================  ==================  ==================  ==================  ===============

``runs/signoff.csv`` holds the ECO's 15 figures from this run (``--record``),
and ``runs/ssw_engine_eco1_layout.png`` is the picture of its GDS (``make
eco1-picture``).

What went unchecked
-------------------

The run starts from route-16's release 1.2 layout and is not one
uninterrupted ``make signoff`` from a clean clone. The ECO stage times were
measured beside a CI run. No release 1.3 views were made and ``signoff run
--release`` was not run, since the ECO is not signed off.
