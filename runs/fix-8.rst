Fix-8 to fix-15: the ECO's setup repair
=======================================

Route-16's three-fix ECO ended 0.477 ns short of setup, and each of its
repair rounds reached about zero on its own estimate and lost about 0.4 ns
once routed. Trials fix-8 to fix-15 traced that loss and changed the repair
until the estimate and the routed extraction agreed within about 0.1 ns.
Every trial ran the ECO's stages at 8 threads on a copy of route-16's build
folder (release 1.2's final database, the patched netlist and the cone list
of 63f322d), from ``14_eco1`` on, or from the patch itself for fix-13 to
fix-15. Slack is setup WNS at ss on the stage's extraction unless said
otherwise.

Where the 0.4 ns went
---------------------

The first finding came from the nets themselves. Comparing ``14_eco1`` and
``15_eco1`` extractions net by net, the buffers that the repair inserts
put nets of up to 0.057 pF on the path that the repair had timed with no
wire at all, and nets that were only routed again grew with unchanged
pins (``eco1_net_85``, 254 um of pin spread, 0.063 to 0.090 pF). An
upsized cell that the legalizer moved made its nets longer too
(``eco1_192``, ``nor3b_4``: spread 61 to 72 um, 0.017 to 0.035 pF).

The second finding was in OpenROAD. Its ``repair_timing`` command sets the
parasitics source to detailed routing whenever the design is routed
(``est::set_parasitics_src "detailed_routing"`` after ``design_is_routed``).
The repair then times every net that it touches on incremental global
routes, a net of unchanged pins too, and starts the global router's
incremental mode, whose callback is the one that crashed in fix-5, route-16
and fix-9 (``grt::GlobalRouter::addDirtyNet`` from a cell swap). With the
timing of one path printed at the end of the repair and again on the routed
extraction (fix-9, fix-10), the register output ``u_peak/crossing_index[0]``
had 0.009 pF in the repair and 0.019 pF extracted, and its buffer
``place19822`` 0.155 against 0.165 pF: 0.17 ns of the loss on two nets that
the repair had not changed.

The third finding is the area. Every net that a round changes is routed
again among wires that already fill the fit's area. The global router sees
a capacity of one track in the fit's gcells (``capacity:1 usage:2``), and in
fix-11's second round nets of unchanged pins came back at three times their
wire (``eco1_net_147``, 38 um of pin spread, 0.013 to 0.044 pF;
``eco1_net_276``, two pins 33 um apart, 0.009 to 0.030 pF). The patch's own
route, which routes all of its nets together, gives them far straighter
paths.

Trials
------

=======  ==========================================================  ============================
Trial    Change (each on top of the one before, unless said)         Result
=======  ==========================================================  ============================
fix-8    every net estimated from placement and the extraction       ``15_eco1`` -0.419 ns, as
         read over it, so that new nets get a Steiner estimate       route-16 (repair: +0.042)
fix-9    a cell that the repair made larger keeps its size only      ``15_eco1`` -0.309 ns
         where it fits in place; estimate at 1.24 times met1's       (repair: +0.031); the second
         capacitance (the patch's nets extracted at a median of      and third rounds crashed in
         1.24 times their estimate, release 1.2's at 1.13)           the timing repair
fix-10   ``repair_timing`` made to see an unrouted design, so that   ``15_eco1`` -0.234 ns,
         it keeps the placement estimate; no crash since             ``16_eco1`` -0.488 ns
fix-11   the extraction read again between repair passes, with an    ``15_eco1`` -0.149 ns (on
         estimate only for nets whose pins changed, and passes       the extraction +0.025),
         repeated until the margin holds on it                       ``16_eco1`` -0.311 ns (+0.031)
fix-12   fix-11 with the estimate at 1.73 times (the 90th            ``15_eco1`` -0.259 ns
         percentile of the routed-again nets)
fix-13   fix-11, and setup repaired in the patch to 0.1 ns on        ``14_eco1`` -0.443 ns (route-16
         release 1.2's extraction, before the patch's route          -0.665), ``15_eco1`` -0.150,
                                                                     ``16_eco1`` -0.032,
                                                                     ``17_eco1`` -0.182 ns and 6
                                                                     pins over slew
fix-14   fix-13's ``17_eco1`` again, slew only                       nothing to mend: -0.032 ns,
                                                                     0 pins over slew
fix-15   fix-13 with the rounds' margin at 0.1 ns, and the third     ``15_eco1`` -0.054 ns (+0.108),
         round slew only                                             ``16_eco1`` +0.041 ns (+0.076)
                                                                     and 12 pins over slew,
                                                                     ``17_eco1`` +0.030 ns and
                                                                     6 pins over slew
fix-16   fix-15's third round with ``repair_design -slew_margin 20``  ``17_eco1`` -0.064 ns, 0 pins
                                                                     over slew (70 nets mended, 40
                                                                     buffers, 164 nets routed)
=======  ==========================================================  ============================

Fix-12 shows that a larger estimate alone does not help: the repair then
sizes more cells, more of them must take back their size, and more nets are
routed again. Fix-13's third round repaired 0.032 ns on its extraction with
two resized cells, rerouted 38 nets and ended 0.182 ns short, with one of
its rerouted nets (``eco1_261``) at 0.82 ns of slew. So the flow now
repairs setup in the patch and in the first two rounds only, and its third
round mends slew and capacitance (specification, Functional ECO). A margin
of 0.1 ns in the rounds (fix-15) lost less once routed than 0.02 ns
(fix-13): 0.16 and 0.04 ns against 0.24 and 0.08 ns.

The slew round trades one miss for the other. At the limit (fix-15) it
mended the nets over it (``eco1_262`` at 0.96 ns, ``eco1_167`` at 0.76 ns)
with two resized cells and a buffer, and left two others over it once
routed (``eco1_168`` at 1.14 ns, ``eco1_259`` at 0.76 ns). With 20% under
the limit (fix-16) it left no pin over the limit but routed 164 nets again
and lost 0.094 ns of setup. The flow keeps fix-15's round, and release run
route-17 runs it.

The fix-11 repair on ``14_eco1``, printed pass by pass on the extraction::

    ECO repair: pass 1, 2 cells given their old size back, 31 nets estimated
    worst slack max -0.178
    ECO repair: pass 2, 1 cells given their old size back, 30 nets estimated
    worst slack max -0.096
    ECO repair: pass 3, 1 cells given their old size back, 37 nets estimated
    worst slack max 0.025

What went unchecked
-------------------

Fix-9's third round was stopped by an edit of its script during the run,
and fix-10, fix-11 and fix-12 were stopped after the round named. The trials
checked setup, hold and slew on their extractions only, and no trial was
signed off. The reset nets that every round routes afresh for pin access
(eight to thirteen a round) run through the fit's area too, and whether they
take the tracks that the changed nets then miss was not measured.
