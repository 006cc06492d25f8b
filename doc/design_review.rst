Design review
=============

The findings on the plan came in two rounds, DR1 to DR11 and SR1 to SR6,
those on the clock gating of release 1.1 in a third, PR1 to PR6, and those
on the clock tree of release 1.2 in a fourth, CR1 to CR10.
Every finding below held against the plan as written, and each now has a fix
in the specification and a bench run, layout run or check that covers it.
Bench runs are named by their plusargs (``test=NAME``), layout runs by their
names in runs/, and checks by their make targets.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A toggle handshake with a core reset alone after one APB write sees the
       old toggle as new and repeats the write; every later read returns the
       result of the one before. An APB reset alone does the mirror image.
     - serious
     - Four-phase level handshake. Bridge flops on both sides are held in
       reset while either domain is, and the APB side answers with
       ``apb_pslverr`` and raises no request until the handshake is idle.
       Minimum reset lengths in the interface's reset table.
     - ``test=reset_traffic``, ``test=reset_sweep``
   * - DR2
     - A peak on the last window position gives zero curvature or an offset
       of -1.5 samples, which enters the fit.
     - serious
     - A guard position at each window end; the maximum is taken over the
       inner positions and accepted only above the threshold and above its
       neighbours (rule of SR2).
     - ``test=peaks``
   * - DR3
     - A 64-mark burst with mark 10 lost gives a denominator of 1,346,336,
       but a table indexed by the count holds 1,312,416, so slope and
       intercept are 2.6% off.
     - serious
     - Sums over the true indices of accepted crossings; the time-fit
       reciprocal is formed during the last window with and without the last
       crossing; fewer than two accepted crossings make the spiral invalid.
     - ``test=missed``
   * - DR4
     - The fan-out starts from the delay line at edge 2, so products could
       not land at edge 2 and ``sv_valid`` would rise in cycle 17.
     - serious
     - Edge 2 is the replicated delay line; digit selects and the tree take
       edges 3 and 4.
     - ``FIGURE latency_cycles`` of every run; placed timing at ss (runs
       place-1 to place-6) and the timing checks of ``make signoff``
   * - DR5
     - One head reading 25% hotter moves a multiply-only position with gain.
     - serious
     - Position is a ratio of amplitude sums; its reciprocal runs beside the
       interpolation.
     - ``test=gain``
   * - DR6
     - A throughput figure from the timebase prints 4 even for a design that
       skips inputs.
     - serious
     - The figure counts the samples the bench drove over the span of its
       bursts, and is 0 on any mismatch; the spiral spacing (4,882 samples)
       is not a multiple of four.
     - ``test=workload`` and the goal on ``bench_samples_per_cycle``
   * - DR7
     - Macros flush with the west or east core edge leave no room for the
       drivers of their west-side pins and for port 1's tie cells; the 0.04 ns
       pin slew allows only about 30 um of wire.
     - serious
     - A 60 um outer channel at every end macro, or mirroring towards a
       neighbour's channel; routing margins north and south. The drivers of
       every address, data and control pin and the read-data registers are
       placed in rows along the pin edge before global placement. The Liberty
       limit of 0.04 ns is met by no sky130hd driver, so the pins are held to
       the design-wide 0.75 ns and their setup is extrapolated.
     - The floorplan check in CI (``check-stitched``); the worst slew of each
       SRAM pin group at ss and ff in ``check-layout-final``; routing and slew
       in the ``routing`` and ``electrical`` checks of ``make signoff``
   * - DR8
     - A 5-bit coefficient needs three radix-4 digits, so a tap adds three
       rows; a one-stage 72-row tree needs 12.0 ns against about 11.4 ns.
     - serious
     - Three Booth rows per tap; the tree crosses the register between edges
       3 and 4.
     - ``test=workload`` and ``test=peaks`` against the model, and placed
       timing at ss (runs place-1 to place-6)
   * - DR9
     - A burst ending just before a time-based bank swap writes its record
       into the new active bank.
     - minor
     - The swap follows the last spiral's record, counted by spiral;
       ``STATUS`` gives the completed bank and revolution count.
     - ``test=boundary``
   * - DR10
     - A core reset within 0.1 ns of a clock edge cuts a macro write or a link
       transfer part-way.
     - minor
     - Macro access and link flops take a reset asserted synchronously to
       ``core_clk`` (extended by SR4).
     - ``test=reset_link``; ``check-reset-x`` (no control output unknown
       after either reset, from unknown flops, on the synthesized netlist)
   * - DR11
     - The half-cycle read budget rests on the SRAM's only Liberty view,
       typical at 1.8 V and 25 C.
     - minor
     - Every figure that rests on it is marked as an estimate, with a 10%
       derate on the macros.
     - Documents and run records; the SDC's macro derate

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - With whole crossing times in the fit sums, the reciprocal's relative
       error scales the whole time: 64 marks 100 samples apart move the
       fitted centre by about 1.4 samples when only the last mark is missed.
     - serious
     - The sums hold each crossing's deviation from its expected time, and the
       time is the fitted deviation at the burst centre.
     - ``test=missed`` (all marks against the last one missed)
   * - SR2
     - A peak midway between two samples (900, 1200, 1200, 900) has no value
       strictly above both neighbours and is rejected.
     - serious
     - The earliest maximum is kept and accepted when strictly above the
       earlier neighbour and at or above the later one.
     - ``test=peaks``
   * - SR3
     - Nothing aligns the windows with the spirals after reset, so the engine
       may never lock, and the spiral number is unknown.
     - serious
     - A search state acquires the first mark after a quiet gap;
       ``SPIRAL_FIRST`` numbers the acquired burst, and RRO subtraction
       waits for ``CONTROL.rro_enable``.
     - ``test=acquisition`` (the stream opens inside a burst, and a decoy
       run follows a gap one cycle short of ``SEARCH_GAP``)
   * - SR4
     - A core reset clears ``sv_data`` and the macro's data inputs at once
       while ``sv_valid``, ``csb0`` and ``web0`` are still asserted.
     - serious
     - Every flop that forms a macro access or link transfer, data included,
       takes the synchronously asserted reset; the bridge's address and data
       have no reset and change only while the request is low.
     - ``test=reset_link``, ``test=reset_sweep``
   * - SR5
     - No rule for a new correction while the previous one waits on
       ``sv_ready``.
     - serious
     - The presented correction stays stable, the newest later one waits in a
       pending register, and ``DROP_COUNT`` counts the replaced ones.
     - ``test=backpressure``
   * - SR6
     - Two accepted crossings with dibit amplitudes +40 and -40 give an
       amplitude sum of 0, and the position is arbitrary.
     - serious
     - A spiral is also invalid when its amplitude sum is below ``AMP_MIN``;
       it sends no correction and changes no loop state.
     - ``test=gain``

