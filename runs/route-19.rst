Route-19: release 1.3, nets that only lost loads cut back
=========================================================

Route-19 is the fourth release run of release 1.3. It runs the ECO flow of
5aa7b12: route-18's, and in the patch a net that only lost loads to the
sweep keeps its wire, cut back to the pins that it still has (run record
fix-17, trial fix-22). As in route-17 and route-18, a copy of route-16's
build folder (release 1.2 rebuilt from a clean clone and signed off again)
was brought to the commit, the cone list was removed, and ``make
signoff-eco1 THREADS=8 SIGNOFF_ARGS=--record`` ran the ECO's stages, its
checks and its sign-off in one go. Its first 30 minutes ran beside trial
fix-22 and its sign-off beside a CI run. At 8 threads it gave exactly the
figures of fix-22 at 6 threads.

The ECO's sign-off (signoff-19e) gave ``SIGNOFF FAIL ssw_engine_eco1 (not
signed off): 29 passed; failed: goals``, with 1,461 rerouted nets against
1,450. Setup (+0.105 ns), hold, slew, equivalence, the ``[frozen]`` table,
DRC, LVS, power and IR pass. Of the project's checks the fit's offset
(0.299 ns) and the ECO's time (2,114 s) fail. Release 1.3 is not signed
off, and these three misses stand in ``signoff/pending``.

ECO stages
----------

=============  ========  =====================================================================
Stage          Time      Result
=============  ========  =====================================================================
``14_eco1``    11 min    as route-18 up to the route, then 17 of the 23 nets that only lost
                         loads cut back and 6 routed again; 787 nets routed (247 of them
                         routed before), 88 with box guides; extracted -0.315 ns, TNS
                         -0.703 ns, 74 pins over slew
``15_eco1``    9 min     15 slew misses mended in two passes (7 resized, 9 buffers); setup
                         repaired to +0.128 ns, three start cells resized in place; 88 nets
                         routed, 40 with box guides; extracted +0.001 ns, 12 pins over slew
``16_eco1``    7 min     slew mended in two passes (3 resized, a buffer); setup repaired to
                         +0.113 ns; 34 nets routed, 23 with box guides; extracted
                         +0.108 ns, 15 pins over slew
``17_eco1``    6 min     slew only: two cells resized and a buffer, 18 nets routed, 13 with
                         box guides; extracted +0.105 ns, ``Electrical: 0 pins over slew,
                         0 over capacitance``
final, GDS     2 min     from ``17_eco1``
=============  ========  =====================================================================

The stages took 2,114 s from the cone list to the final database. Hold
stayed at +0.078 ns at ff.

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
    ECO layout stages: 2114 s from the cone list to the final database (limit 1800 s)
    FAILED: check-eco1-time

``check-eco1-electrical`` passed. Run by hand, the tree comparison passed::

    core_clk mean insertion, ns                           3.437    3.441   +0.004 pass
    core_clk skew, designed late registers apart, ns      0.354    0.356   +0.002 pass
    fit registers after the mean, earliest, ns            0.301    0.299   -0.002 pass
    fit registers after the mean, latest, ns              0.339    0.337   -0.002 pass
    TREE COMPARISON PASS: every figure within 0.005 ns of the start database's

The sign-off gave::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
            slew/func/ss_100C_1v60: 0 pins over; worst u_record_time1/u_macro/addr0[7] 0.5891 ns
    PASS  frozen       9 of 9 items passed
    FAIL  goals        5 of 6 items passed
            fail nets_rerouted: 1461 (at most 1450)
    SIGNOFF FAIL ssw_engine_eco1 (not signed off): 29 passed; failed: goals;
        not applicable: rebuilt, levels, faults, record

with ``cells_added`` 552, ``cells_resized`` 3 and ``power_mw`` 65.92.

=========================  ==================  ==================  ==================  ===============
Figure                     route-15 (1.2)      route-17 ECO        route-19 ECO        ECO target
=========================  ==================  ==================  ==================  ===============
setup WNS at ss            +0.396 ns           +0.030 ns           +0.105 ns           0
hold at ff                 +0.078 ns           +0.078 ns           +0.078 ns           0.05 ns
pins over slew             0                   6 (1.138 ns)        0 (0.589 ns)        0
``cells_added``            --                  552                 552                 at most 868
``nets_rerouted``          --                  1,469               1,461               at most 1,450
``power_mw``               65.86               65.92               65.92               at most 66.19
core_clk mean insertion    3.437 ns            3.444 ns            3.441 ns            within 5 ps
fit, earliest after mean   0.301 ns            0.299 ns            0.299 ns            0.3 to 0.5 ns
ECO layout stages          --                  2,505 s             2,114 s             1,800 s
=========================  ==================  ==================  ==================  ===============

``runs/signoff.csv`` holds the ECO's figures from this run (``--record``),
and ``runs/ssw_engine_eco1_layout.png`` is the picture of its GDS (``make
eco1-picture`` after the run).

What went unchecked
-------------------

The run starts from route-16's release 1.2 layout and is not one
uninterrupted ``make signoff`` from a clean clone. Its stage times were
taken beside trial fix-22. The pending list of the commit run held the goal
under a project key, so the sign-off said FAIL where, with the goal listed
under its own key as now, it says OPEN. No release 1.3 views were made and
``signoff run --release`` was not run.
