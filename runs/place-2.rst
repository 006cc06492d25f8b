place-2: constants optimized across modules, setup repair
=========================================================

Commit a63479d, 45,601 synthesized cells, die 2941.95 x 1838.72 um at 44.0%.
The layout check passes (utilization 44.07%, aspect 1.600, eight chains of
483 and 484 flops, one passing from ``core_clk`` to ``apb_pclk`` through a
lockup latch).

=========  =========  =========
Module     place-1    place-2
=========  =========  =========
u_fit      -4.33      -3.67
u_peak     -2.01      -0.71
u_loops    -0.79      +0.14
WNS        -4.333     -3.670
TNS        -372.4     -84.9
=========  =========  =========

The fit still misses in its accumulate stage: the late-addend select
(fanout 58) feeds a six-row tree and the 58-bit adder. The next commit
(3f4e438) moves the addend into the product tree and duplicates the selects;
the module estimate went from -1.9 to +0.7 ns.

The layout picture of that time (``ssw_engine_placed.png``, since replaced)
was from this run. At the
whole-die scale the renderer draws the SRAMs and pins but not
the standard cells, so it shows the floorplan rather than the cell spread.
