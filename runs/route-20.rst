Route-20: release 1.3 with every kept wire held and the upper clock tree widened
================================================================================

Release run of commit 7230628: the ECO's stages route in sessions of their
own with every wire that they keep held (specification, Functional ECO),
held nets over the changed cells' met1 to met4 shapes open from the start,
and the copies of the clock nets above the leaves widened by the layer's
spacing.

How it ran
----------

A copy of route-16's build folder (release 1.2's layout, as route-19's),
brought to a clean clone of 7230628, the cone list removed and the input
stamps refreshed, then ``make signoff-eco1 THREADS=8 SIGNOFF_ARGS=--record``.
Release run route-21 started 40 minutes later, during route-20's last
round, and ran beside its checks and sign-off.

The stages
----------

=========  ========  ============  =========================  ==============
Stage      Sessions  Nets read     Opened                     Setup (ns) [1]
                     back
=========  ========  ============  =========================  ==============
14_eco1    4         1,200         380, 8 clock nets          -0.371
15_eco1    2         249           134, 2 clock nets          +0.061
16_eco1    1         42            --                         +0.101
17_eco1    1         3             --                         +0.101
=========  ========  ============  =========================  ==============

[1] On the stage's extraction, as the next stage reads it (the last as
``check-eco1-electrical`` reads it).

The patch opened six clock nets of the tree above the leaves
(``clknet_4_6__leaf_core_clk_regs``, ``clock_13_eco_balance_97010_1_net``,
``clock_13_eco_balance_96940_1_net``, ``u_fit_u_sums_gate_u_cell_mid_1_net``,
``u_loops_u_gate_u_cell_mid_3_net``, ``u_record_writer_u_gate_u_cell_mid_3_net``)
besides two leaves: their widened copies reached the pins of new cells,
and the router could not clear those violations. Its four sessions took
the patch stage to 22.7 minutes (trial fix-26: 11.2).

Results
-------

- ``check-eco1-time``: 2,446 s from the cone list to the final database
  (limit 1,800): FAIL.
- ``check-eco1-tree``: mean insertion 3.439 ns (+2 ps), fit registers 0.303
  to 0.341 ns after the mean, but skew 0.363 ns against 0.354 (+9 ps,
  bound 5): FAIL. ``check-eco1-layout-final``, electrical, IHP, reset-X,
  scan, records and bench-frozen passed.
- Sign-off ``signoff-20e``: ``SIGNOFF FAIL ssw_engine_eco1 (not signed
  off): 27 passed; failed: routing, drc, goals``. Setup +0.101 ns at ss,
  hold +0.078 ns at ff, ``nets_rerouted`` 1,406 (goal 1,450),
  ``cells_added`` 552, ``power_mw`` 65.91, IR 0.24%, LVS, equiv and frozen
  (9 of 9) passed. Routing and DRC found one met3 spacing violation
  (``m3.2``) at (1076.40, 945.54) um between ``net22274``, which
  ``15_eco1`` opened and routed again, and ``u_fit/amplitude_rows[150]``,
  which the patch routed and ``15_eco1`` held. Goals failed on the
  pending row for ``nets_rerouted``, which no longer fails.

What the flow took
------------------

The widening of the upper tree's copies was taken out again (29098dc):
route-21 holds them as drawn. The met3 violation is not explained: a
route session with both nets open, run by hand on ``17_eco1``, routed
them with no violation, and the router's check on the stage's database
still found it. It stands in the run record as a weakness of the held
routes.

What went unchecked
-------------------

Route-20's figures after its patch stage were taken beside route-21's
stages for their last minutes. The picture and ``runs/signoff.csv`` are
route-21's.
