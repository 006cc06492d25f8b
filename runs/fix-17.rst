Fix-17 to fix-24: the ECO's routes
==================================

Route-17 met setup but left six pins over the slew limit, rerouted 1,469
nets against the ECO's goal of 1,450, and moved the fit's earliest
designed-late register to 0.299 ns after the mean. Trials fix-17 to fix-22
and fix-24 looked at the routes of the ECO's stages, and fix-23 timed the
flow that came of them. Fix-17, fix-20 and fix-21 ran a
single round on a copy of a round's input, the others the ECO's stages from
the patch on, each on a copy of route-16's build folder (release 1.2's
final database, as route-17). Slack is setup WNS at ss on the stage's
extraction.

Detours
-------

``eco1_net_168`` is a two-pin net with 27 um between its pins. Route-17's
slew round resized the buffer that it drives in place, routed the net
again, and its wire went from 0.006 pF to 0.033 pF, at 1.14 ns of slew.
Its guides from the round's global route ran as a ring of about 200 um
around the fit's area, and the detailed router followed them::

    met4 1000.5 931.5 1007.4 972.9
    met3  966.0 931.5 1007.4 938.4
    met4  966.0 931.5  972.9 1007.4
    met3  966.0 1000.5 1021.2 1007.4

The round's congestion report shows why: the global router sees the fit's
gcells full (``capacity:0 usage:1``), so every net that a round routes
again is sent around them. In route-17, 3 of the patch's 804 nets had
guides more than twice as long as their pins' half perimeter (a gcell
added to both), against 9 of 79, 11 of 32 and 3 of 15 nets in the three
rounds. The other pin over the limit,
``eco1_259/Y`` at 0.76 ns, came from the slew repair itself: it upsized
the load ``eco1_262`` (``xnor2_2`` to ``xnor2_4``) and timed the net ahead
of it on a placement estimate.

``flow/sky130/eco1_guides.tcl`` now gives every net to be routed whose
guides run more than two gcells beyond its pins' half perimeter the gcells
of its pins' box, one gcell wider on each side, as guides on met1 to met4,
and each repair round runs ``repair_design`` a second time on the
extraction, with an estimate only for the nets that the first pass
changed.

=======  ==================================================  ===========================================
Trial    Change                                              Result
=======  ==================================================  ===========================================
fix-17   route-17's ``16_eco1`` to ``17_eco1`` again, with   second ``repair_design``: ``eco1_259/Y`` at
         the guides and the second ``repair_design``,        0.78 ns, one cell resized; 11 of 17 nets
         6 threads                                           given guides; ``eco1_net_168`` 0.0058 pF;
                                                             +0.033 ns, no pin over slew
fix-18   the ECO from the patch on, 8 threads                ``14_eco1`` -0.229 ns (route-17 -0.443),
                                                             ``15_eco1`` -0.048, ``16_eco1`` +0.140,
                                                             ``17_eco1`` +0.145 ns, no pin over slew
fix-19   fix-18 with the guides for nets over a spanning     the patch's detailed route stopped on
         tree of their pins, and the 23 nets that only       ``DRT-0206`` (checkConnectivity) at
         lost loads keeping their whole wires, 6 threads     ``u_fit/net19824``, one of the 23
fix-20   fix-18's ``16_eco1`` to ``17_eco1`` with every      first iteration 1,261 violations (fix-18's
         clock net held as special wiring (a copy of its     round 126), 1,017 of them met1 spacing
         wire), 6 threads                                    of 0.07 um; stopped
