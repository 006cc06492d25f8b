Route-9: clock tree trials on route-8's placement
=================================================

Route-9 is the set of trials behind release 1.2's ``core_clk`` tree. Every
trial ran the clock tree stage, most also global route, on route-8's
placed database (``7_placed.odb``, the same netlist, 4 threads), so that only
the tree differed. Arrivals are at ss. The stage's own figures are on the
placement estimate; the routed trial was extracted like a release run and
measured by ``check-layout-final``'s script and ``make clock-report``.
The trials ran on uncommitted states of the clock tree stage between
c33fe84 and 03e5fb8; what they decided is in 6a5d376, ed8e007 and ee939b2.

The cause
---------

Route-8's tree (specification, The release 1.1 tree as built) spends 1.35 ns
of its 5.19 ns of mean insertion in five ``clkbuf_16`` delay buffers that
the tree builder put ahead of the ungated register tree. The builder treats
the 16 clock gates as macro sinks and joins them by a tree of its own, whose
two nets of 7 and 5 gates run about 1 mm each way (1.7 ns of slew at ss
before the flow's slew repair split them), and it then delays the register
tree to meet those late branches. With the gates' branches so deep, the
branches land 0.2 to 0.5 ns apart, the leaf balancing pads them to the
latest, and routing then spreads them again, since the placement estimate
charged every clock wire at met3's 0.215 fF/um.

Attempt 1: the tree builder's own handling
------------------------------------------

The gates were moved to the centre of their registers before the tree (by
14 to 642 um) and the builder was given ``-balance_levels``. The built tree
came out as before::

    [INFO CTS-0036]  inserted 20 delay buffers
    Built trees: clock arrivals at the slow corner, ns
      core_clk   3907 sinks  min 4.126  mean 5.202  max 5.490     (route-8: 4.128 / 5.206 / 5.474)
    Clock slew: clknet_1_0_0_core_clk, 7 loads, ... 1.694 ns at any pin

The builder's placement of the gates' tree does not follow the gates, and
its latency buffers stay. This attempt was dropped.

Attempt 2: branches hung on the register tree
---------------------------------------------

The builder's latency buffers were bypassed, the builder's cells that fed
the gates removed, and each gate's branch hung on the register tree where
its sinks' mean meets the ungated registers' mean (specification, Clock
tree). On the placement estimate the ungated registers came at 3.51 / 3.70
/ 3.93 ns as built, and after hanging the whole tree at 3.58 / 3.82 / 4.30
ns with 0.72 ns of skew. Three faults showed, and the review of the plan
(doc/design_review.rst, CR1 to CR10) found more:

- the SRAM gates (``sdlclkp_2``) could not drive their leaves, so the slew
  repair added a level, and the deep SRAM branches hung near the root on
  1.1 to 1.6 mm wires;
- one ``u_coefficients`` leaf below a ``clkbuf_8`` came 0.3 ns after the
  rest of its branch, and the leaf balancing, aimed at the latest leaf,
  pulled the mean to 4.04 ns;
- the fit's branch, hung before the balancing, ended 0.62 ns after the mean.

Two side trials were dropped: copying the slow buffers of the H-tree's last
level (their halves saw 0.29 and 0.59 ns of slew) spread the ungated leaves
from 0.50 to 0.99 ns, because the copies loaded the level above; and moving
the late ungated leaves to earlier taps made the latest one later (4.11 to
4.26 ns).

Attempt 3: the release 1.2 tree
-------------------------------

The SRAM gates became ``sdlclkp_4`` driving one level of leaves, sinks are
grouped by pin position, a tap's distance is taken to the nearest pin of its
net, the ungated leaves are balanced while the gates are off the tree, the
branches then hang and their early leaves are padded to the same goal, the
buffers above late leaves are upsized, and the fit hangs last. Clock wires
are estimated as met4. The stage then gives, on the estimate::

    Branches: ungated registers' mean arrival 3.352 ns at ss
    Branch u_coefficients/u_gate/u_cell          176 sinks  3.244 to 3.469, mean -0.041 after the registers, planned +0.000
    Branch u_delay_line_gate/u_cell              234 sinks  3.184 to 3.278, mean -0.119 after the registers, planned -0.050, off by -0.069
    Branch u_sync_correlator_gate/u_cell         328 sinks  3.262 to 3.359, mean -0.043 after the registers, planned +0.000
    Branch clock_skew_fit_root                   114 sinks  3.706 to 3.762, mean +0.387 after the registers, planned +0.400

with every branch within 0.08 ns of its plan, 36 hold buffers in the clock
tree stage and 14 more at global route (route-8: 131 and 81), and setup
+0.100 ns and hold +0.051 ns after the global route repair (route-8: +0.100
and +0.030).

An earlier state of attempt 3 (before the balancing was reordered) was
routed and extracted. Routed, the arrivals came later than the met4
estimate, not earlier as they had against met3, and the ungated registers'
spread grew from 0.25 to 0.47 ns::

    check-layout-final, trial routed database, ss
    Insertion delay min / mean / max, ns   core_clk  slow  4.000  pass   3.341 / 3.654 / 4.222
    Skew over 3786 registers, designed late apart, ns  0.400  MISS   0.881 latest u_coefficients/prbs[17]
    Designed late registers, 114, min / max after the mean, ns  0.3-0.5  MISS   0.245 / 0.306

No wire estimate fits both the leaves, which route on met1 and met2 and
longer than estimated, and the long nets, which route on met3 and met4. So
each ECO round now pads the early leaves again on the extracted parasitics
and brings the fit's branch back to its offset. One such round on the same
trial database gave::

    ECO clock: registers' mean 3.698 ns at ss before the balance
    Leaf balance core_clk: goal 3.771 ns, 13 leaves later than 3.893 ns left as they are
    Leaf balance core_clk pass 1: 36 delay cells, 0 registers' nets split from their clock buffers
    ECO clock: sky130_fd_sc_hd__clkbuf_1 ahead of the fit branch, now +0.406 ns after the mean

    check-layout-final after the round, ss
    Insertion delay min / mean / max, ns   core_clk  slow  4.000  pass   3.507 / 3.737 / 4.282
    Designed late registers, 114, min / max after the mean, ns  0.3-0.5  pass   0.437 / 0.497
    Skew over 3786 registers, designed late apart, ns  0.400  MISS   0.775 latest u_coefficients/prbs[17]
    Hold cells (hold<N>, dlygate*)   100    pass   63

The latest registers were those of the late ``u_coefficients`` leaf, whose
clkbuf_8 parent the final tree stage upsizes, and the round's slew repair
had split that branch's leaf driver behind new buffers, one level later.
The ECO now replaces such a clock driver by a copy for each half of its
loads on its own input net (ee939b2), tried on the same database::

    ECO sizing: clkbuf_3_0__f_u_record_writer/gated_clk at its largest drive, replaced by a clkbuf_16 at the centre of each half of its 8 loads

Not checked in the trials
-------------------------

- The final state of attempt 3 was not routed before the release run
  (route-10); its routed figures are in runs/route-10.rst.
- Hold at ff after one ECO round of the trial was +0.038 ns, under the
  0.05 ns target; the release run has a second round.
- The trials were measured in the functional mode only.
