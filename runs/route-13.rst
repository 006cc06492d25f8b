Route-13: release run of the rebuilt gate branches
==================================================

Route-13 is the release run of commit 4452fcd: the gate branches built by
the flow below a ``clkbuf_16`` root, with a middle level where a root has
more than 20 leaves or leaves more than 400 um apart (7737549), and the ECO
rounds mending a gate branch that came late as a whole (specification,
Clock tree; trials in runs/route-12.rst). It was one uninterrupted ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone into an empty
build folder, started at 06:48 and written to GDS by 08:25, then ``make``
for the views in the same build. Its sign-off is ``signoff-13``. A run of
b9b1c63, the same flow without the delay cell swap, had been started
before it and was stopped in its first ECO round to give route-13 the
machine.

Synthesis gave the netlist of route-10 (checksum
8366ecc364f10854ff5e1a398e4ef0f6), and the tree stage gave the database of
route-12's third trial. The first ECO round met DRT-1231 on two reset pins
and passed on its second try. The first round swapped the 0.42 ns delay
cell ahead of the coefficient registers' gate for a ``clkbuf_2`` (the
branch was 0.17 ns late) and took the delay cell ahead of the fit branch
away; the second round swapped the delay cells ahead of the two ampos SRAM
gates and put a ``clkbuf_1`` back ahead of the fit branch.

Results
-------

``SIGNOFF PASS ssw_engine: 29 passed`` (signoff-13, recorded in runs/signoff.csv).

``check-ihp``, ``check-reset-x``, ``check-scan`` (8 chains, 799 shift
cycles) and ``check-records`` passed in the same run.
``check-layout-final`` failed on the skew and the fit's offset::

    Designed late registers, 114, min / max after the mean, ns core_clk  slow  0.3-0.5 MISS   0.516 / 0.555
    Skew over 3786 registers, designed late apart, ns core_clk  slow  0.400  MISS   0.501 latest u_template_arbiter/mem_address[1]$_DFFE_PN0P_/CLK
    Hold cells (hold<N>, dlygate*)               -         -     100    pass   53
    Hold slack, worst check, ns                  -         fast  0.050  pass   0.081 u_apb_bridge/u_request_sync/q$_DFF_PN0_/RESET_B (removal)

=============================================  ==============  ==============  ==============
Figure (ss unless named)                       route-10        route-11        route-13
=============================================  ==============  ==============  ==============
``core_clk`` skew, fit registers apart (0.40)  0.737 ns        0.645 ns        0.501 ns
Latest and earliest clock pins                 4.074, 3.337    4.118, 3.474    3.780, 3.279
Mean insertion (4.0)                           3.52 ns         3.69 ns         3.56 ns
Fit registers after the mean (0.3 to 0.5)      0.553-0.594 ns  0.356-0.393 ns  0.516-0.555 ns
Hold cells (100)                               51              56              53
Hold slack at ff (+0.05)                       +0.023 ns       +0.080 ns       +0.081 ns
Clock network Liberty power (8.5 mW)           8.53 mW         8.63 mW         8.69 mW
Sign-off ``power_mw`` (67.57 mW)               66.76 mW        66.85 mW        66.89 mW
Setup slack                                    +0.559 ns       +0.367 ns       +0.564 ns
=============================================  ==============  ==============  ==============

The latest and earliest pins are the skew's ends without the fit
registers. The clock power is by cell name from the sign-off's power run
(8.66 mW in the sign-off's own clock group).

What limits it
--------------

The coefficient registers no longer set the top of the skew. Their branch
came 3.279 / 3.435 / 3.506 ns (min / mean / max), now 0.12 ns early on the
mean, since the ``clkbuf_2`` that replaced the delay cell in the first round
came out faster once routed, and the second round's balance did not bring
it back. The skew now runs from those registers (3.279 ns) and the early leaves
that one balance pass a round leaves about 0.3 ns below the latest, to the
latest leaves of the builder's register tree (``u_template_arbiter``,
3.780 ns), which the balance does not move. Route-12's trial of a third ECO
round balancing within 0.1 ns, on the database of its second round, gave
0.371 ns of skew with 53 hold cells; that round is in the flow since
d73a3ad, after this run.

The fit's offset swings between the rounds. Each round corrects it with a
whole delay cell, and the cells come in steps of about 0.1 to 0.3 ns ahead
of the fit's ``clkbuf_16`` root: the first round took a 0.30 ns cell away
(0.57 to 0.27 ns after the mean on the round's own figures), the second put
a ``clkbuf_1`` back (to 0.49 ns), and routing left it at 0.52 to 0.56 ns.
Since 391b4e6 a late fit may also have its cell swapped for a faster one.

The clock network's power rose from 8.63 to 8.69 mW against route-11. The
rebuilt branches have more ``clkbuf_16`` (473 against 397 in route-10's
tree) and fewer ``clkbuf_8``, and the extra cells sit in the gated
branches, so the rise is small. No step of the flow aims at clock power
yet: the leaves are all ``clkbuf_16``, many of them driving a few
registers, and sizing lightly loaded leaves down within the 150 ps clock-pin
slew at tt is the next thing to try. Of route-13's 406 ``clkbuf_16`` leaves,
57 drive at most 4 sinks and 59 drive 5 to 8. In signoff-13's power run
they draw 0.30 and 0.59 mW, 0.21 and 0.34 mW of it the cells' internal
power (``make clock-report``'s leaf table against the power run's
instances), so smaller leaves there could take a few tenths of a mW off;
this was not tried.
