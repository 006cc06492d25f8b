Route-3: the closing layout from a clean checkout
=================================================

Route-3 is the layout of the closing run. ``build/`` was linked to a new,
empty folder under /var/cache and every stage ran from a clean clone of
main, through ``make`` at 8 threads, with the RTL frozen at cf1488c. The run
was split: the stages ran in steps (``make scan``, ``make scan_chains``,
``make route``, then ``make signoff SIGNOFF_ARGS=--record``) while later
stages were still being changed, and each step pulled main first. A stage
that had already run was never run again on a changed input, because every
stage follows the checksums of its inputs. The commits of each step are in
the table of runs.

Synthesis and placement
-----------------------

Synthesis gave the same 45,724 instances as place-6 (45,717 cells and seven
SRAMs). Global placement now holds each SRAM's read-data registers and the
drivers of its address, data and control pins in rows at the macro's pin
edge::

    SRAM pin neighbours: u_record_ampos0/u_macro         77 cells in 9 rows
    ...
    SRAM pin neighbours: u_template/u_macro              76 cells in 9 rows

The first stitch stopped on a buffer that timing-driven placement had left
between a synchronizer's two stages (``drives 0 scan flops, not one second
stage``); the stitcher now looks through buffers (commit 94d0671). The
chains are 497 flops each, chain 5 with 498, and every synchronizer's second
stage follows its first; ``check-stitched`` passes.

The fanout stage built the trees of ``scan_enable`` and the two large
resets, after taking out the 213 and 57 buffers that global placement had
left on the resets::

    Tree scan_enable: 3987 loads, buffers by level from the leaves 162 64 16 4 1
    Tree access_rst_n: 609 loads, buffers by level from the leaves 58 16 4 1
    Tree rst_n: 3000 loads, buffers by level from the leaves 128 32 8 2 1

=============================================  ==============  ==============
Detailed placement                             place-6         route-3
=============================================  ==============  ==============
Stage time, fanout trees                       none            28 s
Stage time, repair and legalization            51 s            36 s
Slew and capacitance misses found by repair    43 and 133      60 and 6
Buffers inserted by repair                     925             62
Placed WNS (ns)                                +0.461          +0.347
=============================================  ==============  ==============

The place-6 stage times were measured again on its database at 4 threads,
since its logs keep none. The 20 minutes that the repair once spent on
these nets belong to an earlier flow (place-3 and before) and did not recur
at place-6.

Clock tree
----------

The tree builder left the core_clk registers 0.76 ns apart at the
placement estimate, and the leaf balancing then put 360 clock delay cells
ahead of the early leaves::

    Built trees: clock arrivals at the slow corner, ns
      core_clk   3894 sinks  min 3.279  mean 3.653  max 4.039
    Leaf balance core_clk pass 1: 421 leaves, arrivals 3.374 to 4.039 ns
    Leaf balance core_clk pass 1: 360 delay cells, 0 registers' nets split from their clock buffers
    Leaf balance core_clk pass 2: 421 leaves, arrivals 3.698 to 4.039 ns
    Balanced trees: clock arrivals at the slow corner, ns
      core_clk   3894 sinks  min 3.544  mean 3.822  max 4.039

The lowest arrival after balancing (3.544 ns) is the lockup latch's falling
edge, which the balancing does not move. Hold repair then needed 32 buffers
against route-1's 111, and the stage took under two minutes.

Global route
------------

Repairing antennas on the global routes before the electrical repair, as
route-2 had done inside its ECO, needed 2,416 diodes for 951 violations on
the unbuffered nets, and left the router without routes for the repair that
followed::

    [INFO GRT-0015] Inserted 2049 diodes.
    [WARNING EST-0026] Missing route to pin place17022/A in net _000_.
    [ERROR EST-0104] inconsistent parasitics state

A second global route after the diodes only rerouted one net and stopped on
the same error, so the antennas went back after the repair (commit
2e91e55). There they needed 2,203 diodes, about as many as route-1's 2,230.
No overflow (20.2% of the resources); WNS -0.454 ns before the repair and
-0.007 ns after it, hold +0.054 ns.

Detailed route
--------------

The route reached zero violations, and its antenna rounds added 7 diodes in
the first round and none in the second.

ECO
---

Route-3's ECO was where the stage took its present form. The routed
database, extracted, had 97 pins over the slew limit on about 30 nets (worst
1.24 ns, a correlator net carrying 17 antenna diodes, and the root of the
``scan_enable`` tree at 0.82 ns) and none over capacitance. The attempts, in
order:

=====================================================  =========================================
Repair                                                 Outcome
=====================================================  =========================================
``repair_design`` after an incremental global route,   EST-0104, inconsistent parasitics
placement estimate with the extraction read over it    state
the same without the incremental global route          the same error
``repair_design`` on the placement estimate alone      saw 14 slew violations of the 97 pins;
                                                       the extracted wire of those nets was up
                                                       to 2.4 times the estimate
upsizing each offending driver on the extraction       10 drivers: 8 upsized, 2 at their
                                                       largest drive got a buf_8 beside them;
                                                       0 left in the session
=====================================================  =========================================

The detailed route after that repair stopped at once::

    [ERROR DRT-1231] Pin u_record_writer/ampos_word\[14\]$_DFFE_PN0P_/RESET_B does not have access point

with 277 nets to route again (the changed cells' nets and those of every cell
within 5 um), with 24 (the changed cells' nets alone), and on a copy of the
routed database with nothing changed at all, with and without
``-no_pin_access``. The flop is 55 um from the nearest changed cell and none
of its nets was touched, so the routed database itself holds a pin that the
router can no longer reach incrementally. A second detailed route in the
same session after the error stalled at 757 violations. The ECO round is
therefore run again by the Makefile with every net routed afresh when its
incremental route stops on DRT-1231 (commit d551870).