Clock gating
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR1
     - With separate gates for the macro and its read-data register, a read
       followed at once by another access of the same macro (a template load,
       or an APB read and then an engine write) is captured at the edge that
       starts the next access, when ``dout0`` holds for only a few gate
       delays. The two gated leaves can differ by the routed skew, and no
       Liberty arc times this hold.
     - high
     - One gate per macro drives the macro clock and the 32 read-data flops
       on one net, as in release 1.0.
     - The RTL, where the clock pin and the flops share one net;
       ``check-layout-final``, which fails where a read-data register hangs
       below another gate than its SRAM's clock pin (seen to fail in
       ``check-layout-final-negative``) and gives the capture offset
   * - PR2
     - A macro gated to its access cycles alone is left after each access
       with its wordline and its sense or write enables on, while the gated
       clock stays low until the next access, and after a reset it gets no
       deselect edge.
     - medium
     - The gate's enable is ``mem_select || select_previous``, so every
       access is followed by a deselect edge; ``select_previous`` resets to
       1, so the macros are clocked, deselected, through a reset.
     - The SRAM models' check that an access is ended by a rising edge
       within 20 ns, in every bench run; ``tests/test_gating_probe.sh``
       (fails without the trailing edge)
   * - PR3
     - One enable for the whole datapath stays high for about 25 cycles per
       window, so with marks 16 to 17 cycles apart it never falls inside a
       burst, and the gating saves only between bursts.
     - medium
     - One registered enable per unit from the sequencer's window offset,
       each with its own lead and drain (specification, Clock gates). On
       the workload the correlators are clocked for 41.8% and 36.9% of the
       ``TRACK`` cycles.
     - ``tests/gating_probe.sh`` on all runs (the correlator and peak gates
       close between the windows of every burst) and on the case
       ``sparse``, whose marks 120 samples apart also close the delay line
       gate between windows
   * - PR4
     - A mutant that only widens an enable changes no output, and the
       sign-off replaces it only if its proof ends in time.
     - medium
     - The SRAM enable needs no extra register beyond ``select_previous``.
       The datapath enables are four flops and a counter in the sequencer.
     - ``signoff run --only mutants`` at the default seed and at seeds 2
       and 3: 29, 28 and 26 of 30 caught over all modules, 19, 18 and 19 of
       20 in control logic. No survivor lies in the new logic. Of the four
       draws that fell there, two were caught (a gate's clock pin, the dibit
       correlator's enable inverted) and two set aside by rule (a gate's
       test pin, ``select_previous`` stuck at 1). With the cases of
       ``tests/cases/limits`` as a twelfth bench run, the same check on
       090c9e1 caught 29, 28 and 29 of 30 and 19, 20 and 19 of 20. The four
       survivors left at seeds 2 and 3 are a test-mode reset bypass and three
       that change no output the interface defines (README, Open items)
   * - PR5
     - A window that the sequencer closes at once, because it was scheduled
       behind the current position, could close while the peak's clock is
       stopped, and its spiral would get no record.
     - low
     - The peak's window state and the crossing held until the next close
       stay on ``core_clk``, and a passed window's offset lies inside every
       lead, so the datapath is also clocked.
     - Not in a bench case (every case has marks 64 to 68 samples apart);
       the RTL keeps those registers ungated
   * - PR6
     - The power figures of the plan do not name their report, and the SRAM
       part rests on a Liberty view that is typical only.
     - low
     - Every figure in the specification names its run, and the SRAM part
       is marked as resting on the typical-only view.
     - signoff-5's power run on route-5 (68.07 mW as signed off, 33.07 mW
       from the Liberty views, SRAMs 0.17 mW); specification, Power


