Route-12: gate branches built by the flow, trials on route-10's placement
=========================================================================

Route-12 is the set of trials behind the gate branches of the second
release run of release 1.2. Every trial started from route-10's placed
database (``7_placed.odb``, netlist checksum
8366ecc364f10854ff5e1a398e4ef0f6) and ran the clock tree stage and global
route at 4 threads; the routed trials then ran detailed route and the ECO
rounds at 6 (trial 2) or 4 threads (trial 3) and were measured by ``make
clock-report``'s script on each stage's own extraction. Arrivals are at ss.
The trials ran on the uncommitted and committed states of the branch
between ed4ad9f and 4452fcd.

The cause
---------

In route-10 and route-11 the latest clock pins were those of the
``u_coefficients`` registers. Most of the 176 lie within 200 by 250 um in
the west of the logic band and 14 lie about 600 um further east. The tree
builder gave them a subtree of a ``clkbuf_16``, eight ``clkbuf_8`` and 16
``clkbuf_16`` leaves, whose leaves came 3.714 to 3.968 ns on the placement
estimate and 3.605 to 4.074 ns once routed (route-10). The other large gated
subtrees spread over 0.13 to 0.26 ns once routed, while the fit's branch,
one ``clkbuf_16`` driving one level of ``clkbuf_16`` leaves, came within
0.04 ns.

Trial 1: one root for every gate
--------------------------------

Each of the nine gates that clock no SRAM had its builder subtree replaced by
a ``clkbuf_16`` beside the gate driving one level of ``clkbuf_16`` leaves
(up to 16 registers within 150 um). On the estimate the branches of up to
20 leaves came within 0.08 ns, but the large ones spread widely::

    Clock tree: u_loops/u_gate/u_cell drives a root and 40 leaves
    Branch u_loops/u_gate/u_cell                 320 sinks  3.199 to 3.736, mean +0.052 after the registers
    Branch u_peak_gate/u_cell                    278 sinks  3.234 to 3.544, mean -0.027 after the registers

Trial 2: a middle level above 20 leaves
---------------------------------------

A root with more than 20 leaves drove them through ``clkbuf_16`` at the
centres of up to 10 leaves. On the estimate ``u_coefficients`` came 3.343 to
3.405 ns, ``u_loops`` 3.180 to 3.478 ns and ``u_sync_correlator`` 3.316 to
3.442 ns. Once routed, the coefficient registers' root net, with its 18
leaves 790 um apart, had 1.9 mm of wire and 0.81 ns of slew at ss (limit
0.75), and the whole branch came 3.821 to 3.948 ns, 0.37 ns after the
ungated registers' mean (skew 0.648 ns before the ECO). The ECO's balance
can only delay, so the first ECO round was given a step that moves such a
branch up the register tree: it moved ``clock_branch_0`` up by 0.496 ns.
The same round's slew repair then replaced the root by a ``clkbuf_16`` at
the centre of each half of its leaves, so the gate itself drove the long
wire, and the second round found the branch 0.84 ns late. The trial was
stopped there.

Trial 3: a middle level also for wide branches
----------------------------------------------

The middle level is also built where a root's leaves lie more than 400 um
apart, each middle buffer over at most 10 leaves within 400 um (7737549).
On the estimate ``u_coefficients`` came 3.237 to 3.482 ns, the spread now
made by unequal middle loads (one middle buffer over 8 leaves, one over a
single far leaf), which the leaf balance padded. Routed and extracted:

=====================================  =======================  =======================
Branch, ns at ss (min / mean / max)    route-10, final layout   trial 3, routed
=====================================  =======================  =======================
Ungated registers                      3.341 / 3.519 / 3.695    3.254 / 3.550 / 3.792
``u_coefficients``                     3.605 / 3.714 / 4.074    3.594 / 3.753 / 3.839
``u_loops``                            3.362 / 3.454 / 3.543    3.468 / 3.524 / 3.703
``u_peak``                             3.347 / 3.459 / 3.546    3.379 / 3.462 / 3.596
``u_sync_correlator``                  3.378 / 3.449 / 3.638    3.555 / 3.628 / 3.714
Skew, fit registers apart              0.737                    0.584
=====================================  =======================  =======================

Route-10's column is after its two ECO rounds, the trial's before any. No
root net was over a slew limit. The coefficient branch was 0.17 ns late as
a whole, behind a 0.42 to 0.45 ns ``clkdlybuf4s15`` ahead of its gate. Both
ECO rounds left it as it was, since neither taking the cell away nor moving
the branch up would have left a smaller error, and after the first round
the skew stood at 0.593 ns (3.247 ns at an SRAM branch's leaf, 3.841 ns at
the coefficient registers).

The late-branch step was then given a third choice, the delay cell swapped
for a faster one (4452fcd), and the second round was run again with it on
the trial's first-round database::

    ECO clock: u_coefficients/u_gate/u_cell branch +0.195 ns after its aim, clock_branch_0_delay_1 (0.416 ns) ahead of it swapped for a sky130_fd_sc_hd__clkbuf_2
    Leaf balance core_clk pass 1: 399 leaves, arrivals 3.247 to 3.779 ns

Extracted after that round, the coefficient registers came 3.411 / 3.571 /
3.656 ns and the skew was 0.458 ns (0.441 ns from the 1st to the 99th
percentile), now between an early leaf of the dibit correlator's branch
(3.326 ns) and a late leaf of the ungated register tree (3.784 ns). Hold
cells numbered 53. One balance pass a round, with its window of 0.2 ns,
leaves the leaves up to about 0.3 ns below the latest, and the register
tree's own late leaves set the top.

A third round on that database, within 0.1 ns, gave 0.371 ns of skew (0.355
ns from the 1st to the 99th percentile) with 44 more delay cells, but left
the fit 0.499 to 0.538 ns after the mean, behind a ``clkbuf_1`` of 0.29 ns
that the second round had put back. Run again with the fit's delay cell
swapped for a faster one when late (the flow of 391b4e6), the third round
gave::

    Designed late registers, 114, min / max after the mean, ns core_clk  slow  0.3-0.5 pass   0.450 / 0.489
    Skew over 3786 registers, designed late apart, ns core_clk  slow  0.400  pass   0.371 latest u_template_arbiter/mem_address[1]$_DFFE_PN0P_/CLK
    Hold cells (hold<N>, dlygate*)               -         -     100    pass   53
    Hold slack, worst check, ns                  -         fast  0.050  pass   0.088 u_template_arbiter/mem_write_data[22]$_DFFE_PN0P_/SCD (hold)
    LAYOUT MEASUREMENT PASS

with mean insertion 3.57 ns. This is a trial database, measured by
``check-layout-final``'s script on its own extraction, not a release run.
The sign-off's power run on it (``signoff run --only power``, after the
final stage) gave ``power_mw`` 66.94 mW and 8.74 mW for the clock network
by cell name (8.71 mW in its own clock group), against route-13's 8.69 mW:
the third round's delay cells add to a clock power that is over its target
already.

What was kept
-------------

Trial 3's tree stage (7737549) and the ECO's late-branch step with the swap
(4452fcd) went into the release run that followed (route-13). The third
round (d73a3ad) and the fit's swap (391b4e6) came after it. Trial 2's first change
was not kept as it stood, since without the middle level for wide branches
a root net could run 1.9 mm. Not tried: balancing the middle buffers'
loads, and a second balance pass within an ECO round (the extraction does
not cover the nets that the first pass adds).