fix-21   fix-20 with the copies cut back by half their       185 violations, then 0; OpenROAD aborted
         width along their length, then also with the        at the end of the detailed route ("out
         clock wires detached, without their non-default     of memory") in every variant; dropped
         rules, and without the vias
fix-22   fix-18 with the nets that only lost loads cut       17 of 23 nets cut back, 6 routed again;
         back to their pins, 6 threads                       ``14_eco1`` -0.315 ns, ``15_eco1``
                                                             +0.001, ``16_eco1`` +0.113, ``17_eco1``
                                                             +0.105 ns, no pin over slew
fix-23   route-19's flow again (5aa7b12), 8 threads,         route-19's figures exactly (+0.105 ns,
         alone on the machine, to time it                    no pin over slew); 2,067 s from the cone
                                                             list to the final database
fix-24   fix-21 with the clock nets' pins disconnected       no abort; no clock net changed, but 92
         during each route, on fix-18's ``16_eco1``,         nets changed against route-18's 11 in
         8 threads                                           the same round (185 first violations)
=======  ==================================================  ===========================================

Fix-18's sign-off (``make signoff-eco1``, without ``--record``) gave
``SIGNOFF FAIL ssw_engine_eco1 (not signed off): 30 passed; failed:
goals``, with ``fail nets_rerouted: 1464 (at most 1450)``. Setup, hold,
slew, DRC and LVS passed. The tree comparison passed (mean insertion
+4 ps), but the fit's earliest designed-late register stayed at 0.299 ns.
Fix-22's sign-off failed the same goal alone, at 1,461.

Rerouted nets
-------------

Comparing the start and final DEFs net by net, the sign-off's figure is
close to the nets whose route changed (fix-18: 476), plus the new nets
(553) and the swept gates' nets (441). The new and swept nets follow from
the cones. Of the 476, 264 are routed again by the patch because their
pins changed (29 of them reset nets for pin access), and about 200 are
neighbours that the detailed router took up to clear its violations, 16
of them clock nets. Fix-22 routed 17 nets fewer (809 in all its stages
against 826), but the router took up 218 neighbours against fix-18's 204,
so the figure fell by three only.

The clock tree
--------------

Measured register by register on route-17's extraction against release
1.2's, the mean clock arrival at ss rose 6.6 ps. About 3.5 ps of it is
common to every register: the root net ``clknet_0_core_clk_regs`` gained
2 fF, of which 3.5 fF is coupling to one new net, ``eco1_net_7``, routed
beside it in a repair round (and 2 fF less to ``clock_branch_3_net``). The
rest comes from clock nets that the detailed router took up again to clear
its violations (17 in route-17, 16 in fix-18): the registers below
``u_fit/sums_clk``, ``clknet_leaf_8``, ``_10`` and ``_12`` arrived 27 to
43 ps later. The designed-late registers rose by less, 3.8 to 4.2 ps in
route-17 and 1.0 to 1.3 ps in fix-18, against a mean rise of 3.7 ps in
fix-18, so their offset fell from 0.301 ns to 0.299 ns in both.

Fix-20 and fix-21 tried to keep the router off the clock nets. A special
net's boxes are extended by the router along their length by half their
width, as it extends a path's ends, so the copies of fix-20 stood 0.07 um
beyond the wires and every neighbour that ended there became a spacing
violation. Cut back (fix-21), they routed clean, but OpenROAD aborted at
the end of the detailed route, before its post-processing, whenever clock
nets were special: with their own wires attached or detached, with their
non-default rules taken off, and with the vias left out of the copies.
With the clock nets' pins disconnected as well during each route (fix-24)
it ran to the end and no clock net changed, but the round's route changed
92 nets where route-18's changed 11, since the router now moved signal
nets out of the copies' way, so holding the clock nets would trade the
clock nets for more rerouted signal nets. The flow keeps the clock nets as
they are.

What went unchecked
-------------------

Fix-17, fix-19, fix-20, fix-21 and fix-22 ran at 6 threads, beside other
runs. Fix-24 ran one round and was neither extracted nor signed off. Release run route-19 gave fix-22's figures exactly at 8 threads, and
route-18 fix-18's, but the other trials were not repeated at 8 threads.
Fix-19, fix-20 and fix-21 were stopped or failed and were not extracted.
Fix-18's stage times (2,155 s) were taken beside fix-17 and fix-19. Fix-23
ran the ECO's layout stages only, without its checks and sign-off.

The stages' time
----------------

Fix-23 alone on the machine took 2,067 s against the ECO's 1,800 s: 11 min
for the patch, 9, 7 and 6 min for the rounds and 2 min for the final
database and GDS, each round with its extraction. Pin access and detailed
routing take 2.3 to 7.2 minutes of each stage (fix-18's logs), the patch's
two detailed routes (the second after its antenna repair) the most.
