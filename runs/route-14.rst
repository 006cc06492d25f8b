Route-14: release run of the third ECO round
============================================

Route-14 is the release run of commit b094bc2, whose flow is that of
391b4e6: route-13's flow with a third ECO round balancing within 0.1 ns
(d73a3ad) and a faster delay cell for a late fit branch chosen from the
other delay cells' mean delays (391b4e6). It was one uninterrupted ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone into an empty
build folder, started at 09:53 and written to GDS by 11:58; ``make
signoff`` ended at 12:28. Its sign-off is ``signoff-14``. No views were
made from it, since route-15 (the next release run) was already running.

Synthesis gave the netlist of route-10 and route-13 (``make
synth-checksum`` 8366ecc364f10854ff5e1a398e4ef0f6), and every stage up to
the routed database gave route-13's figures (runs/README.rst). The first
ECO round met DRT-1231 on two reset pins and passed on its second try, the
third round on its second try.

Results
-------

``SIGNOFF PASS ssw_engine: 29 passed`` (signoff-14).

``check-ihp``, ``check-reset-x``, ``check-scan`` (8 chains, 799 shift
cycles) and ``check-records`` passed in the same run.
``check-layout-final`` failed on the fit's offset alone::

    Insertion delay min / mean / max, ns         core_clk  slow  4.000  pass   3.410 / 3.578 / 4.098
    Designed late registers, 114, min / max after the mean, ns core_clk  slow  0.3-0.5 MISS   0.496 / 0.536
    Skew over 3786 registers, designed late apart, ns core_clk  slow  0.400  pass   0.370 latest u_template_arbiter/mem_address[1]$_DFFE_PN0P_/CLK
    Hold cells (hold<N>, dlygate*)               -         -     100    pass   54
    Hold slack, worst check, ns                  -         fast  0.050  pass   0.076 u_apb_bridge/u_request_sync/q$_DFF_PN0_/RESET_B (removal)

=============================================  ==============  ==============
Figure (ss unless named)                       route-13        route-14
=============================================  ==============  ==============
``core_clk`` skew, fit registers apart (0.40)  0.501 ns        0.370 ns
Mean insertion (4.0)                           3.56 ns         3.58 ns
Fit registers after the mean (0.3 to 0.5)      0.516-0.555 ns  0.496-0.536 ns
Hold cells (100)                               53              54
Hold slack at ff (+0.05)                       +0.081 ns       +0.076 ns
Clock network Liberty power (8.5 mW)           8.69 mW         8.74 mW
Sign-off ``power_mw`` (67.57 mW)               66.89 mW        66.94 mW
Setup slack                                    +0.564 ns       +0.567 ns
=============================================  ==============  ==============

The clock power is by cell name from the sign-off's power run (8.72 mW in
the sign-off's own clock group). The third round met the skew target, as it
had on route-12's trial database (0.371 ns there), for 45 more delay cells
and 0.05 mW more clock power.

What limits it
--------------

The fit branch. Each round found it late and swapped the cell ahead of its
``clkbuf_16`` root for one that the mean delay of the other delay cells
gave as faster: the first round a 0.301 ns ``clkbuf_2`` for a ``clkbuf_1``
(+0.569 ns after the mean), the second that cell for a ``clkbuf_2``
(+0.542 ns), and the third, at +0.473 ns, the ``clkbuf_2`` of 0.276 ns for
a ``clkbuf_1`` again. The other delay cells drive a gate or a small
branch root, not a ``clkbuf_16``, so their mean is no guide: timed in place
on route-14's second-round extraction, the ``clkbuf_1`` leaves the fit
0.146 ns from its aim against 0.093 ns as found, so the third round made
the fit later and left it 0.496 to 0.536 ns after the mean.

After this run, swaps timed in place and a tuning of the fit branch over
the net it hangs on, the cell ahead of it and its root's and leaves' sizes
were tried (6e7c485, 6dfcedc). On this run's second-round database the
tuning found 0.405 ns in place, one level up the register tree. In a trial
of the three rounds from this run's routed database, at 6 threads, the
first round's move gave 0.411 ns in place, but the second round found the
fit 0.751 ns after the mean once routed, since the new wire to the branch
was in no extraction when the move was timed, and then stopped on the
fit's leaves, which the electrical repair had sized unevenly. The tuning
was narrowed to cells in place (1c7a893), which also missed once routed
(runs/route-15.rst), and then taken out of the flow (37ae540).

The clock power stays over its target: no step of this flow sizes the
leaves (9be6fe0 does, in route-15).

What went unchecked
-------------------

No views, no integration notes and no picture were made from route-14.
