Fix-25 and fix-26: the ECO's routes with every kept wire held
============================================================

Route-19 missed the rerouted-net goal (1,461 against 1,450) and the fit's
offset (0.299 ns against 0.3) because the detailed router took up about
200 neighbours a stage to clear its violations, 16 clock nets among them
(run record fix-17). Holding the clock nets as special wiring in the
stage's own session aborted OpenROAD (fix-21). Fix-25 and fix-26 held
every wire that a stage keeps, in a route session of its own read from
the stage's DEF (``flow/sky130/eco1_hold.tcl``,
``flow/sky130/eco1_route.tcl``), each on a copy of route-16's build
folder (release 1.2's final database, as route-19), at 8 threads.

Fix-25: the route session
-------------------------

Fix-25 ran the patch stage to its route, kept the DEF that it wrote, and
ran route sessions on that DEF by hand.

- A round trip of release 1.2's final DEF through the reader of the
  route's DEF (``import_routes``) gave every shape of all 51,930 routed
  nets back, compared shape by shape, in 32 s. Holding all of them as
  special wiring took 5 s.
- With every kept wire held and only the 758 changed nets routed, the
  detailed route fell from 2,227 violations to 138 in six iterations and
  stayed between 113 and 182 up to the twentieth. Every one was between a
  routed net and a held one, on met1, with 51 to 55 held nets in them.
  An example: ``eco1_376/B1`` (li1, 0.3 by 0.6 um) lay under the met1 jog
  of ``net18128`` and beside ``rst_n_fanout_1_12621807``, so no via could
  land on it. No session aborted at the end of its route.
- Releasing those nets inside the same session failed: a second
  ``detailed_route`` read the same 3,968 pins and the same guides as the
  first, reported DRT-0218 (guide not connected) for the released nets and
  grew to 38 GB before it was stopped. The router keeps the nets that it
  read as special across its runs, so each release needs a new session.
- A new session with those 51 nets open (wires kept) still ended at 136
  violations after six iterations and at 113 after 64: the global route of
  a session read from DEF gives no guides to a net that has a wire (5,961
  guides for the 758 nets, 6,116 with 266 more open), so the open nets
  could not move. With guides on the box of each open net's pins and wire,
  266 nets within 2 um of the violations open left 15 violations after six
  iterations, and 280 routed clean in five; 107 of the 280 open nets and
  4 clock nets changed.
- The first make of the ECO stopped in the patch's fill: the placer still
  held the cells that it read before the route, so fillers covered the 10
  diodes read back (DPL-0033). The placer now reads the cells again with
  all of them locked; none may move.
- The second make (a session stopping after six iterations, the next one
  running six and then 64 more) stuck at 5 or 6 violations between ECO
  nets in the fit for three sessions; run again as one route of sixteen
  iterations, the same session routed clean in nine. The patch stage's
  nets: 337 changed, 540 new and 441 removed against release 1.2, 1,318 in
  all (route-19's patch 1,429 by the same comparison).

Fix-26: the ECO's stages
------------------------

Fix-26 ran ``make eco1`` with the flow of 7230628 less two rules: the held
nets over the changed cells' met1 pins and obstructions were not yet open
from the start, and clock nets without a non-default rule were not
widened.

=========  ========  ===========  ==================  ===========  ==============
Stage      Sessions  Nets routed  Opened (in first)   Time (s)     Setup (ns) [1]
=========  ========  ===========  ==================  ===========  ==============
14_eco1    2         758          270 (138 viol.)     671          -0.350
15_eco1    2         76           98 (15 viol.)       411          -0.046
16_eco1    2         17           27 (4 viol.)        256          +0.074
17_eco1    0         0            --                  119          +0.074
=========  ========  ===========  ==================  ===========  ==============

[1] On the stage's own extraction, read by the next stage.

- 1,638 s from the cone list to the final database (limit 1,800; route-19
  2,114 s, fix-23 2,067 s). Hold +0.078 ns, no pin over slew or
  capacitance.
- Nets against release 1.2, shape by shape: 356 changed, 552 new, 441
  removed, 1,349 in all (route-19 1,459 by the same comparison, 1,461 in
  its sign-off). Four clock nets changed, all four named in the first
  session's violations: ``clknet_leaf_99_core_clk_regs``,
  ``clknet_leaf_8_core_clk_regs``, ``u_fit_u_sums_gate_u_cell_leaf_1_net``
  and ``u_loops_u_gate_u_cell_leaf_36_net`` (route-19: 14).
- ``check-eco1-layout-final`` passed: the fit's earliest designed-late
  register at 0.300 ns after the mean (route-19 0.299), the latest at
  0.338. ``check-eco1-tree`` failed: mean insertion 3.443 ns against 3.437
  (+6 ps, bound 5; route-19 +4), skew +3 ps.
- ``signoff run`` with ``--only frozen,goals,routing,antenna,drc,lvs,
  slack,electrical`` (``--out build/signoff/t-eco1``): electrical, slack,
  antenna and frozen (9 of 9) passed; routing failed with 11 violations.
  Ten lay where a new or resized cell's met1 pin or obstruction stood
  under a held wire: ``eco1_261`` (``xor2_4``, whose output has a met1
  strap) under ``u_fit/u_amplitude_tree/net15017``, the met1 obstructions
  of ``eco1_258`` (``mux2i_2``) and ``eco1_402`` (``nor3_4``), and
  ``eco1_9`` against ``clknet_leaf_4_core_clk_regs``. The router does not
  check two shapes that it cannot move against each other, so the route
  session reported none of them. The eleventh, met3 spacing between
  ``eco1_net_57`` and ``eco1_net_68``, both routed by the ECO, was not
  reported by the route session either and is not explained. Lvs failed
  on three shorts at the same places (``eco1_258``, ``eco1_9``,
  ``eco1_261``'s net). The run was stopped in drc, before goals, to leave
  the machine to release run route-20.

The clock tree
--------------

Register by register on the extraction of ``17_eco1`` against release
1.2's, the mean arrival at ss rose 5.9 ps, and the median 4.6. Against
route-19 the median register arrived 2.5 ps later. The root net
``clknet_0_core_clk_regs`` carried 1.6 fF more than in route-19. The four
leaves below ``clock_split_10_net21929`` (``clknet_leaf_4``, ``_8``,
``_10``, ``_12``) arrived 34 to 38 ps later, as in route-19: the split net
gained 5.7 fF, most of it from the rerouted ``clknet_leaf_8`` beside it,
and ``clknet_4_3__leaf_core_clk_regs`` above it gained 9.4 fF, 6 fF of it
from one new net, ``eco1_net_130``, routed beside it at the layer's
spacing. Such nets of the tree above the leaves have no non-default rule,
so their copies were not widened.

What the flow took
------------------

- Held nets within 0.3 um of the met1 to met4 pins and obstructions of the
  cells that a stage adds or resizes are open from the start of every
  session (62 in the patch's first session, in a test on fix-25's DEF).
- Clock nets that drive only clock buffers and gates were widened by the
  layer's spacing in release run route-20 (7230628), which opened six of
  them and took four sessions in its patch; route-21 (29098dc) holds them
  as drawn again.
- Later sessions route sixteen iterations in one run.

What went unchecked
-------------------

Fix-26 had neither of the first two rules in a whole ECO; release runs
route-20 and route-21 are their first. Fix-26's drc and goals checks did not run; its rerouted nets are the
geometry comparison's, not the sign-off's figure. The route
sessions' own times were taken from their logs' dates, beside the
sign-off's checks for the last minutes of fix-26.
