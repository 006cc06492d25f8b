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