Clock tree of release 1.2
-------------------------

The plan of the rebuilt ``core_clk`` tree (specification, Clock tree) was
reviewed with the trial runs of route-9 on route-8's placement. Arrivals
are at ss on the placement estimate unless stated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR1
     - The fit's new cells were named ``clock_fit*``, while
       ``check-layout-final`` finds the designed-late registers behind a
       ``clock_skew_fit_*`` cell. It would stop with no fit register found,
       and count the 114 products, 0.34 to 0.45 ns late, in the skew.
     - high
     - The fit branch's cells are ``clock_skew_fit_root`` and
       ``clock_skew_fit_leaf_*``. The stage stops when no product register
       is on the clock.
     - ``check-layout-final`` in the release run (fit row);
       ``check-layout-final-negative`` (no fit register found fails)
   * - CR2
     - The leaf balancing aims at the latest leaf less 0.1 ns. One late leaf
       of the ``u_coefficients`` branch (4.30 ns against a mean of 3.82)
       would pull every other leaf up and the mean towards the 4.0 ns limit.
     - high
     - The goal counts only leaves within 0.25 ns of the mean of all leaves,
       and the stage log reports the leaves left later.
     - Stage log of the clock tree stage; insertion and skew rows of
       ``check-layout-final``
   * - CR3
     - With the fit hung before the leaf balancing, a balancing cell above
       the fit's tap, or the balancing's move of the mean, leaves the fit
       0.33 ns or up to 1.2 ns after the mean instead of 0.4 ns.
     - high
     - The fit branch is hung after the balancing.
     - Fit row of ``check-layout-final``
   * - CR4
     - The branch passes used fixed delay figures (a ``clkbuf_2`` counted as
       0.16 ns took 0.22), so a branch swung around its aim, and a branch
       that was late by a little moved to a tap 0.4 ns earlier.
     - medium
     - Delay cells are measured as built after each pass, a late branch
       first loses a delay cell of an earlier pass, the root net is a tap,
       and up to eight passes run. The final table is printed.
     - Branch table in the stage log; skew row of ``check-layout-final``
   * - CR5
     - Leaves were placed from the SRAM macro's centre, about 390 um from
       its clock pin, so the legalizer moved them about 220 um, and the SRAM
       branches landed 45 to 174 ps away from where the passes left them.
     - medium
     - Sinks are grouped and leaves placed by pin position.
     - Capture-offset rows of ``check-layout-final``
   * - CR6
     - With every branch aimed at the mean, an SRAM clock pin became the
       latest sink, after the arbiter flops that launch the SRAM inputs on
       the shortest paths in the block (route-8's worst hold at ss and tt was
       at such a pin).
     - medium
     - The SRAM branches are aimed 0.05 ns before the mean.
     - Hold rows of ``check-layout-final``; the sign-off's hold check
   * - CR7
     - An ``sdlclkp_2`` could not drive an SRAM branch's leaves (0.9 to
       1.5 ns of slew), so a level was added, the branches became about
       1.1 ns deep and hung near the root on wires of 1.2 to 1.6 mm.
     - medium
     - The SRAM gates become ``sdlclkp_4`` and drive their leaves. A
       tap's distance is taken to the nearest pin of its net, and the branch
       buffer stands there.
     - Branch table in the stage log; clock-pin slew in the sign-off
   * - CR8
     - The 24 ``rc_sample`` pin registers, 0.1 ns before the mean in
       release 1.1, would be balanced to the mean and lose that hold margin
       against the input delays (24 hold cells).
     - medium
     - The delay line's branch is aimed 0.05 ns before the mean.
     - Hold cell row of ``check-layout-final``
   * - CR9
     - Insertion falls by more than 1 ns at ss, so the arcs at the pins in
       the views move (``rc_sample`` setup and hold, ``sv_data`` clock to
       output) and the integration notes' figures no longer hold.
     - medium
     - The port budgets still count from the mean arrival. The views are
       written again and the integration notes measured again for the
       release.
     - ``make views`` in the release run; integration notes
   * - CR10
     - Cells were chosen by instance name (``delaybuf_*``), so a renamed
       cell or a count of zero would pass without notice.
     - low
     - The latency buffers are found by tracing the ``core_clk`` network
       and counted in the stage log. The fit's registers are found by
       query, and the stage stops when there are none.
     - Stage log of the clock tree stage

