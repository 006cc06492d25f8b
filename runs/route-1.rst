Route-1: place-6 through the clock tree, routing and ECO
========================================================

Commit cf1488c for the RTL; the layout stages as of the commit named in each
step. The placed database is place-6's.

Clock tree
----------

The first tree left each clock pin driving its tree's root over 1.3 to
1.6 mm of wire from the pin's buffer-sized driver (the constraints' driving
cell): 3.56 ns of slew at ss at the root, against the design's 0.75 ns, and
2 ns of insertion before the root. ``repair_clock_nets -max_wire_length 250``
mended the root but also buffered 45 long wires inside the trees and spread
the core_clk arrivals from 4.94 to 7.26 ns at ss. A clkbuf_16 beside each
clock pin (commit 94065d3) fixed the root alone::

    core_clk   3894 sinks  min 3.110  mean 3.687  max 4.113
    apb_pclk     91 sinks  min 0.942  mean 0.950  max 0.967

Setup repair against the tree, with 0.8 ns of margin for the estimate's
optimism, left +0.642 ns at the placement estimate; hold repair at both
corners +0.048 ns.

Global route
------------

132 port buffers (``buffer_ports``) and one buffer each on ``scan_enable`` and
``test_mode`` went in before the route. No overflow (18.9% of the resources).
With global-route parasitics the worst slack was -0.411 ns (TNS -4.0) before
repair and -0.061 ns (TNS -0.11) after it; hold +0.064 ns; no antenna
violation. An earlier attempt stopped after the antenna repair, in the
legalization and incremental route that followed it, with "invalid command
name" on a truncated command; a stray second process of the same stage was
writing the same log at the time, so the cause is not settled. Those steps
were dropped: the antenna repair places and routes its diodes itself.

Detailed route
--------------

Detailed routing on met1 to met4 ended with no violation, and the antenna
repair's rounds with no violation either. A sign-off run on this database
(``--only`` all but the decks, commit 5f5fcf2) passed setup and hold in both
modes at every corner with the sign-off's own extraction::

    setup_slack_ns=0.28821 hold_slack_ns=0.055806 timed_endpoints=24022

and found four things to mend, which the ECO stage and the configuration
then took up (commit 5955834):

- crossings: the core reset's bridge synchronizer stood second stage, then
  first stage, at the end of chain 5's core_clk part, so the first stage
  also drove the lockup latch; and ``scan_out[5]`` comes from an APB
  read-data flop, which had no crossing entry;
- clocks: the lockup latch hung on an inner net of the core_clk tree, with
  241 ps of slew at tt against 150;
- electrical: 249 pins over 0.75 ns of slew at ss, most of them on nets that
  had gained antenna diodes after the last repair, and one SRAM output at
  27.98 fF against its 27.56;
- gatesim, power and ir: the bench required ``scan_out`` to be 0, which holds
  in the RTL only.
