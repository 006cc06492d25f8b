Route-18: release 1.3, ECO with guides on the pins' box
=======================================================

Route-18 is the third release run of release 1.3. It runs the ECO flow of
a122508, which gives every net that an ECO stage routes again and whose
global-route guides detour the gcells of its pins' box as guides, and runs
``repair_design`` twice in each round (run record fix-17). As in route-17,
a copy of route-16's build folder (release 1.2 rebuilt from a clean clone
and signed off again) was brought to the commit, the cone list was removed
so that the ECO's time counts from its first step, and ``make signoff-eco1
THREADS=8 SIGNOFF_ARGS=--record`` ran the ECO's stages, its checks and its
sign-off in one go, beside trial fix-22 at 6 threads. It reproduced trial
fix-18 figure for figure.

The ECO's sign-off (signoff-18e) gave ``SIGNOFF FAIL ssw_engine_eco1 (not
signed off): 29 passed; failed: goals``. Setup (+0.145 ns), hold, slew,
equivalence, the ``[frozen]`` table, DRC, LVS, power and IR pass. The ECO
rerouted 1,464 nets against its goal of 1,450. Of the project's checks the
fit's offset (0.299 ns) and the ECO's time (2,004 s) fail.

ECO stages
----------

=============  ========  =====================================================================
Stage          Time      Result
=============  ========  =====================================================================
``14_eco1``    11 min    as route-17 up to the route: setup on release 1.2's extraction
                         -0.253 ns, repaired to +0.110 ns; 804 nets routed (264 of them
                         routed before, 29 reset nets for pin access), 81 given their pins'
                         box as guides; extracted -0.229 ns, TNS -0.486 ns, 70 pins over
                         slew
``15_eco1``    8 min     16 slew misses mended (7 resized, 10 buffers); setup repaired to
                         +0.120 ns; 84 nets routed, 47 with box guides; extracted
                         -0.048 ns, 16 pins over slew
``16_eco1``    7 min     slew mended in two passes (4 resized, a buffer); setup repaired to
                         +0.148 ns; 33 nets routed, 22 with box guides; extracted
                         +0.140 ns, 12 pins over slew
``17_eco1``    6 min     slew only: two cells resized, 16 nets routed, 12 with box guides;
                         extracted +0.145 ns, ``Electrical: 0 pins over slew, 0 over
                         capacitance``
final, GDS     2 min     from ``17_eco1``
=============  ========  =====================================================================

The stages took 2,004 s from the cone list to the final database
(route-17 2,505 s). Hold stayed at +0.078 ns at ff.

Checks
------

::

    IHP CHECK PASS: 71856 instances, of them 7 IHP SRAMs
    RESET X PASS: no unknown control output
    LAYOUT MEASUREMENT FAIL: 1 over the limit, 0 not measured   (func and shift)
        Designed late registers, 114, min / max after the mean, ns core_clk  slow  0.3-0.5 MISS   0.299 / 0.337
    FAILED: check-eco1-layout-final
    SCAN SHIFT PASS: 8 chains, 799 shift cycles
    RECORDS PASS
    ECO1 FROZEN MISS PRESENT: ... and nowhere else
    ECO layout stages: 2004 s from the cone list to the final database (limit 1800 s)
    FAILED: check-eco1-time

``check-eco1-electrical`` passed. The tree comparison, run by hand on the
two measurements since ``check-eco1-tree`` waits for
``check-eco1-layout-final``, passed::

    core_clk mean insertion, ns                           3.437    3.441   +0.004 pass
    core_clk skew, designed late registers apart, ns      0.354    0.358   +0.004 pass
    fit registers after the mean, earliest, ns            0.301    0.299   -0.002 pass
    fit registers after the mean, latest, ns              0.339    0.337   -0.002 pass
    TREE COMPARISON PASS: every figure within 0.005 ns of the start database's

The sign-off gave::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  frozen       9 of 9 items passed
    FAIL  goals        5 of 6 items passed
            fail nets_rerouted: 1464 (at most 1450)
    SIGNOFF FAIL ssw_engine_eco1 (not signed off): 29 passed; failed: goals;
        not applicable: rebuilt, levels, faults, record

with ``cells_added`` 553, ``cells_resized`` 2 and ``power_mw`` 65.92.

What went unchecked
-------------------

The run starts from route-16's release 1.2 layout, and its stage times were
taken beside trial fix-22. No release 1.3 views were made and ``signoff
run --release`` was not run.