Clock tree of release 1.2 as built
----------------------------------

The tree changes that came after CR1 to CR10 were reviewed as built in
route-15: each gate's branch built by the flow, the ECO's mending of late
branches, its third round and the sizing of the clock leaves. The cases
were worked on a copy of route-15's final database with OpenSTA, in both
modes at ss, tt and ff, with the flow's slow and fast extraction and the
typical extraction of signoff-15, and on the stage logs of route-15's ECO
rounds. No layout stage, ECO round or sign-off was run again, and no
capture pattern was simulated. Figures are at ss in the functional mode
unless stated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR1
     - A capture cycle that pulses both clocks in phase, as the tester
       drives them in shift (``test_mode`` high, ``scan_enable`` low,
       50 ns), has 215 hold checks from ``apb_pclk`` to ``core_clk`` below
       zero at ff and 109 at ss. The worst is ``u_apb_slave/request`` to
       ``u_apb_bridge/u_request_sync/meta``, -0.630 ns at ff and -1.428 ns
       at ss. Of the others at ff, 90 end on the SRAM arbiters' access
       registers (``g_port[5].u_arbiter/mem_write_data[29]``, -0.489 ns)
       and 114 on the configuration registers, because the ``core_clk``
       registers are clocked 0.9 ns (ff) to 2.5 ns (ss) after the
       ``apb_pclk`` registers. The shift constraints cut
       these holds, since the D pins capture nothing while ``scan_enable``
       is high, and no document says how the capture clocks are applied.
     - serious
     - A capture cycle pulses one of the two clocks, never both, or the
       test program masks the ``core_clk`` registers that the bridge feeds
       whenever both pulse. The integration notes (Modes and scan) must
       say so. A capture constraint set with ``scan_enable`` low and one
       clock pulsed would let the sign-off time the rest of capture.
     - none — open
   * - TR2
     - The third ECO round balances within 0.1 ns, but its smallest delay
       cell takes about 0.24 ns in place (the balancing ``clkbuf_1`` cells
       measure 0.19 to 0.34 ns), so a leaf 0.05 to 0.24 ns before the goal
       gets nothing. In route-15 the round found the leaves at 3.288 to
       3.611 ns, set the goal at 3.560 ns and added 33 delay cells for the
       earliest. On the final extraction 359 of the 399 leaves lie 0.05 to 0.24 ns
       before that goal, and the leaf means span 3.258 to 3.610 ns. The
       skew of 0.354 ns meets its bound with 46 ps to spare through the
       routed spread, not through the balancing.
     - minor
     - Give the balancing a step finer than a delay cell, for example the
       leaf's own size (``clkbuf_4``, ``clkbuf_8`` or ``clkbuf_16``) timed
       in place, or give its real resolution, about 0.25 ns, in the
       specification instead of 0.1 ns.
     - Skew row of ``check-layout-final`` (the result only)
   * - TR3
     - The fit branch is corrected by whole delay cells, and the smallest
       one ahead of its ``clkbuf_16`` root takes about 0.3 ns, more than
       the 0.2 ns width of its bound. The ECO judges the branch's mean
       against 0.4 ns with 0.06 ns of tolerance, while
       ``check-layout-final`` bounds its earliest and latest register to
       0.3 to 0.5 ns, and the branch itself spreads over 0.038 ns. In
       route-15 the first round found the fit +0.592 ns after the mean and
       swapped the ``clkbuf_2`` ahead of the root (0.301 ns) for a
       ``clkbuf_1`` that the mean of the other delay cells gave as faster.
       It took 0.308 ns, and with the registers' mean moved from 3.462 to
       3.416 ns the second round found the fit at +0.656 ns and removed
       the cell. The third round found +0.321 ns and had no cell short
       enough, and the check then found the earliest register 0.301 ns
       after the mean. The offset serves the path into the products, which
       keeps +0.396 ns (``u_fit/issue[10]`` to ``u_fit/product[108]``),
       and the products launch with +2.132 ns, so the bound is a plan
       target rather than a timing limit.
     - minor
     - Judge the fit in the ECO by its earliest and latest register
       against the check's bounds, and stop the round where no whole cell
       brings it inside, rather than at the check after the sign-off. A
       correction finer than a delay cell must be measured on its own
       extraction, for example in a fourth round that only measures and
       mends the fit (README, Open items).
     - Fit row of ``check-layout-final``
   * - TR4
     - The leaf sizing runs before the late branches are mended and lets a
       leaf become as late as the latest leaf. In route-15's first round
       that bound was 3.839 ns, while the same round then found the
       ``u_coefficients`` branch 0.173 ns late and mended it, and its
       balancing took 3.644 ns as the goal and left the two leaves after
       3.746 ns as they were. A leaf sized up to 3.84 ns would set a new
       top that the balancing, which only delays, cannot take back. On the
       final extraction the latest leaves are unsized ``clkbuf_16``
       (``clkbuf_leaf_120_core_clk_regs``, 3.610 ns), so the fault stayed
       latent.
     - minor
     - Mend the late branches before the sizing, and bound a sized leaf by
       the balancing goal plus half its window rather than by the latest
       leaf.
     - Skew row of ``check-layout-final`` (the result only)
   * - TR5
     - A late gate branch can be mended by moving its branch buffer up to
       the net that feeds its tap's driver. The gain is taken as that
       driver's delay, while the buffer stays where it stands and gets a
       new wire to the new net, which no extraction of the round has seen.
       Moved up the register tree in this way, the fit branch came 0.41 ns
       after the mean in place and 0.75 ns once routed (specification,
       Clock tree). Route-15's rounds only removed or swapped delay cells,
       so the move has not been tried in a release run.
     - minor
     - Place the moved buffer at the new net's nearest pin and charge its
       new wire on the placement estimate, or leave the move out and mend
       a late branch by its delay cell only.
     - none — open
   * - TR6
     - The ECO's slew repair counts antenna diodes as loads, and within a
       round it reads a driver's net with its old extracted wire after a
       buffer has been put on it. In route-15's first round
       ``scan_out_buffer_0`` was split by halves of its 12 loads, eleven of
       them diodes, so ``eco_driver_24_1`` (``clkbuf_16``) drives only six
       antenna diodes, and the net from ``u_record_time0/read_data[13]`` to
       the two copies then had 1.44 to 1.66 ns of slew. The second round then put a
       ``buf_16`` on that net in each of six passes, since each pass found
       the same slew at the register's output, so the final layout has six
       ``buf_16`` in series behind that register (1.38 ns from its output
       at ss). Its paths keep +6.49 ns (to
       ``u_apb_bridge/response_data[13]``) and +10.17 ns (to
       ``scan_out[0]``), so no check failed.
     - minor
     - Count only loads that are not diodes, and in a pass skip a driver
       that already has a buffer of the same round behind it. A later ECO
       can take out the chain and the idle ``clkbuf_16``.
     - none — open (the electrical check passes, and nothing looks for
       repeated buffers or cells without a load)
   * - TR7
     - Every round decides on the extraction of the round before and then
       routes the changed nets again, so the last round's changes are
       first measured by ``check-layout-final``, after the whole sign-off.
       In route-15 the round's own figures held (registers' mean 3.425 ns
       and fit +0.321 ns in the round, 3.428 ns and +0.319 ns on the final
       extraction). A round that falls back to routing every net, as
       route-15's first did after three DRT-1231 tries, leaves its sized
       leaves, balancing cells and fit swap resting on wires that are gone.
       The next round measures them again, but the third has no next round.
     - note
     - None needed while the check fails the run. A last round that routed
       every net again could be followed by a round that only measures.
     - ``check-layout-final``
   * - TR8
     - SRAM capture and hold as built. The SRAM branches were aimed 0.05 ns
       before the registers' mean, but the ECO leaves a branch within
       0.06 ns of its aim and routing adds to that. At ss ``u_template``
       and ``u_rro_current`` end 0.045 and 0.048 ns after the mean, and at
       ff 0.004 and 0.013 ns before it. The worst SRAM input hold is
       +0.169 ns at ff (``u_record_time0/u_macro/din0[29]``), +0.255 ns at
       tt and +0.458 ns at ss. The sizing made some read-data leaves
       ``clkbuf_4`` (``u_rro_learned_clock_gate_u_cell_leaf_2``) while the
       leaf of each SRAM clock pin stays ``clkbuf_16``, so the read-data
       registers clock 0.035 ns before to 0.103 ns after their SRAM's clock
       pin. The read launches on the falling edge and keeps at least
       +5.67 ns of setup at ss and +6.86 ns of hold at ff.
     - note
     - None needed.
     - Hold and capture rows of ``check-layout-final``; the sign-off's hold
       check
   * - TR9
     - Shift with ``scan_enable`` high, through the lockup latch.
       ``scan_lockup_5`` is clocked on the leaf net of the ``apb_pclk``
       flop that launches into it (``clkbuf_3_5__f_apb_pclk``), so the hold
       into it is a same-edge check: +0.259 ns at ff, +0.432 ns at tt,
       +0.893 ns at ss. Out of the latch into
       ``u_core_bridge_reset/g_sync_assert.u_sync/meta`` the setup is at
       least +24.9 ns and the hold at least +23.4 ns at every corner. The
       worst hold in shift is +0.093 ns at ff (``scan_in[7]`` to
       ``g_port[5].u_arbiter/mem_address[3]``, and ``u_registers/marks[5]``
       to ``u_apb_bridge/response_data[28]``), and into the scan inputs of
       the designed-late fit products +0.224 ns at ff. An ECO split of that
       ``apb_pclk`` leaf could put the latch and its launching flop on
       different copies.
     - note
     - None needed. The lockup rows hold the latch to zero slack, and the
       hold row holds it with every other check to 0.05 ns.
     - Lockup and hold rows of ``check-layout-final`` in ``shift``; the
       sign-off's hold check in ``shift``
   * - TR10
     - The gates' clock pins hang high on the register tree, at 1.74 to
       2.66 ns, which is 0.77 to 1.69 ns ahead of the registers' mean and
       costs their enables that much setup. The worst enable setup is still
       +6.35 ns (``u_loops/u_gate`` from ``u_registers/enable``), and the
       worst enable hold +0.68 ns at ff (``u_template_clock_gate``). Moving
       the nine gates to their registers' centres lengthened the
       ``scan_enable`` wires to their test enables, which had 0.97 ns of
       slew on the routed database (``u_delay_line_gate/u_cell/SCE``, over
       0.75 ns) until the first ECO round mended them (0.640 ns at most on
       the final layout, at ``u_peak_gate``). ``scan_enable`` is a constant
       in both modes, so its paths to the gates and flops are timed in
       neither. It reaches the gates 4.16 ns after its pin, well within a
       50 ns shift cycle.
     - note
     - None needed. A capture constraint set (TR1) would also time
       ``scan_enable``.
     - The sign-off's ``electrical`` check (test enable slew)
   * - TR11
     - Leaf sizing and hold at corners other than ss. The sizing judges slew
       and arrival at ss alone. At tt the worst register clock pin sees
       117.1 ps (limit 150) on a ``clkbuf_16`` leaf, and ``clkbuf_4`` and
       ``clkbuf_8`` leaves reach 111.0 and 113.0 ps. At ss 218 register
       clock pins are over the sizing's 0.17 ns and none over the repair's
       0.21 ns (worst 0.185 ns). The registers below ``clkbuf_4`` leaves
       sit on average 0.015 ns after the mean of all leaves at ss, and
       0.006 and 0.009 ns before it at tt and ff, so the sizing moves no
       corner apart, and the skew without the fit is 0.139 ns at ff. The
       worst hold is the removal at ``u_apb_bridge/u_request_sync/q``,
       +0.078 ns at ff, launched below a sized ``clkbuf_8`` leaf at
       1.191 ns and captured below a ``clkbuf_16`` leaf at 1.335 ns.
     - note
     - None needed.
     - The sign-off's ``clocks`` and ``electrical`` checks; hold row of
       ``check-layout-final``

Review of the functional ECO plan (release 1.3)
-----------------------------------------------

The plan of the carried-``Sia`` ECO (specification, Functional ECO
(release 1.3)) was checked by reading the patches, the ECO's scripts, its
sign-off configuration and Makefile rules, and the trial run of stage
``14_eco1``, and by small Python checks of the trial's cone list against
release 1.2's final DEF. No layout stage, extraction or sign-off was run
for this review. The fixes below are proposals and are not yet in the plan.

The RTL fix itself holds. A window closes in the cycle of ``burst_start``
only when its inner positions and right guard share one cycle, which needs
``2H + 2 <= 4``, so only ``H = 1`` with ``E(j, 0) = 1 mod 4``. That crossing
is always mark 0, so its ``i * a`` is zero. In that cycle ``Sia`` is the only
sum whose stale value is used later. ``Sa`` is also
read stale there (``amplitude_total``), and ``time_selected`` takes the
previous burst's fit set, but both are used only for the last crossing, and
``N >= 2``. A crossing of the previous burst cannot close in that cycle,
because ``S >= N * D + 2H + 80`` leaves at least ``D + 79`` samples (about
35 cycles) between the last close and the next burst's first inner
position, against the 11 cycles from a close to the link register. The scan pins of the 23
changed registers are untouched (only ``D`` moves, checked on the start
DEF), the sweep stays off sequential cells, tie cells and clock gates, and
in the trial no swept gate drove a live load and no net was left with only
an antenna diode. The keep list of the frozen table has everything that the
specification names. The grid's ``met4`` straps and ``via3`` cannot be held
as layers, since signals use ``met4``, and are left to the grid and IR
checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Key
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER1
     - The committed list of swept gates is empty, while the trial swept 339
       start cells. The frozen ``placement`` check counts each as removed and
       fails. The list is also a build output that must be committed by hand
       after ``make eco1-swept``. A rebuild that names one gate differently
       (38 of the 339 are placer buffers, ``placeN``) leaves an entry that
       matches nothing, which fails as well. So ``make signoff`` from a clean
       checkout cannot pass.
     - serious
     - Remove the need for the list with the fix of ER3, which removes no
       start cell. If a sweep stays, let make write the list in the build
       for every run and the configuration read it there, so that it
       always matches the database.
     - Sign-off ``frozen`` (placement, listed); figure ``cells_removed``
   * - ER2
     - The trial's detailed route stopped in its second iteration with
       DRT-1231 on ``u_fit/time_without[31]`` (``RESET_B``), a net that the
       ECO did not touch. Release 1.2's ECO rounds met the same error in
       most rounds of route-10 to route-15 and passed only through the
       retry loop of their Makefile rule. The rules of ``14_eco1`` and ``15_eco1`` run once
       and have no retry, and ``ECO_ACCESS_PINS`` in ``eco1_repair.tcl`` is
       never set.
     - serious
     - Give both stages the retry loop of release 1.2's ECO rounds (the
       nets of the named pins routed afresh, up to three tries), and teach
       ``eco1_patch.tcl`` to take ``ECO_ACCESS_PINS``.
     - Stage logs of ``14_eco1`` and ``15_eco1``; ``make signoff``
   * - ER3
     - The patch gates ``Sia`` ahead of the compressor, so every net of the
       amplitude tree and adder below that row changes function, and the
       cut must rebuild them. The trial added 337 cells, swept 339 and
       gave 443 nets to route (106 of them routed before) inside the fit's
       crowded area, where the first pass of the detailed route left 3,881
       violations. The same function
       needs one gate per ``Sia`` bit (``sum_ia`` and not ``burst_start``)
       ahead of its loads, with nothing swept. In the frozen synthesis each
       ``Sia`` output has only three or four loads.
     - serious
     - Insert the 23 gates ahead of every load of the ``Sia`` outputs except
       the register's own hold path and its scan input, taking
       ``burst_start`` from its buffered copies in the fit. The patched RTL
       stays as written and ``equiv`` proves the result. The
       ``cells_added`` goal then follows the smaller cone.
     - Sign-off ``equiv``; figures ``cells_added``, ``cells_removed``,
       ``nets_rerouted``
   * - ER4
     - The cut reuses each frozen net at its synthesized driver, so
       ``burst_start``, ``crossing_done`` and ``crossing_accept`` each get 23
       new loads straight on a flop output. In the layout these outputs
       drive only a scan input and one or two repair buffers.
       ``crossing_done`` is an ``sdfrtp_1`` 360 to 539 um from the changed
       registers, with 0.115 pF allowed at ss. From the DEF positions its
       net with the new loads is estimated at 0.15 to 0.23 pF (about 630 um
       of bounding box and 23 pins of 2.2 fF), so ``15_eco1`` will size up
       the start flop (see ER5) or leave a slew miss.
     - serious
     - Prefer, among the layout nets of equal function, the copy that fed
       the replaced loads, and give a fanout over eight a new buffer next to
       the cone. With the fix of ER3 only ``burst_start`` gets new loads.
     - ``15_eco1.electrical``; sign-off slew and capacitance; ``frozen``
       (placement)
   * - ER5
     - ``eco1_repair.tcl`` sizes up any driver over its limit and runs
       ``repair_timing`` on the whole design, which may also size, remove or
       clone start cells. Every cell whose master changed is left unlocked
       and padded by one site on each side before the legalizer runs, so a
       resized start cell between abutting neighbours is moved. This breaks
       the target that no start cell moves.
     - serious
     - Mark start cells dont_touch for repair (or pass
       ``-skip_buffer_removal`` and size only new cells), and pad and
       legalize only new cells. Buffer a start driver's net instead of
       resizing its cell.
     - Sign-off ``frozen`` (placement); figure ``cells_moved``
   * - ER6
     - A frozen net is reused when its 8,192 random values equal the new
       net's. Constant nets are excluded, but nearly constant ones are not.
       Two reused nets of the amplitude tree are 1 on only 70 and 137 of
       the patterns. A new net that differs from such a net only on a rarer
       condition, as in a carry chain, would be taken for it. Only
       ``equiv`` at sign-off would then see the error, after routing and
       repair.
     - minor
     - Prove each reuse before the layout stages. Splice the cones into
       the frozen netlist and check the 23 register inputs against the
       patched synthesis with Yosys or ABC in the cone step, and fail there.
     - New check in the cone step; sign-off ``equiv``
   * - ER7
     - The sweep destroys a driver when one of its output nets has no
       load, without looking at its other outputs, so a full or half adder
       with one live output would lose it. It also counts an antenna diode
       as a load, so a dead net that carries one keeps its dead driver and
       cone. Neither happened in this trial (no ``fa`` or ``ha`` cell in the
       database, and no swept net with a diode).
     - minor
     - Sweep a cell only when all its outputs are unloaded, and remove a
       diode together with its dead net.
     - Patch stage log; sign-off ``frozen``
   * - ER8
     - The target for rerouted nets, "at most the changed nets and those the
       router must touch", sets no number and no list, and no goal or
       script reads the ``nets_rerouted`` figure. The plan expects the
       detailed route to keep every standing wire, but a plain
       ``global_route`` renews the guides of all 54,339 nets, and the
       router is known to move neighbours and clock trunks on a routed
       database.
     - minor
     - Bound ``nets_rerouted`` by the stages' own lists of routed nets
       plus the retried nets, in a goal or a short check, or state a fixed
       count.
     - Sign-off ``frozen`` figure ``nets_rerouted``; new goal
   * - ER9
     - The target of 30 minutes for the ECO stages is checked by nothing,
       since the stage logs give no total time. One full reroute took 43
       minutes in release 1.2's ECO rounds, and each extra detailed route
       for antennas repeats the router's first passes.
     - minor
     - Print each stage's wall time in its log and compare the sum with
       the target in ``signoff-eco1``, or drop the target.
     - ``signoff-eco1``
   * - ER10
     - ``check-eco1-tree`` reads release 1.2's ``measure_func.log`` with no
       prerequisite that writes it, so ``make signoff-eco1`` on its own from
       a clean checkout fails. With ``ECO_START`` set to another database,
       the frozen table and the tree comparison still compare with
       ``build/ssw_engine``.
     - minor
     - Make the release's layout measurement a prerequisite of the tree
       comparison, and pass the start folder from ``ECO_START`` to
       ``-D start``.
     - ``make signoff-eco1`` from a clean checkout
   * - ER11
     - The run record has no row for ``ssw_engine_eco1``, and the
       sign-off's ``record`` check then cannot run and fails. The first
       ``make signoff`` with the ECO fails unless it is given
       ``SIGNOFF_ARGS=--record``.
     - minor
     - Record the ECO's figures in the first full run and commit them, as
       for release 1.2.
     - Sign-off ``record``
   * - ER12
     - The repair's slew pass sizes up the driver of any pin over its
       limit, clock pins included, although the plan says that the clock
       tree is left alone. A resized tree buffer fails the frozen
       ``clock_tree`` check only at sign-off. The tree comparison reads
       only the functional mode at ss, so a move of the trunk wiring that
       shows at ff or in shift is not compared.
     - minor
     - Skip clock-network drivers in the slew pass and report their misses.
       Compare the ff and shift rows of the layout measurement too.
     - Sign-off ``frozen`` (clock_tree); ``check-eco1-tree``
   * - ER13
     - ``make ci`` now runs the ECO's bench, coverage and mutants beside
       release 1.2's. CI already took about 26 minutes against its aim of
       20 (run history, CI time), and the mutant check repeats the bench
       many times.
     - minor
     - Run the ECO's mutants only in ``make signoff``, or measure the CI
       time with both and record it.
     - CI time in the run history
   * - ER14
     - The change to the non-accepted branch of
       ``weighted_amplitude_total`` cannot be seen at any port. That
       register is read only for the last crossing and, on an accepted
       crossing, by the ``Sia`` update, and the crossing in the start cycle
       is never the last. Spiral 11 of ``alignment/missed`` passes with
       either branch.
     - note
     - Keep it, since it keeps the register equal to ``Sia`` so far and
       costs no gate. State that only ``equiv`` covers it.
     - Sign-off ``equiv``
   * - ER15
     - A new cone with a constant input stops the ECO. ``eco_cones.py``
       stops on a leaf driven by a tie cell, and ``eco1_patch.tcl`` has no
       case for a constant reference. This cone has none, so the fault is
       latent.
     - note
     - Connect constant inputs to a tie cell that is created next to the
       new cell.
     - Cone step log

What the plan took from this review, as of the trial runs fix-1 to fix-6
on a copy of route-15's final database:

- ER1: ``signoff-eco1`` writes the list of swept gates from the patch
  stage's own list in every run before the sign-off, and says when it
  differs from the committed copy, which is the release run's.
- ER2: both stages retry on DRT-1231 as release 1.2's rounds do, never
  with a full route, and route afresh up front the reset nets that the
  router cannot take up again (``flow/sky130/access_traps.tcl``, run record
  drt-1231). With it the patch stages of fix-3 and fix-5 routed at their
  first try. Since trial fix-26 the stages hold every wire that they keep
  (specification, Functional ECO), the router rebuilds no held net from its
  wire, and that script is no longer part of the flow; the retry on
  DRT-1231 stays.
- ER3: not taken. The plan copies the synthesized cones, as the ECO's
  method asks, and the 23-gate patch would be a hand edit that no script
  derives from the two netlists. The ``cells_added`` goal is held against
  the synthesized cone.
- ER4 and ER5: the patch stage upsizes the new cells and buffers the
  changed nets on the placement estimate, and both stages mark every
  unchanged net and every start cell that drives a changed net do not
  touch, so that no start cell is resized or moved.
- ER7: the sweep takes a cell only when none of its outputs is read, and
  removes a dead net's antenna diodes with it.
- ER8 and ER9: the ECO's configuration bounds ``nets_rerouted``, and
  ``check-eco1-time`` bounds the layout stages' wall time from the file
  times of the cone list and the final database.
- ER6, ER10 to ER15: left as written, with ``equiv`` covering ER6 and
  ER14.
