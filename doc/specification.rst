Spiral timing engine: specification
===================================

The spiral timing engine (``ssw_engine``) measures the spiral bursts that a
head reads during self-servo-write. It takes four 6-bit equalized samples
from the read channel in every 75 MHz core cycle, finds the sync marks of
each burst with a correlator, interpolates each mark's peak to a fraction of
a sample, fits a line through the mark times and an amplitude centroid
through the dibit amplitudes, and sends one timing and position correction
for each spiral to the servo processor over a 48-bit valid/ready link.
Software sets the engine up and reads the per-spiral records over APB3.

The engine is one flat block built for sky130hd. The same RTL is also
synthesized for IHP SG13G2 as the reference, and only the SRAM and clock
gate wrappers differ between the two kits. Ports, registers and the outcome
of every conflict are given in the interface description. This document
gives the operation, the arithmetic to the bit, the pipeline, the clocking,
the floorplan and the power on the workload.

Samples and positions
---------------------

The four samples on ``rc_sample`` in one core cycle are consecutive, with
bits [5:0] the oldest. We number samples by a position ``n`` that counts
samples, so the samples of cycle ``k`` are at positions ``4k`` to ``4k+3``
and the lane of position ``n`` is ``n mod 4``. Only differences of positions
appear in any output, so the origin of ``n`` is free.

Correlations
------------

A delay line of 36 samples (nine cycles) feeds both correlators at all four
lanes. For each position ``n``:

* the sync-mark correlation is
  ``c[n] = sum(k = 0 .. T-1) coef[k] * x[n - (T-1) + k]``, where ``T`` is
  ``SYNC_TAPS`` and ``coef[0]`` multiplies the oldest sample;
* the dibit correlation is
  ``d[n] = sum(k = 0 .. 31) p[k] * x[n - 31 + k]``, where ``p[k]`` is +1
  when bit ``k`` of the template's PRBS word is 1 and -1 otherwise.

Coefficients are 5-bit two's complement (-16 to 15) and samples 6-bit two's
complement (-32 to 31). ``c`` fits 16 bits signed for any ``T`` from 16 to 32
and ``d`` fits 12 bits signed. The sync-mark products are formed as three
radix-4 Booth rows per tap: a coefficient ``b4..b0`` is extended to
``b4 b4 b3 b2 b1 b0 0`` and recoded into digits of weight 1, 4 and 16, each
in {-2, -1, 0, 1, 2}, when the template is loaded. That gives ``3T`` rows per
lane (48 at the 16 taps that the first synthesis chose).

Template
--------

The template RAM holds 32 templates of eight 32-bit words. Template ``t``
occupies words ``8t`` to ``8t+7``.

========  ====================================================================
Word      Contents
========  ====================================================================
0 to 5    coefficients, six per word: coefficient ``6w + j`` in bits
          ``[5j+4 : 5j]`` of word ``w``; bits [31:30] unused
6         PRBS of the dibit correlator, bit ``k`` for tap ``k``
7         bits [15:0]: the sync-mark threshold ``THR``, signed; bits [31:16]
          unused
========  ====================================================================

Coefficients from ``T`` upwards are ignored. The template is loaded into the
coefficient registers when the engine is enabled (see Sequencer).

Sequencer
---------

The sequencer has four states: ``IDLE``, ``LOAD``, ``SEARCH`` and ``TRACK``.
It is in ``IDLE`` while ``CONTROL.enable`` is 0, and the loop integrators,
the acquisition and the spiral count are cleared there. When ``enable``
changes from 0 to 1, it reads the eight words of template
``TEMPLATE_SELECT`` (``LOAD``, one read a cycle with the engine's priority
on the template RAM) and then enters ``SEARCH``. A write of 1 while
``enable`` is 1 changes nothing in the sequencer. Clearing ``enable``
returns it to ``IDLE`` at once from any state. The interface notes (Where
requests meet) say which bursts in progress are then finished and which
are dropped.

Acquisition
~~~~~~~~~~~

Core reset ends at an arbitrary disk angle, so the engine first finds the
start of a burst. In ``SEARCH`` each cycle ``k`` is judged on the sync-mark
correlations of its four positions:

* ``A[k]`` is 1 when any of them is above ``THR`` (``c[n] > THR``);
* the quiet count ``q[k]`` is 0 when ``A[k]`` is 1 and otherwise
  ``q[k-1] + 1``, saturating at 65,535; it is 0 in the first cycle of
  ``SEARCH``;
* the run count ``R[k]``, for a cycle with ``A[k]`` = 1, is ``q[k-1]`` when
  ``A[k-1]`` is 0 and ``R[k-1]`` otherwise;
* a position ``n`` of cycle ``k`` is a peak when ``c[n] > THR``,
  ``c[n] > c[n-1]`` and ``c[n] >= c[n+1]``.

The first cycle with a peak and ``R[k] >= SEARCH_GAP`` acquires, at the
earliest peak position ``P`` in that cycle. That mark is taken as mark 0 of
spiral ``SPIRAL_FIRST``, which is not measured, and the sequencer enters
``TRACK``. ``SEARCH_GAP`` must exceed the cycles between two marks of a
burst and be below the quiet time between bursts, so a burst that is already
running when ``SEARCH`` starts is passed over.

Tracking and windows
~~~~~~~~~~~~~~~~~~~~

In ``TRACK`` the j-th spiral after acquisition (j = 1, 2, ...) has the
spiral number ``(SPIRAL_FIRST + j) mod SPIRALS_PER_REV`` and its mark ``i``
(0 to ``N-1``, where ``N`` is ``BURST.marks``) is expected at

    ``E(j, i) = P + j * S + i * D``

with ``S`` = ``SPIRAL_SPACING`` and ``D`` = ``MARK_SPACING``, both in
samples. The window of mark ``i`` has the inner positions ``E-H`` to
``E+H`` (``H`` = ``BURST.half_width``) and one guard position at each end,
``E-H-1`` and ``E+H+1``. The window closes when the right guard has been
correlated. The timebase is not corrected from the measurements, so software
sets ``S`` to the measured spiral period.

Configuration must satisfy ``2 <= N <= 64``, ``1 <= H <= 31``,
``D >= 64``, ``D >= 2H + 5`` (so that two windows never share a guard),
``S >= N * D + 2H + 80``, ``SPIRALS_PER_REV`` from 1 to
512 and ``SPIRAL_FIRST`` below ``SPIRALS_PER_REV``. Other values give undefined measurements but never hang the engine.

Crossings
---------

For each window the peak unit takes the largest correlation over the inner
positions, keeping the earliest one on a tie. With ``M = c[p]`` at that
position ``p`` and its neighbours ``L = c[p-1]`` and ``R = c[p+1]`` (a guard
value where ``p`` is an inner edge), the crossing is accepted when

    ``M > THR``, ``M > L`` and ``M >= R``.

Otherwise it is counted as missed. A peak midway between two samples gives
two equal maxima; the earliest one is accepted with an offset of +1/2.

For an accepted crossing:

* curvature ``q = 2M - L - R`` (at least 1) and numerator ``r = R - L``,
  so ``|r| <= q``;
* sub-sample offset, in 1/256 sample,
  ``delta = (r * y(q) + 2^(8+e(q))) >>> (9 + e(q))``, clamped to
  [-128, 128], where ``y`` and ``e`` are the reciprocal defined below and
  ``>>>`` is an arithmetic shift;
  The clamp never acts on an accepted crossing (``|r| <= q`` keeps the
  offset within half a sample for every curvature up to 2^17), so the
  hardware does not build it;
* deviation from the expected position, in 1/256 sample,
  ``dev = 256 * (p - E) + delta``, 16 bits signed;
* amplitude ``a = d[p]``, the dibit correlation at the same position.

Reciprocal
----------

The engine forms four reciprocals in the same way, after the piecewise-linear
method of *An ASIC-Based Artificial Neural Network Applied Real-time Speech
Recognition SOPC*, section 3.1, applied here to 1/x. For an unsigned
integer ``x >= 1``:

* ``e(x)`` is the position of the leading one, so ``2^e <= x < 2^(e+1)``;
* ``u = floor(x * 4096 / 2^e) - 4096`` is the 12-bit fraction of the
  normalized value ``m = x / 2^e`` in [1, 2);
* segment ``s = u >> 8`` and ``v = u & 255``;
* ``y(x) = B[s] - ((A[s] * v) >> 8)``, so that ``y / 2^16`` approximates
  ``1/m`` and ``1/x`` is about ``y * 2^-(16+e)``.

The coefficients fit each of the 16 segments of ``2^16 / m`` by a line
parallel to its chord, half-way between chord and curve. The largest
relative error of the table is 0.047%. An input wider than 13 bits also loses
the fraction bits below the twelfth, which raises the bound to 0.071%.

==  =====  =====   ==  =====  =====
s   A[s]   B[s]    s   A[s]   B[s]
==  =====  =====   ==  =====  =====
0   3855   65507   8   1748   43682
1   3427   61656   9   1613   41935
2   3066   58234   10  1494   40323
3   2759   55171   11  1387   38830
4   2497   52414   12  1291   37443
5   2270   49919   13  1205   36153
6   2072   47651   14  1128   34948
7   1900   45580   15  1057   33821
==  =====  =====   ==  =====  =====

For ``x = 0`` the result is unused, and the unit gives ``y = B[0]``,
``e = 0``.

Fit
---

The fit unit adds each accepted crossing of a burst, at its true index
``i``, to these sums, which are cleared when the burst's first window opens:

===========  =================================  ===========================
Sum          Definition                         Width
===========  =================================  ===========================
``n``        number of accepted crossings       7 bits
``Si``       sum of ``i``                       11 bits
``Sii``      sum of ``i * i``                   17 bits
``St``       sum of ``dev``                     22 bits signed
``Sit``      sum of ``i * dev``                 28 bits signed
``Sa``       sum of ``a``                       18 bits signed
``Sia``      sum of ``i * a``                   23 bits signed
===========  =================================  ===========================

Every burst starts from sums of zero, whatever the lane of its first
window and whatever ``H``. The sums are cleared in the core cycle in which
the burst starts (``burst_start``), and a crossing whose window closes in
that same cycle is the burst's first crossing and is added to the cleared
sums. This happens only with ``H = 1`` and ``E(j, 0) = 1 mod 4``, where the
first window's inner positions and right guard arrive in one cycle.

The sums hold deviations from the expected times and not the whole times.
The fitted time then carries only the reciprocal's relative error of a
deviation of a few samples, so a missed mark does not move the result by
more than a rounding step.

The spiral is valid when ``n >= 2`` and ``Sa >= AMP_MIN``, where ``Sa`` is
compared as a signed value and ``AMP_MIN`` must be at least 1, so that a zero
or negative amplitude sum never reaches the reciprocal. For a valid
spiral, with ``Dn = n * Sii - Si * Si`` (at least 1),
``wt = 2 * Sii - (N-1) * Si`` and ``wit = (N-1) * n - 2 * Si``:

* time, the fitted deviation at the burst centre ``(N-1)/2``, in 1/256
  sample: ``T = St * wt + Sit * wit`` and
  ``time = (T * y(Dn) + 2^(16+e(Dn))) >>> (17 + e(Dn))``, saturated to 24
  bits signed;
* position, the amplitude centroid relative to the burst centre, in 1/256
  mark: ``pos = ((Sia * y(Sa) + 2^(7+e(Sa))) >>> (8 + e(Sa))) - 128 * (N-1)``,
  saturated to 24 bits signed.

``Dn``, ``wt`` and ``wit`` depend only on which indices were accepted, so
the unit forms them and ``y(Dn)`` during the last window twice, with and
without the last crossing, and selects one when that window closes. ``y(Sa)``
is formed while the last crossing is interpolated. An invalid spiral has
``time`` and ``pos`` of 0.

Loops and RRO
-------------

The loop unit works on the valid spirals only. It reads the spiral's RRO
entries from both tables when the burst's first window opens. An RRO word
holds the timing value in bits [15:0] and the position value in bits [31:16],
both signed, in the units of ``time`` and ``pos``.

* errors: ``et = sat16(time - rt)`` and ``ep = sat16(pos - rp)``, where
  ``rt`` and ``rp`` come from the current RRO table when
  ``CONTROL.rro_enable`` is 1 and are 0 otherwise;
* timing loop: ``It' = sat24(It + ((Kit * et + Kct * ep) >>> 8))`` and
  ``ut = sat24(It' + ((Kpt * et) >>> 8))``;
* position loop: ``Ip' = sat24(Ip + ((Kip * ep + Kcp * et) >>> 8))`` and
  ``up = sat24(Ip' + ((Kpp * ep) >>> 8))``;
* correction on the link: ``sv_data = {up, ut}`` (``ut`` in bits [23:0]);
* learned RRO, when ``CONTROL.learn_enable`` is 1: the learned entry of the
  spiral becomes ``{sat16(lp + (ep >>> LEARN.shift)), sat16(lt + (et >>> LEARN.shift))}``,
  where ``lt`` and ``lp`` are its values as read at the burst start.

The gains are 12-bit signed values from the gain registers. The errors are
held to 16 bits (128 samples or marks), far beyond a window's reach, so the six
loop products stay 12 by 16 bits. ``sat24`` and
``sat16`` clamp to the signed range of that width. The integrators are
cleared in ``IDLE``, after the update of a burst that the disable finished.
An invalid spiral leaves the integrators and the learned table unchanged and
sends no correction.

A change of ``rro_enable`` or ``learn_enable`` applies to every burst whose
first window opens after it. For a burst already under way it may or may
not apply.

Link
----

The link register holds the correction presented on ``sv_data`` with
``sv_valid`` high until a rising edge of ``core_clk`` sees ``sv_ready``
high. A new correction that arrives while one is presented waits in a
pending register. A third one replaces the pending one, and
``DROP_COUNT`` counts the replaced corrections. The pending one, or else one
that arrives at that edge, is presented from the edge that takes the
presented one. One that arrives at that edge while one is pending becomes
the pending one, and none is dropped.

Records
-------

For every spiral in ``TRACK``, valid or not, the record writer stores two
words at the spiral number's address in the active record bank:

===========  ===========================================================
Word         Contents
===========  ===========================================================
time         [31] valid, [30:24] ``n``, [23:0] ``time``
ampos        [31:16] ``sat16(pos)``, [15:0] ``sat16(Sa)``
===========  ===========================================================

The active bank is 0 after reset and is kept when ``enable`` is cleared, so
a new run goes on filling the bank that the last run was filling and never
writes the completed bank. Once a revolution has completed, the active bank
is always the one that ``STATUS.completed_bank`` does not name.
``STATUS.completed_bank``, ``any_completed`` and ``revolutions`` keep their
values until a core reset. After
the record of spiral ``SPIRALS_PER_REV - 1`` has been written, the banks
swap, ``STATUS.completed_bank`` is set to the bank just filled and
``STATUS.revolutions`` is incremented. The swap is counted by spiral, not
by time, so a burst that ends close to the revolution boundary still lands
in its own revolution.

Pipeline and latency
--------------------

The latency bound is 16 core cycles. Counting the cycle in which the right
guard sample of the burst's last window is on the pins as cycle 0,
``sv_valid`` is high in cycle 16 when the link is free. The stages are
counted in rising edges of ``core_clk`` after cycle 0.

====  ==========================================================  ============
Edge  Stage                                                       Unit
====  ==========================================================  ============
1     input register at the pins                                  delay line
2     replicated delay-line registers                             delay line
3     Booth digit selects and first half of the compression tree  sync corr.
4     rest of the tree and final sum                              sync corr.
5     window maximum, neighbour and threshold test, close         peak
6     ``q`` normalized, ``r``, amplitude sum (``1/Sa`` starts)    peak
7     ``A * v``, ``B -`` product; ``r`` in Booth digits           reciprocal
8     offset product in carry-save form                           peak
9     offset sum and round, ``dev``                               peak
10    sums update                                                 fit
11    ``St * wt``, ``Sit * wit``, ``Sia * y(Sa)``                 fit
12    time and position solve, validity                           fit
13    RRO subtract                                                loops
14    PI products                                                 loops
15    integrator sums and saturation                              loops
16    link output register                                        link
====  ==========================================================  ============

The dibit correlator finishes within the same two edges as the sync-mark
correlator. There is no spare stage, so a unit that needs one more must take
it from a neighbour.

Resets
------

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain, which ``test_mode``
bypasses. One flop is the exception: the APB slave's ``apb_pslverr`` register
is released straight from the pin and refuses every access until the slave's
synchronized reset has ended, so that an access which starts in the first
cycle after the reset is refused rather than answered without being done. Each reset is also synchronized into the other domain, and the
bridge flops on both sides are held in reset while either domain is.

Every flop that forms a macro access (``csb0``, ``web0``, address, data and
mask) or a link transfer (``sv_valid``, ``sv_data`` and the pending
register), and every flop that feeds them in the same cycle, takes a second
core reset whose assertion is also synchronous to ``core_clk``. An access or
transfer that has started therefore completes whole, and the first edge
after that reset reaches them leaves them idle. The bridge's address and
write data sit in flops without reset that only change while the request is
low.

Clocks, modes and scan
----------------------

=============  =========  =============================  ==========
Clock          Port       Functional                     Scan shift
=============  =========  =============================  ==========
``core_clk``   west       13.333 ns (75 MHz)             50 ns
``apb_pclk``   north      25 ns (40 MHz), asynchronous   50 ns
=============  =========  =============================  ==========

The modes are ``func`` and ``shift``. In ``func`` the only crossing is the
APB bridge, and its paths are bounded by ``set_max_delay
-ignore_clock_latency`` at one core period, with ``set_false_path -hold``.
In ``shift`` the tester drives both clocks from one source, in phase, at
50 ns, with ``test_mode`` and ``scan_enable`` high. The two clocks are then
synchronous, and the shift constraints check setup and hold between them on
the scan paths, also through the lockup latch where chain 5 passes from
``apb_pclk`` to ``core_clk``. One exception remains in ``shift``: the
bridge's paths from ``apb_pclk`` into ``core_clk`` D pins have no hold check,
because those D pins capture nothing while ``scan_enable`` is high and the
later ``core_clk`` arrival would otherwise fail them. Their setup is timed at
50 ns. Every ``scan_out`` is timed against ``core_clk``, because every chain
ends on a ``core_clk`` flop, and ``scan_in[5]`` against ``apb_pclk``, because
it feeds the APB flops at the head of chain 5. Every other ``scan_in`` is
timed against ``core_clk``.

Clock gates (``ssw_clock_gate``, built on ``sky130_fd_sc_hd__sdlclkp``) cover
the record writer, the fit sums, the loop state, the SRAMs, the correlator
datapath and the configuration and coefficient registers, with
``scan_enable`` as the test enable (see Clock gates below). The flops are replaced by scan flops after the floorplan and
stitched after global placement into eight balanced chains, one for each
column of the core. The stitcher fixes which clock each chain starts and
ends on, so the constraints hold for any placement, while the order inside
a column and the last flop follow the placement.

===============  =====================================================
Chains           Order from ``scan_in`` to ``scan_out``
===============  =====================================================
0 to 4, 6 and 7  ``core_clk`` flops of the chain's column
5                the APB flops, the lockup latch ``scan_lockup_5``,
                 then the ``core_clk`` flops of the column under the
                 APB flops
===============  =====================================================

The lockup latch is a ``sky130_fd_sc_hd__dlxtn`` clocked by ``apb_pclk`` and
open while it is low, so the ``core_clk`` flop after it, whose clock arrives
later, still takes the data one cycle after the last APB flop launched it.
The two stages of a synchronizer stay next to each other on a chain, which
keeps every chain from ending on a first stage and every lockup latch from
following one. ``check-stitched`` holds the stitched database to these
rules. ``scan_in`` and ``scan_out`` are ports of the RTL, with ``scan_out``
driven low until the chains are stitched. While ``scan_enable`` is high
every SRAM is deselected, so that shifting neither writes the memories nor
draws their read current.

Both clocks enter at their pins, and each pin drives a
``sky130_fd_sc_hd__clkbuf_16`` placed beside it, which drives the wire to
the root of that clock's tree. The chip drives a clock pin like any other
input, and the ``core_clk`` root stands near the centre of its sinks, up to
1.6 mm from the pin, so without this buffer the root saw 3.6 ns of slew at ss
(run route-1).

The tree builder (``clock_tree_synthesis``) builds the register trees as
H-trees under a ``clkbuf_16`` root, of ``clkbuf_4`` and ``clkbuf_8`` levels
with ``clkbuf_16`` leaves and the sinks clustered, and a subtree below each
clock gate. The ``apb_pclk`` tree reaches the APB slave and the bridge's
APB side under the north gap, and is used as built. Of the ``core_clk``
tree we keep the register tree and build every gate's branch ourselves. In release 1.1 the builder's own handling of
the 16 gates set both the insertion and the skew (see The release 1.1 tree
as built below). It treated the gates as macro sinks, joined them by a tree
whose nets ran 1 to 2 mm, and then delayed the whole register tree by
1.35 ns to meet them.

The ``core_clk`` tree is built in the clock tree stage in these steps, at
ss on the placement estimate:

1. Each gate that clocks no SRAM is moved to the centre of its registers
   before the tree is built, so that its subtree starts where its loads
   are. The seven SRAM gates stay beside their SRAMs' clock pins and become
   ``sdlclkp_4``. The fit's 114 product registers are taken off the clock.
2. The builder's latency buffers (``delaybuf_*``), found by tracing the
   ``core_clk`` network, are bypassed.
3. Each SRAM gate drives one level of ``clkbuf_16`` leaves itself, each at
   the centre of up to 16 sinks within 150 um, with the SRAM's clock pin
   counted where the pin is. The builder had put up to three levels below
   these gates.
   Each of the nine other gates drives a ``clkbuf_16`` beside it, which
   drives one level of ``clkbuf_16`` leaves built the same way. A root with
   more than 20 leaves, or with leaves more than 400 um apart, drives them
   through a middle level of ``clkbuf_16``, each at the centre of up to 10
   leaves within 400 um. The builder's subtrees below these gates had
   ``clkbuf_8`` in their middle levels and uneven wires. In route-10 the
   coefficient registers' branch (176 registers, most of them within 200 by
   250 um and 14 about 600 um away) spread over 0.25 ns on the placement
   estimate and 0.47 ns once routed, and set the skew. The trials on
   route-10's placement (route-12) showed why the middle level is needed.
   One root driving 40 leaves spread them by 0.54 ns on the estimate, and
   one driving the coefficient registers' 18 leaves had 1.9 mm of wire once
   routed, 0.81 ns of slew at ss and a branch 0.37 ns late.
4. Register-tree buffers smaller than ``clkbuf_16`` whose loads see more
   than 0.35 ns are upsized, and the slew repair below mends the nets over
   its limits.
5. The gates come off the tree, and the builder's cells that fed them are
   then idle and are removed. The ungated leaves are balanced as in release
   1.1: an early leaf gets delay cells ahead of the highest clock cell above
   it whose leaves are all early, until every leaf lies within 0.2 ns of
   the goal. The goal counts only leaves within 0.25 ns of the mean of all
   leaves, so that a few late leaves do not pull the whole tree up to them.
6. Each gate's branch is hung on the register tree. We measure the depth of
   the branch (its sinks' mean arrival less that of the gate's clock pin)
   and want the clock pin at the ungated registers' mean arrival less that
   depth. The clock pin moves to the register-tree net (the tap) whose
   arrival plus a branch buffer's delay comes closest below that, through a
   ``clkbuf_8`` of its own placed at the tap net's nearest pin
   (``clkbuf_16`` beyond 400 um), so that the tap net sees one small input
   however far the gate is. Up to eight passes measure every branch again.
   A branch more than 60 ps early gets the delay cell that leaves the
   smallest error ahead of its gate, and one more than 60 ps late loses a
   delay cell of an earlier pass if that leaves a smaller error, or else
   moves to an earlier tap. The SRAM
   branches and the delay line are aimed 0.05 ns before the mean, which
   gives the SRAM inputs and the ``rc_sample`` pin registers hold margin.
   Then the clock buffers smaller than ``clkbuf_16`` above any leaf more
   than 0.15 ns after the goal are upsized, and the early leaves below the
   gates are padded to the goal (0.05 ns before it below the SRAM and delay
   line gates), the goal moved by as much as hanging the branches moved
   the registers' mean.
7. The fit's product registers get a branch of their own. A ``clkbuf_16``
   at their centre drives one level of ``clkbuf_16`` leaves (up to 16
   registers within 150 um), and the branch is hung 0.4 ns after the
   registers' mean in the same way as a gate's, after the balancing so
   that the balancing cells cannot move it.

The stage log lists each branch with its mean arrival after the registers'
mean and its planned offset. The delay cells are ``clkdlybuf4s50``,
``clkdlybuf4s25``, ``clkdlybuf4s15``, ``clkbuf_2`` and ``clkbuf_1``, the
largest that fits first, with their delays measured as built after each
pass. The placement estimate charges clock wires at met4's resistance and
capacitance rather than the platform's met3. Route-8's long tree nets,
routed on met3 and met4, extracted at 0.13 to 0.18 fF/um against met3's
0.215, so every branch arrived 0.22 to 0.54 ns earlier than estimated, and
by different amounts (see below).

Clock slew is mended after step 3 and again after step 7. Every clock net
whose register or latch clock pins see more than 0.22 ns at ss (about
150 ps at tt), or any of whose pins sees more than 0.65 ns, is mended. A
register leaf becomes several leaves on its own input net, each at the
centre of up to 16 registers within 150 um, so that its registers keep
their level (route-8's leaves were split behind new buffers, one level
later). Another net wider than 300 um is split in halves along its longer
side, each half behind a ``clkbuf_16`` at its centre, a smaller ``clkbuf``
driver becomes a ``clkbuf_16``, and a delay cell or a gate gets a
``clkbuf_16`` behind it.

Each SRAM's clock pin is driven by the SRAM's own clock gate, placed beside
the pin, which also clocks the registers that capture its read data, so the
SRAM and those registers see the same edge (``check-layout-final`` holds
the layout to this). The SRAM launches its read data on the falling edge,
which leaves half a cycle (6.7 ns) for the data to reach them. In route-4,
before the gates, each SRAM clock pin was joined after the tree to the leaf
net of the nearest read-data register. The flow, not the tree builder,
moves the lockup latch to the leaf net of the APB flop that launches into
it, because the tree builder can
hang it on an inner net, where its clock slew was over the limit for clock
pins (run route-1, with the latch then on ``core_clk``).

The fit's product registers, which capture the longest path in the design
(the fit's multiplier tree) and launch into the sums with about 2.8 ns to
spare, are clocked 0.4 ns after the mean by design. ``check-layout-final``
reports them apart from the skew and holds their offset to within 0.1 ns of
that plan. The skew, without them, is held to 0.40 ns at ss and the mean
insertion to 4.0 ns, on the routed and extracted layout.

====================================  ===================  ===================  ===================  ===================  ===================
``core_clk`` at ss                    Release 1.0          Release 1.1          Release 1.2, first   Release 1.2, later   Release 1.2
                                      (route-4)            (route-8)            run (route-10)       run (route-13)       (route-15)
====================================  ===================  ===================  ===================  ===================  ===================
insertion min / mean / max            3.45 / 3.67 / 3.94   4.84 / 5.19 / 6.03   3.34 / 3.52 / 4.10   3.28 / 3.56 / 4.09   3.26 / 3.44 / 3.77
skew over the registers               0.49 ns              1.19 ns              0.74 ns              0.50 ns              0.35 ns
fit registers after the mean          about 0.4 ns         0.24 to 0.64 ns      0.55 to 0.59 ns      0.52 to 0.56 ns      0.30 to 0.34 ns
====================================  ===================  ===================  ===================  ===================  ===================

All are from ``check-layout-final`` on the final database of the run. Route-10
and route-13 met the insertion and missed the skew and the fit's offset;
route-15, the release run of release 1.2, meets all three (runs/route-10.rst,
runs/route-13.rst, runs/route-15.rst).

Routing moves the leaves by different amounts, since no wire estimate fits
both the leaf nets, which route on met1 and met2 and longer than estimated,
and the long tree nets on met3 and met4. Each of the three ECO rounds
therefore first mends a gate's branch that came more than 60 ps after its
aim as a whole: the delay cell ahead of the gate goes or is swapped for a
faster one, or the branch buffer moves up to the net that feeds its tap's
driver, whichever leaves the smallest error. It then balances the leaves again on the extracted
parasitics, in one pass with the delay cells' measured delays (within
0.2 ns, and within 0.1 ns in the third round). Last it corrects the fit
branch by a whole delay cell: one is added ahead of its root when it is
early, and taken away or swapped for a faster one when it is late, chosen
by the delay cells' measured mean delays. Route-10's rounds could only add
a cell. A delay cell's delay depends on its load, so that mean can mislead:
in route-14 it gave a ``clkbuf_1`` ahead of the fit's ``clkbuf_16`` root
as faster than the ``clkbuf_2`` there, and the swap made the fit later.
Tuning the fit by timing each arrangement in place on the extraction was
tried after release 1.2 and dropped, because any arrangement that changes
the branch's cells changes its wires too: moved up the register tree, the
branch came 0.41 ns after the mean in place and 0.75 ns once routed, and
with a cell added and smaller leaves, 0.45 ns in place and 0.52 to 0.57 ns
once routed (runs/route-14.rst, runs/route-15.rst). In route-10 the latest leaves, those of the
``u_coefficients`` branch, came 0.3 to 0.4 ns after the rest once routed,
which the balancing alone cannot mend, because it only delays.

Every leaf is built as a ``clkbuf_16``, since the placement estimate cannot
tell which leaves a smaller cell would serve (built as ``clkbuf_8`` on the
estimate, route-5's leaves left 97 register clock pins over 150 ps at tt).
Before it mends and balances, each ECO round therefore sizes the leaves on
the extraction (since 9be6fe0): a ``clkbuf_16`` that drives only register
and latch clock pins becomes the smallest of ``clkbuf_4`` and ``clkbuf_8``
that keeps every pin on its net within 0.17 ns at ss and its pins' mean
arrival no later than the latest leaf's, so that no leaf sets a new top of
the skew. A pin that routing then takes over 0.21 ns at ss has its driver
sized up again by the electrical repair.

The release 1.1 tree as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route-8's ``core_clk`` tree has 680 cells in 17 levels, counted from the
pin buffer as level 1, and drives 3,900 register clock pins and the seven
SRAM clock pins. Its nets also carry 94 antenna diodes. The ungated
registers hang below a ``clkbuf_2`` balancing cell and the five
``clkbuf_16`` delay buffers (``delaybuf_15_core_clk`` to
``delaybuf_19_core_clk``) that the tree builder put ahead of the register
tree's root ``clkbuf_0_core_clk_regs`` to match the gates' branches. The
five take 1.35 ns at ss in route-8. The 16 clock gates sit at levels 7 to
11 below the tree's own root ``clkbuf_0_core_clk``, and each drives a small
tree of its own. A register is 10 to 15 cells from the pin, and a fit
register behind its ``clock_skew_fit_*`` cells 16 or 17. No ``clkbuf_4`` is
left in the tree. By instance name, the leaf balancing added all 38
``clkbuf_1``, all 18 ``clkbuf_2`` and 22 of the 41 clock delay cells, and
the other 19 (``clkdlybuf4s15_2``) delay the fit registers.

=====  =========  ========  ========  ========  ======  ======  ======  =========  =====
Level  clkbuf_16  clkbuf_8  clkbuf_2  clkbuf_1  4s50    4s25    4s15    sdlclkp    Sinks
=====  =========  ========  ========  ========  ======  ======  ======  =========  =====
1      1
2      1                    1
3      2                                                        1
4      3                              1
5      3                                        2       1
6      5                    1                   1               1
7      5                    2         1         2               1       1
8      5                                        1       1       1       8
9      9          1         6         3                                 3
10     24         7         1         9                                 2          32
11     98         5         3         3         6                       2          742
12     80         25        1         2         2                                  784
13     43         32        2         10                1       1                  575
14     142                  1         9                                            1,201
15     57                                                       14                 459
16                14                                            5                  97
17                5                                                                17
All    478        89        18        38        14      3       24      16         3,907
=====  =========  ========  ========  ========  ======  ======  ======  =========  =====

The delay cells are the ``clkdlybuf4s50``, ``clkdlybuf4s25`` and
``clkdlybuf4s15`` kinds, and a level's sinks are those on the nets that its
cells drive. The insertion delays below are taken midway between early and
late, with the extracted parasitics of route-8's final database, against the
placement estimate of the same run after the clock tree stage
(``8_cts.odb``). Both come from ``make clock-report`` in the functional
mode. The fit registers are the 114 behind ``clock_skew_fit_*``.

=================================  =====  ====================  ====================  ============
Branch (route-8)                   Sinks  ss min / mean / max   ff min / mean / max   Routed minus
                                          (ns)                  (ns)                  estimate,
                                                                                      ss / ff (ns)
=================================  =====  ====================  ====================  ============
ungated registers                  1,627  4.84 / 5.12 / 5.29    1.77 / 1.88 / 1.94    -0.50 / -0.31
``u_coefficients/u_gate``          176    5.24 / 5.36 / 6.03    1.93 / 2.00 / 2.25    -0.26 / -0.23
``u_delay_line_gate``              234    5.05 / 5.13 / 5.47    1.85 / 1.88 / 2.00    -0.38 / -0.26
``u_dibit_correlator_gate``        180    5.10 / 5.14 / 5.17    1.87 / 1.89 / 1.90    -0.42 / -0.28
``u_fit/u_sums_gate``              138    5.13 / 5.18 / 5.21    1.88 / 1.90 / 1.92    -0.43 / -0.29
``u_loops/u_gate``                 320    5.03 / 5.15 / 5.26    1.86 / 1.90 / 1.93    -0.52 / -0.34
``u_peak_gate``                    278    5.23 / 5.29 / 5.36    1.95 / 1.98 / 2.00    -0.27 / -0.22
``u_record_ampos0_clock_gate``     32     5.16 / 5.16 / 5.17    1.85 / 1.85 / 1.85    -0.47 / -0.28
``u_record_ampos1_clock_gate``     32     5.07 / 5.13 / 5.33    1.87 / 1.89 / 1.96    -0.37 / -0.24
``u_record_time0_clock_gate``      32     4.98 / 4.99 / 4.99    1.81 / 1.81 / 1.81    -0.49 / -0.29
``u_record_time1_clock_gate``      32     5.16 / 5.18 / 5.20    1.91 / 1.92 / 1.93    -0.37 / -0.26
``u_record_writer/u_gate``         95     5.19 / 5.26 / 5.31    1.93 / 1.96 / 1.98    -0.24 / -0.21
``u_registers/u_gate``             186    5.16 / 5.21 / 5.25    1.89 / 1.92 / 1.94    -0.47 / -0.32
``u_rro_current_clock_gate``       32     4.94 / 4.94 / 4.95    1.79 / 1.79 / 1.80    -0.54 / -0.33
``u_rro_learned_clock_gate``       32     5.00 / 5.01 / 5.02    1.84 / 1.85 / 1.85    -0.46 / -0.28
``u_sync_correlator_gate``         328    5.33 / 5.41 / 5.45    1.99 / 2.03 / 2.05    -0.22 / -0.21
``u_template_clock_gate``          32     5.25 / 5.26 / 5.27    1.97 / 1.97 / 1.98    -0.32 / -0.22
SRAM clock pins                    7      5.04 / 5.13 / 5.22    1.82 / 1.88 / 1.95    -0.43 / -0.27
fit registers                      114    5.42 / 5.58 / 5.82    1.99 / 2.05 / 2.12    -0.54 / -0.32
=================================  =====  ====================  ====================  ============

A gate's branch holds the registers below it, and the SRAM clock pins are
counted apart from their gates. The earliest branch is
``u_rro_current_clock_gate`` and the latest ``u_sync_correlator_gate``, with
means 0.46 ns apart at ss and 0.24 ns at ff. Over the register clock pins
without the fit registers the skew is 1.19 ns at ss and 0.48 ns at ff, from
``u_peak/product_rows[407]`` (ungated, 4.84 ns at ss) to
``u_coefficients/threshold[3]`` (6.03 ns), which agrees with
``check-layout-final`` on route-8. A timing report of the same database
shows that register, ``threshold[1]`` and ``threshold[4]`` below two
``clkbuf_16`` that the ECO added (``eco_driver_*``), 0.2 ns later than any
other register. Between the 1st and the 99th percentile the spread is 0.59
ns at ss. The lockup latch ``scan_lockup_5`` is no sink of this tree. It is
clocked on the leaf net of the APB flop that launches into it, at 0.94 ns at
ss on ``apb_pclk``.

Routed and extracted, every branch arrives 0.22 to 0.54 ns earlier at ss
than the placement estimate put it, and the branches spread from 0.42 ns of
skew on the estimate to 1.19 ns. The estimate gives every clock wire the
met3 capacitance of the platform's RC settings (``set_wire_rc -clock -layer
met3``, 0.215 fF/um), while the long upper nets of the tree are routed on
met3 and met4 and extract at about 0.13 fF/um. On the 243 inner nets the
wire capacitance falls from 11.2 pF to 9.6 pF at about the same length (52.1
mm estimated, 55.4 mm routed), and their stage delays together fall by 3.55
ns. For example, ``clock_split_7_net21819`` runs 1,196 um (673 um on met3,
508 um on met4) with 162 fF where the estimate had 256 fF, and its stage
takes 0.47 ns instead of 0.62 ns. The pin buffer's 1.8 mm net went from 377
fF to 234 fF and from 0.65 ns to 0.54 ns. The leaf nets barely change. They
are routed 36% longer than estimated, mostly on met1 and met2, but their
capacitance rises by only 10% (8.8 pF to 9.7 pF), and their stage delay
changes by less than 0.01 ns on average. How far a branch moves therefore
depends on the long nets on its path from the pin. It moves most where the
path crosses ``clock_split_6`` and ``clock_split_7`` (``u_loops``,
``u_registers`` and the RRO gates), and the leaf balancing, which worked on
the estimate, could not allow for it. Over all 680 nets of the routed tree
30% of the wire is on met1, 20% on met2, 34% on met3 and 15% on met4.

Route-8 has 233 hold cells, all ``dlygate4sd3_1``. We took each one's worst
hold path at ff, and for each endpoint its worst path through a hold cell,
and compared the hold cell delay on that path with the clock skew between
the capture and the launch register. The skew makes 22% of the hold cell
delay (table below). Most hold cells sit on scan paths from one flop's ``Q``
to the next one's ``SCD`` (147 cells) and at the template and
``record_time1`` SRAMs' data and address pins (38). These paths are short,
and the hold time of the capturing pin makes most of the need. The delay
line's pin registers (24 cells behind ``rc_sample``) clock 0.05 ns before
the mean arrival that the port delays refer to, so they get nothing from
skew. Skew makes about half of the need in ``u_coefficients``, ``u_peak``
and ``u_sync_correlator``, whose registers sit in the late branches.

====================================  =====  =======================  ==========  ============
Endpoints (route-8, ff)               Cells  Pins                     Hold cells  Made by skew
                                                                      (ns)        (ns)
====================================  =====  =======================  ==========  ============
``u_template``                        48     din0, SCD, addr0, web0   18.25       5.19 (28%)
``u_fit``                             35     SCD                      12.80       2.95 (23%)
``g_port[*].u_arbiter``               30     SCD                      10.89       1.82 (17%)
``u_delay_line``                      24     D                        8.85        0.00
``u_record_time1``                    23     SCD, din0, addr0         8.51        1.18 (14%)
``u_peak``                            16     SCD, D                   6.09        2.81 (46%)
``u_apb_slave`` (on ``apb_pclk``)     12     D                        4.27        0.06 (1%)
``u_coefficients``                    11     SCD                      4.07        2.09 (51%)
``u_registers``                       11     SCD                      4.02        0.41 (10%)
``u_record_writer``                   10     SCD, D                   3.61        1.25 (35%)
``u_loops``                           8      SCD                      2.93        0.12 (4%)
``u_sync_correlator``                 3      SCD                      1.13        0.62 (55%)
``u_apb_bridge`` and ``u_sequencer``  2      SCD                      0.73        0.05 (7%)
All                                   233                             86.16       18.56 (22%)
====================================  =====  =======================  ==========  ============

Clock gates
~~~~~~~~~~~

Each gate latches its enable while the clock is low, so an enable that a
register sets at one edge decides whether the next edge passes. The test
enable is ``scan_enable`` on every gate, which opens all of them while the
chains shift. In capture the functional enables apply.

==============================  ================================  ==============================================
Instance                        Enable                            Clocks
==============================  ================================  ==============================================
``u_<memory>_clock_gate``       ``memory_clock_enable`` of the    the macro (``clk0``, on IHP ``A_CLK``) and the
                                port                              wrapper's read-data register
``u_delay_line_gate``           ``delay_line_enable``             pin register and delay line
``u_sync_correlator_gate``      ``sync_correlator_enable``        sync-mark correlator
``u_dibit_correlator_gate``     ``dibit_correlator_enable``       dibit correlator
``u_peak_gate``                 ``peak_enable``                   the peak's maximum, search flags and offset
                                                                  pipeline
``u_fit/u_sums_gate``           a sums write                      the fit sums
``u_loops/u_gate``              loop activity                     the loop state
``u_record_writer/u_gate``      a record or bank clear            the record writer
``u_registers/u_gate``          a configuration register write    the configuration registers
``u_coefficients/u_gate``       a template word load              the Booth digits, PRBS and threshold
==============================  ================================  ==============================================

The memories are ``template``, ``record_time0``, ``record_time1``,
``record_ampos0``, ``record_ampos1``, ``rro_current`` and ``rro_learned``.
One gate drives both the macro's clock pin and the 32 flops that capture its
read data, so the two see the same edge as before. Its enable is
``mem_select || select_previous``, where ``select_previous`` is
``mem_select`` registered on the access reset. A macro therefore sees the
edge of each access and the one after it, which captures a read's word and
registers ``csb0`` high again. Without that trailing edge the macro would
sit with its wordline and its sense or write enables on while the gated
clock stays low, a state its Liberty and characterization do not cover.
``select_previous`` resets to 1, so the macros are clocked, deselected,
through a reset, and the first edge after the access reset leaves them idle
as before. While shifting, the gates are open but no port is selected.

In ``TRACK`` the delay line, the correlators and the peak run only around
the windows, since nothing else uses their results there. We count from
cycle ``s``, in which the sequencer forms a window's first inner bits, and
cycle ``c``, in which it forms the close. The first inner position's dibit
sum reaches eight cycles back, so the delay line must see edges ``s-10`` to
``c-1``. The left guard's sync sum enters the middle register at ``s-1``,
the first inner dibit sum at ``s``, and both correlators register their
last sums at ``c+1``. The peak's ``previous`` register takes the left guard
at ``s+1``, and its offset pipeline ends with ``dev`` at ``c+6``. The
sequencer registers each enable, so a term formed in cycle ``t`` governs
edge ``t+2``. An enable is set while ``window_offset`` lies within the
unit's lead of the window, and while its drain counts down after the close.
A lead of ``L`` opens the gate from edge ``s-L+2``, and a drain of ``N``
keeps it open through edge ``c+N+2``. The values below give two cycles of
margin at both ends. When the next window of a burst is closer than a lead,
its lead term is already set at the close, so the enable stays high between
the two windows.

=================  ====================  ===============  ==============
Unit               Edges needed          Lead (cycles)    Drain (cycles)
=================  ====================  ===============  ==============
delay line         ``s-10`` to ``c-1``   14               0
sync correlator    ``s-1`` to ``c+1``    5                1
dibit correlator   ``s`` to ``c+1``      4                1
peak               ``s+1`` to ``c+6``    3                6
=================  ====================  ===============  ==============

Every enable is 1 in ``IDLE``, ``LOAD`` and ``SEARCH``, in the first
``TRACK`` cycle and after a reset, because the search flags use every
position. ``IDLE`` is not gated, because the first ``SEARCH`` cycle needs
the delay line from the second edge after ``enable`` is set, which would
leave no margin. The lane replicas of the delay line are merged by
synthesis into one 35-position line that both correlators tap, so the line
has one gate. The peak's window state (``open``, ``pending``,
``burst_start``, ``crossing_done``) and the crossing held until the next
close stay on ``core_clk``, so a window that the sequencer closes at once
(one scheduled behind the current position) is still recorded.

The probe ``tests/gating_probe.sh`` runs the testbench beside the release
1.0 RTL. It compares the outputs, the crossings and the running maximum in
every cycle, each correlation in the cycles where the window stage reads
it, and the search flags outside ``TRACK``. On the workload run (marks 68 samples apart,
seven inner positions) the delay line gate passed 81.2% of the ``TRACK``
edges, the sync-mark correlator's 41.8%, the dibit correlator's 36.9% and
the peak's 56.6%. Each memory gate passed 0.34% to 0.66% of all edges of
that run. The probe also runs the case ``sparse`` (marks 120 samples
apart), in which the delay line gate too closes between the windows of a
burst and was open for 45.5% of the ``TRACK`` edges. With any one lead or
drain set to its bound in the table the probe still passed on the workload,
peaks and sparse runs, and with it one cycle below the bound it failed, so
the bounds are exact and the margins are the two cycles above them.

Layout
------

The seven SRAMs sit in two rows flush with the north and south core edges,
with their read-write pins facing the middle band that holds the logic.
Samples and the core clock enter on the west edge, the servo link leaves on
the east edge, and APB, resets and test pins use the widest gap in the north
row. The floorplan stage derives the outline from the synthesized netlist,
so the figures below are those of run place-6, whose floorplan route-1
kept. The power grid is derived in the power grid description, and the pin
positions and views are given in the integration notes.

Outline
~~~~~~~

The die is a 1.6:1 rectangle sized for 44% starting utilization, which
counts the synthesized cells and the SRAMs over the core. The core is inset
by 10 um on the west and east edges, which leaves room for the pins and
their wires, and by 20 um on the north and south edges, because the macros
sit flush with the core edge and their far-edge pins are reached from
outside them. Both margins are rounded up, to the site width (0.46 um) and
to the row height (2.72 um). With the die width ``W = 1.6 H``, the stage
solves ``(W - 20.24) (H - 43.52)`` equal to the core area needed for the die
height ``H`` and rounds the core to whole rows.

===========================  =========================  ===========================================
Quantity                     Value                      From
===========================  =========================  ===========================================
Synthesized cells            411,785 um2                netlist of commit cf1488c
SRAMs                        1,897,943 um2              six 683.10 by 416.54 um, one 479.78 by
                                                        397.50 um
Core needed                  5,249,383 um2              (cells + SRAMs) / 0.44
Margins                      10.12 um, 21.76 um         22 sites west and east, 8 rows north and
                                                        south
Core                         2921.46 by 1795.20 um      660 rows of 6,351 sites, 5,244,605 um2
Die                          2941.95 by 1838.72 um      1.6 times as wide as high
Utilization                  44.0%                      2,309,728 um2 over the core
===========================  =========================  ===========================================

SRAM rows
~~~~~~~~~

The north row is placed as drawn (R0) and the south row mirrored (MX), so
that both turn their RW pins to the middle band. Each row is filled from
both core ends with 60 um between neighbours and between an end macro and
the core edge (60.26 um on the site grid).

===================  ======  =======================  =================
Instance             Row     x (um)                   y (um)
===================  ======  =======================  =================
``u_record_time0``   north   70.38 to 753.48          1400.42 to 1816.96
``u_record_ampos0``  north   813.74 to 1496.84        1400.42 to 1816.96
``u_rro_current``    north   2188.22 to 2871.32       1400.42 to 1816.96
``u_template``       south   70.38 to 550.16          21.76 to 419.26
``u_record_time1``   south   610.42 to 1293.52        21.76 to 438.30
``u_record_ampos1``  south   1353.78 to 2036.88       21.76 to 438.30
``u_rro_learned``    south   2188.22 to 2871.32       21.76 to 438.30
===================  ======  =======================  =================

The middle band is 962.12 um high. The north row's gap is 691.38 um wide and
the south row's 151.34 um. The RW port also has pins on the macro's west
side (``clk0``, ``csb0``, ``web0`` and the upper address bits, up to 185 um
from the pin edge), and port 1's tie-off pins are on its east side and far
edge. Every macro therefore needs tie cells, drivers and wires beside its
short edges, and the 60 um channels hold them. Left open, the channels
between neighbouring macros fill with logic in global placement, and global
routing then overflows at their mouths. Global placement puts a soft
blockage over each of these channels, which keeps the placer out, while
legalization, tie cells and buffers may still use them. Every macro has a
5 um keep-out on all sides, and the tap cells keep the same halo.

Before global placement, each macro's read-data capture registers and the
drivers of its address, data and control pins (with any buffers between)
are placed in rows along its pin edge, each cell at its own pin's x,
from 6 um off the macro. They are held there through global placement and
released for detailed placement. On place-6's netlist this step places 77
cells in 9 rows at each macro (76 at the template), a band about 30 um deep.
Placed freely, these cells sat up to 300 um from the pin edge, and the
read-data nets missed the macro outputs' 27.6 fF capacitance limit.

Pins and port budgets
~~~~~~~~~~~~~~~~~~~~~

The pin placer keeps each group of ports inside a fixed region, 60 um clear
of the macros. The west and east regions lie in the middle band, and the
north region in the north row's gap.

=====  ============================================  ===================
Edge   Ports                                         Region (um)
=====  ============================================  ===================
west   ``core_clk``, ``rc_sample``,                  y 498.30 to 1340.42
       ``rc_window_gate``
east   ``sv_data``, ``sv_valid``, ``sv_ready``       y 498.30 to 1340.42
north  ``apb_*``, ``core_rst_n``, ``test_mode``,     x 1556.84 to 2128.22
       ``scan_enable``, ``scan_in``, ``scan_out``
=====  ============================================  ===================

The constraints give each port the delay that the chip takes outside the
block, counted from the mean clock arrival at the block's registers. The
rest of the period, less the 0.4 ns setup uncertainty, is left inside the
block, from the pin to a register's D pin with its setup for an input, and
from the clock at a register to the pin for an output. For example, the
samples arrive 8.7 ns into the 13.333 ns period, which leaves 4.63 ns and
4.23 ns after the uncertainty. That is the tightest budget, so the 24
sample registers sit at the pins and the fan-out to the correlators starts
one stage later. Note that a port register clocked later than the mean gains
the difference and one clocked earlier loses it, which the designed skew
keeps small.

=================================  ======  =======  =====  ===================
Ports                              Period  Outside  Left   Inside, less 0.4 ns
=================================  ======  =======  =====  ===================
``rc_sample``, in                  13.333  8.7      4.633  4.23
``rc_window_gate``, out            13.333  8.7      4.633  4.23
``sv_ready``, in                   13.333  5.3      8.033  7.63
``sv_data``, ``sv_valid``, out     13.333  6.0      7.333  6.93
APB inputs                         25.0    12.0     13.0   12.6
APB outputs                        25.0    12.0     13.0   12.6
``scan_in``, ``scan_out``, shift   50.0    10.0     40.0   39.6
=================================  ======  =======  =====  ===================

All figures are in ns. The resets and, in ``func``, the scan pins have no
clocked budget and are bounded to 13.333 ns between pin and register.

Metal fill
~~~~~~~~~~

The block goes to chip integration without metal fill. The chip's fill step
covers the whole die, this block included, and the specification's limits do
not check density at block level, so the final stage adds no fill.

Size
----

The table counts the cells of the sky130hd synthesized netlist of the frozen
RTL (commit cf1488c, run place-6), before scan replacement, clock trees and
repair buffers. Every cell is counted under the top-level instance that holds
it, and each instance belongs to one unit. The seven SRAM macros are counted
apart (45,724 instances with them). The estimates were made before the RTL,
for 24 sync-mark taps, and the synthesized design has 16.

==========================  ========  ===========  ======  ====================================
Unit                        Estimate  Synthesized  Change  Top-level instances
==========================  ========  ===========  ======  ====================================
Delay line and correlators  21,000    15,917       -24%    ``u_delay_line``,
                                                           ``u_sync_correlator``,
                                                           ``u_dibit_correlator``,
                                                           ``u_coefficients``,
                                                           ``u_template_loader``
Peak and reciprocals        4,500     4,932        +10%    ``u_peak``, which holds the
                                                           curvature reciprocal
Fit                         4,500     9,724        +116%   ``u_fit``, with its own reciprocal
Loops and RRO               3,500     8,836        +152%   ``u_loops``, ``u_link``
Control and APB             3,500     6,056        +73%    ``u_sequencer``, ``u_apb_slave``,
                                                           ``u_apb_bridge``, ``u_registers``,
                                                           ``u_record_writer``, the arbiters
                                                           ``u_template_arbiter`` and
                                                           ``g_port[1..6].u_arbiter``, the five
                                                           reset synchronizers ``u_*_reset``,
                                                           and 24 cells at the top level (SRAM
                                                           deselect in shift, request decode,
                                                           ``scan_out`` ties)
SRAM wrappers               none      252                  ``u_template``, ``u_record_*``,
                                                           ``u_rro_*`` (36 cells each)
Total                       37,000    45,717       +24%
==========================  ========  ===========  ======  ====================================

The correlators are below their estimate because the sync-mark bank has 16
taps, not 24. Their delay line is 2,401 cells, of which 2,166 are buffers
(``sky130_fd_sc_hd__buf_4``) on its fan-out to the taps.

The fit is over twice its estimate. It does all its wide arithmetic in one
58-bit multiply-accumulate, a 12-row carry-save tree (1,806 cells) and a
58-bit adder (605), which forms the time fit twice, with and without the last
crossing. It also holds its own reciprocal (979 cells) and 901 flops.

The loops are two and a half times their estimate. Their six 12 by 16 bit
gain products go through four 33-bit carry-save trees (2,312 cells), and
twelve adders (1,592) form the errors, the proportional and integral sums
and the learned entries. The remaining 4,555 cells include the Booth digit
selects of the products, the saturation of both loops and 471 flops.

Control and APB is larger mainly through the sequencer (2,905 cells), whose
window schedule keeps three registered offsets with precomputed spacing steps,
so that the window bits and the gate at the pins come from registers. The
seven memory arbiters add 1,261 cells, because each registers the whole
access (address, data and controls) that drives its macro's pins, and the
record writer adds 339.

The planned size is corrected to the synthesized count, and nothing is padded
or cut to meet the estimate.

Power
-----

The power below is that of the sign-off's power run in signoff-4, on the
final netlist and extracted parasitics of route-4 at tt, 1.80 V, 25 C. The
activity comes from the bench's workload test (``test=workload``) run on that
netlist without delays, 20,338 core cycles at 13.333 ns. Every instance takes
its power from its Liberty view, and the sign-off then adds to every SRAM
instance the 5 mW per SRAM that the specification allows for static IR drop
(``power.macro_mw`` in the limits). Its power figure is therefore 35.0 mW
above the Liberty power, and its IR analysis takes each SRAM at about 7 mW.
Both figures are given.

=======================================  ============  =============
Group (signoff-4)                        Liberty (mW)  Sign-off (mW)
=======================================  ============  =============
Clock network                            12.55         12.55
Sequential                               13.49         13.49
Combinational                            17.86         17.86
SRAM clock pins (``clk0`` internal)      13.87         13.87
SRAM leakage and pin switching           0.12          0.12
5 mW added to each of the 7 SRAMs        none          35.00
Total                                    57.87         92.87
=======================================  ============  =============

The groups are the sign-off's. An instance that drives a clock belongs to the
clock network (tree buffers, balancing delay cells and the three clock gates),
a register to the sequential group, with its clock pin, and every other cell
to the combinational group.

Nearly all of an SRAM's Liberty power is clock-pin energy. The kit's view
gives ``clk0`` 13.81 pJ per edge on a 512x32 macro and 9.59 pJ on the
256x32, the same whatever ``csb0`` and ``web0`` are, so at 75 MHz a macro
draws 2.07 mW (1.44 mW) whether it is selected or not. Port 1 gets no clock
and draws nothing.

By unit, every cell is counted under the top-level instance that holds it, as
in the Size section, except the clock network, which is not split. An SRAM's
unit holds its macro and its wrapper's read-data register.

========================================  ============  =============
Unit (signoff-4)                          Liberty (mW)  Sign-off (mW)
========================================  ============  =============
``u_sync_correlator``                     9.35          9.35
``u_dibit_correlator``                    4.58          4.58
``u_delay_line``                          2.01          2.01
``u_fit``                                 5.54          5.54
``u_peak``                                2.05          2.05
``u_record_time0``                        2.18          7.18
``u_record_time1``                        2.18          7.18
``u_record_ampos0``                       2.18          7.18
``u_record_ampos1``                       2.18          7.18
``u_rro_current``                         2.18          7.18
``u_rro_learned``                         2.18          7.18
``u_template``                            1.54          6.54
Other units                               5.34          5.34
Clock network                             12.55         12.55
Other top-level cells                     1.80          1.80
Total                                     57.87         92.87
========================================  ============  =============

Of the other units the sequencer takes 1.34 mW and the seven arbiters
1.19 mW. The loops take only 0.66 mW, as their registers sit behind a clock
gate. The other top-level cells are mostly the buffers that the flow's repair
put on long nets.

Activity on the workload
~~~~~~~~~~~~~~~~~~~~~~~~

The access rates and the window share come from ``make power-probe``, which
runs the same workload test on the RTL with probes bound to the sequencer and
to the SRAM wrappers (``tb/probes/ssw_power_probe.sv``) and counts core cycles.
The selected cycles agree with the ``csb0`` activity that signoff-4 annotated
from its netlist simulation.

====================  ======  ===============  ======  ===============
SRAM                  Macro   Selected cycles  Writes  Share of cycles
====================  ======  ===============  ======  ===============
``u_template``        256x32  32               24      0.16%
``u_record_time0``    512x32  33               14      0.16%
``u_record_time1``    512x32  27               14      0.13%
``u_record_ampos0``   512x32  33               14      0.16%
``u_record_ampos1``   512x32  27               14      0.13%
``u_rro_current``     512x32  26               6       0.13%
``u_rro_learned``     512x32  58               20      0.29%
====================  ======  ===============  ======  ===============

The shares are of the 20,339 core cycles of the run. The correlators work on
every cycle, while the window stage holds a position of a crossing window
(``win_inner`` not zero) only in 2,240 cycles, 2.5 cycles for each of the
896 windows (14 spirals of 64 marks).

=========================================  ======  ===========  ===============
Core cycles (``make power-probe``)         Count   Of the run   Of ``TRACK``
=========================================  ======  ===========  ===============
Whole run                                  20,339  100%
In ``TRACK``                               18,207  89.5%        100%
Window stage in a window (``win_inner``)   2,240   11.0%        12.3%
Gate at the pins high (``window_gate``)    15,141  74.4%        83.2%
=========================================  ======  ===========  ===============

Where power can be recovered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two parts of the Liberty power do work in only a small share of the cycles.

* SRAM clocks. The seven macros take 13.87 mW of clock-pin power, 24% of the
  Liberty power, and each is selected in at most 0.29% of the cycles. A
  clock gate in each wrapper that passes ``clk0`` only in selected cycles
  would leave, by the view's energy per edge, those cycles' share and the
  gates' own power. The flat energy per edge is the kit's model, not a
  measurement, so it is not known how much of it silicon draws. The gate
  also adds its delay between the macro's clock pin and the leaf net that
  it shares with its read-data register, which the half-cycle read budget
  must then absorb.
* Correlators in ``TRACK``. ``u_sync_correlator`` and ``u_dibit_correlator``
  take 13.93 mW, 24% of the Liberty power, and in ``SEARCH`` they must run
  on every cycle. In ``TRACK`` the window stage is outside a
  window in 15,967 cycles, 78.5% of the run, so if their power followed the
  cycles in which they work, about 10.9 mW of it would fall in those cycles.
  A gate has to open some cycles ahead of each window for the guard positions
  and the correlators' pipeline, which these counts leave out. The delay
  line (2.01 mW) must keep shifting to hold the samples of the next window,
  and the gate at the pins is high in 83.2% of the ``TRACK`` cycles, so a
  gate that followed it would leave most of them in.

The 35.0 mW that the sign-off adds is the specification's allowance for the
SRAMs in the IR analysis, and no RTL change alters it. The clock network
(12.55 mW) feeds the correlators' and SRAMs' registers too, and is not split
by unit here.

With the clock gates
~~~~~~~~~~~~~~~~~~~~

The gated RTL (Clock gates above) was laid out as route-5, and signoff-5's
power run on the same workload gives 68.07 mW as signed off, of which
33.07 mW is the Liberty power, against 92.87 and 57.87 mW for signoff-4.
Both columns below are summed from each run's ``power/instances.tsv``, with
the clock gates, clock buffers and clock delay cells in the clock network.

===========================  =========  =========
Liberty power (mW)           signoff-4  signoff-5
===========================  =========  =========
Clock network                12.62      9.76
Sequential                   13.51      9.57
Combinational                17.76      13.56
SRAMs                        13.98      0.17
Total                        57.87      33.07
===========================  =========  =========

The SRAMs' share fell to almost nothing, as each macro now takes two edges
per access. The correlators fell by less than their gates' open share
(41.8% and 36.9% of the ``TRACK`` edges) suggests, from 13.93 to 9.28 mW,
because their first adder rows still switch whenever the delay line shifts,
and the delay line is clocked in 81.2% of the ``TRACK`` cycles. Route-5 was
not signed off (runs/route-5.rst). Release 1.1's layout of the same RTL,
route-8, signed off in signoff-8 at 67.57 mW, of which 32.57 mW is the
Liberty power: clock network 9.40, sequential 9.55, combinational 13.44 and
SRAMs 0.17 mW (runs/route-8.rst, with the figures by unit). Release 1.2's layout of the same RTL, route-15, signed off in
signoff-15 at 65.86 mW, of which 30.86 mW is the Liberty power: clock
network 7.66, sequential 9.54, combinational 13.49 and SRAMs 0.17 mW, the
clock network lower by the rebuilt tree and by the ECO's sizing of the
leaves (runs/route-15.rst).

SRAM power in the estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every timing figure rests on the SRAMs' only Liberty view (typical, 1.8 V,
25 C, with a 10% derate), so paths through the SRAMs are estimates, and so
are the SRAMs' power figures. In release 1.0 that view gave a 512x32 macro
2.09 mW on the workload and the 256x32 1.45 mW, nearly all of it clock-pin
energy on every ``core_clk`` edge, selected or not. In release 1.1 a
macro's clock passes its gate only for an access and the edge after it, and
the seven draw 0.17 mW together. The sign-off adds the 5 mW per SRAM that
the limits set for static IR drop, so its IR analysis took each SRAM at
about 7 mW in release 1.0 (0.34%, on the safe side) and at about 5 mW in
release 1.1 (0.25%).

Flow
----

The layout stages are the project's own Tcl in ``flow/sky130/``, and each
saves a database in ``build/ssw_engine/``:

=================================  ==========================================================
Stage                              Work
=================================  ==========================================================
``2_floorplan``, ``3_power_grid``  die, SRAM rows, pins and taps, then the power grid
``4_scan``                         scan flops
``5_global_place``                 global placement, with the SRAMs' read-data registers and
                                   pin drivers held at the pin edges
``6_scan_chains``                  eight chains stitched by placement
``6_fanout``                       buffer trees for ``scan_enable`` and the two large resets
``7_placed``                       repair and detailed placement
``8_cts``                          clock trees, each gate's branch rebuilt below the gate, the
                                   gates' and the fit's branches hung on the register tree,
                                   clock slew repair, leaf balancing, repair at both corners
``9_global_route``                 port buffers, routing, repair, antennas
``10_routed``                      detailed routing on met1 to met4, antenna rounds, filler
``11_eco``, ``12_eco``,            three ECO rounds on the extracted parasitics of each corner
``13_eco``
``final``                          no metal fill (Layout, Metal fill), then ``final.gds`` by
                                   KLayout
=================================  ==========================================================

Each ECO round first mends a gate's branch that came late as a whole and
balances the clock leaves again, within 0.2 ns and in the last round
within 0.1 ns. It then mends slew, capacitance and register clock-pin slew,
and then setup and hold, and routes again only the changed nets. The last
round stops on any slew or capacitance over its limit at ss. Every stage
follows the checksums of its own inputs, so a fresh checkout with an old
``build/`` redoes only what changed. ``make gds THREADS=8`` runs them, and
the results repeat from the same netlist at a fixed thread count.

Synthesis
~~~~~~~~~

Synthesis repeats. Up to release 1.1 it did not, because Yosys's
``splitnets`` made its new single-bit wires in the order of the old wires'
memory addresses, which change from run to run. The ``insbuf`` buffers
after it (the 32 on the peak's numerator digits among them) therefore came
out in a different order in each run. Dumps after every step of the
synthesis script of two runs were identical up to ``abc`` and first
differed after ``splitnets``. ``flow/sky130/synth.tcl`` now sorts the
design after ``splitnets`` (5b68c19), and synthesis takes ``THREADS``
threads rather than one per core.

Four clean syntheses in one checkout at 1 and 2 threads gave the same
netlist (md5 b7ef9c34597ef24f49835cebd1042379), and without the fix two
gave 43efe5df and 73f6c82e. The netlist's source attributes hold the
checkout's path, so ``make synth-checksum`` leaves them out. Those four
runs and release 1.2's runs route-10, route-11, route-13, route-14 and
route-15, each in another checkout at 8 threads, all give
8366ecc364f10854ff5e1a398e4ef0f6, with 45,869 cells. The layout stages,
which repeat from one netlist at a fixed thread count, therefore start from
the same netlist in every clean checkout.

SRAM models in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~

The sky130 SRAMs simulate on the project's own cycle models in
``tb/models/``, written from the macros' pins and Liberty timing. Every
simulation uses them: the sign-off's bench, coverage, mutant and gate runs
through ``[[macro]] model``, and ``check-records``, ``check-reset-x`` and
``check-scan``. A model also prints BENCH FAIL when a port 0 pin changes
within 0.5 ns of a rising clock edge, which in a zero-delay run only an
asynchronous path can do. The kit's OpenRAM models print a line at every
access unless their ``VERBOSE`` parameter is 0, and nothing can set it in
the Verilator runs of ``check-records``. The layout netlist from OpenROAD
carries no parameters, and Verilator takes no hierarchical defparam.

Checks
~~~~~~

Each of the project's own checks has a failing-input target, named with
``-negative`` added (``check-scan-negative``), that feeds it a bad input and
expects it to fail.

===============================  ===============================================================
Target                           What it holds
===============================  ===============================================================
``check-stitched``               floorplan, keep-outs, pin sides, chains and synchronizer order
                                 on the stitched database (in CI)
``check-scan``                   scan shift through every chain (Icarus, cell models)
``check-reset-x``                no control output unknown after reset (Icarus, four-state,
                                 synthesized netlist)
``check-layout-final``           utilization, ``core_clk`` skew (at most 0.40 ns at ss,
                                 designed-late registers apart) and mean insertion (at most
                                 4.0 ns), the fit registers' offset (0.3 to 0.5 ns), hold
                                 cells (at most 100) and hold slack (at least 0.05 ns at each
                                 corner), port-register offsets, clock-pin slew, each SRAM's
                                 clock pin and read-data registers below one gate, SRAM input
                                 slew by pin group, lockup-latch setup and hold in shift
``check-gating``                 the gated RTL against the release 1.0 RTL, every output and
                                 crossing in every cycle of every bench run and the ``sparse``
                                 case
``check-known-misses``           the carried-``Sia`` miss of the frozen RTL still fails
                                 exactly as documented, and nothing else fails (Verilator,
                                 ``tests/cases/known_miss``, in CI)
``check-ihp``                    the IHP reference maps every instance
``check-records``                workload records identical on the IHP netlist and the sky130
                                 layout netlist
``check-eco1-bench-frozen``      the ECO's bench fails on the frozen RTL exactly where the
                                 three patches change it (carried ``Sia`` in the twelfth run,
                                 the completed bank in ``boundary``, a correction missing after
                                 a disable in ``reset_link``), and nowhere else
``check-eco1-electrical``        no pin over its slew or capacitance limit on the ECO's last
                                 extraction
``check-eco1-tree``              the ECO's skew, mean insertion and fit offset within 5 ps of
                                 release 1.2's
===============================  ===============================================================

Functional ECO (release 1.3)
----------------------------

Release 1.3 is release 1.2's routed database with three RTL fixes added by
ECO, so that release 1.2's RTL, scripts and layout stay as they are and
``make`` still rebuilds them. The fixes are patches in ``eco/rtl``:

===============================  =========================================================
Patch                            Change
===============================  =========================================================
``ssw_fit.sv.patch``             The compressor's ``Sia`` row and the non-accepted branch of
                                 ``weighted_amplitude_total`` read zero while
                                 ``burst_start`` is high (Fit).
``ssw_record_writer.sv.patch``   Clearing ``enable`` keeps the active bank (Records). The
                                 clock gate's enable is left as it was.
``ssw_loops.sv.patch``           A burst that reached the loop stages is finished when
                                 ``enable`` is cleared: its correction is sent and the
                                 integrators take its update before ``IDLE`` clears them.
===============================  =========================================================

The bench changes are ``eco/tb/ssw_engine_tb.sv.patch``. ``make
eco1-sources`` copies ``rtl/`` and the bench to ``build/eco1/src`` and
applies every patch there, and the ECO's synthesis, bench and sign-off read
that copy.

Change cone
~~~~~~~~~~~

We synthesize the patched RTL with every setting of the frozen synthesis
(``make eco1-synth``). Yosys maps ``ssw_fit`` afresh, so its gates differ
from the frozen netlist's almost everywhere although its function changed
in one place. ``flow/sky130/eco_cones.py`` therefore compares the two
netlists by function. It simulates both on the same 8,192 random patterns,
with every register output, port and tie given equal values in both, and a
register whose input simulates differently has changed. Six of the eight
blocks of 1,024 patterns are biased, with a 1 at every leaf at a probability
from 1/64 to 63/64, because uniform patterns almost never carry through the
upper bits of ``revolutions``. Its new fan-in cone
is copied from the patched netlist down to the nets that simulate exactly as
a frozen net whose driver still stands in the layout's database, and those
nets are reused. A net that reads constant on every pattern is never
reused. The simulation only chooses the cut. The sign-off's ``equiv`` check
proves the layout's netlist against the patched synthesis register by
register.

On release 1.2's synthesis this gives 91 changed registers and 434
synthesized cells in their new cones, which read 212 nets of the frozen
design:

=====================================================  ===========  =====
Registers                                              Cone cells   Fix
=====================================================  ===========  =====
``u_fit/weighted_amplitude_total`` (23)                337          Fit
``u_loops/integrator_time``, ``integrator_position``   58           loops
(48)
``u_loops/correction_valid``                           0            loops
``u_record_writer/active_bank``, ``completed_bank``,   39           records
``any_completed``, ``revolutions`` (19)
=====================================================  ===========  =====

The fit's cones read ``Sia``, the crossing's index and amplitude,
``burst_start``, ``crossing_done``, ``crossing_accept`` and the rows of the
frozen amplitude tree that do not depend on ``Sia``. ``correction_valid``
reads ``valid_product`` straight. The swap registers change because a swap
that meets a disable is no longer dropped. The ECO's target is at most
twice these 434 cells added in all, repair included.

The whole fan-in cone down to the registers has 733 cells. Cut there, it
overflowed 694 cells of the global grid in the fit's area, and its first
detailed route did not converge (run record fix-2), so the plan keeps the
cut at frozen nets.

Stages
~~~~~~

======================  ======================================================================
Stage                   Work
======================  ======================================================================
``14_eco1``             Release 1.2's ``final.odb``: fillers removed, the cones' cells created
                        and connected, the changed registers' inputs moved onto them, and every gate
                        left without a load swept (with its antenna diodes, as long as none
                        of its outputs is still read). Each new cell starts on the place of a
                        swept gate nearest the centre of its inputs' drivers and its
                        outputs' loads, and the legalizer moves only the new cells, with
                        every start cell locked and a free site on each side of a new
                        cell. On the placement estimate a new cell whose
                        output slews over 0.5 ns takes the next drive, and ``repair_design``
                        buffers the changed nets, with every other net and every start cell
                        that drives a changed net marked do not touch. Setup is then
                        repaired to 0.1 ns on release 1.2's extraction (below), with every
                        start cell kept at its size. Only the changed nets
                        lose their wires. A net that only lost loads to the sweep keeps its wire,
                        cut back to the pins that it still has
                        (``flow/sky130/eco1_trim.tcl``), unless the wire holds a
                        junction, patch or extension that the cut does not follow. The
                        nets without wires are routed with every other wire held (below):
                        the global route gives guides with a third of the routing
                        stage's layer adjustments, since the routed wires already fill the
                        fit's area, a net whose guides detour gets its pins' box as guide
                        (below), and the detailed route and the antenna repair route the
                        nets without wires.
``15_eco1``             On ``14_eco1``'s extraction: ``repair_design`` with the same
                        do-not-touch marks around the ECO's cells and nets, twice, the
                        second time on the extraction with an estimate for the nets that
                        the first changed, since a load that it upsized slows the net ahead
                        of it (``eco1_net_259`` in route-17), then setup
                        repaired to 0.1 ns on the extraction (below) and hold to 0.06 ns,
                        without marks and without buffer removal. A cell that the setup
                        repair made larger keeps its size only where it fits in place. The
                        changed cells and nets are placed and routed as in ``14_eco1``.
                        Release 1.2's paths all lie beyond both margins.
``16_eco1``             The same on ``15_eco1``'s extraction.
``17_eco1``             On ``16_eco1``'s extraction, slew and capacitance only. A round
                        that changes nothing keeps its database as it is. Its own extraction
                        is checked for slew and capacitance (``check-eco1-electrical``),
                        which does not stop the final database, so that the sign-off sees
                        the whole ECO.
``final``, GDS          As release 1.2's, in ``build/eco1/``.
======================  ======================================================================

A stage whose detailed route still stops on a pin without access point
(DRT-1231) runs again with that pin's net routed afresh, up to three times,
and never falls back to routing every net.

Every stage routes with the wires that it keeps held
(``flow/sky130/eco1_hold.tcl``, ``flow/sky130/eco1_route.tcl``). On a
routed database the detailed router takes up neighbours' wires to clear its
violations, about 200 nets a stage with clock nets among them (run record
fix-17), and wire type ``FIXED`` and do-not-touch marks change nothing. The
stage writes its database as DEF, and a route session of its own reads it:
there every net that keeps its wire becomes special, with a copy of its
wire as special wiring (each box cut back along its length by half its
width, which the router adds back, and a net with a non-default rule
widened by the rule's extra spacing), and only the nets without wires are
routed. Held nets within 0.3 um of the met1 to met4 pins and obstructions
of the cells that the stage adds or resizes are open from the start, since
the router does not check two shapes that it cannot move against each
other. Where a held wire covers a new pin, the router cannot clear the
violation, so the first session stops after six iterations, and the held
signal nets within 2 um of a violation left, with the clock nets that are
in one, are open in the next session, with their wires and with guides on
the box of their pins and wire. A later session stops after sixteen
iterations and opens the held nets within 6 um (second) or 12 um (third)
of a violation left, and the fourth routes to the end. The open nets and
the routed ones, with the antenna repair's diodes, are read back into the
stage's database from the last session's DEF; every other wire is the
start's as it was, and no cell moves. The open nets of each stage are in
``build/eco1/STAGE_opened.txt``. A session read from the database instead
of DEF aborted at the end of the route ("out of memory") with clock nets
made special (run record fix-17).

The setup repairs time the database on its extraction. Every net whose
pins are those of the extracted database keeps its extracted parasitics,
and only the nets that the repair creates or reconnects get a placement
estimate, at 1.24 times met1's capacitance (the median ratio of the patch's
extracted nets to their estimate in route-16). OpenROAD's ``repair_timing``
would estimate every net that it touches afresh, on incremental global
routes once the design is routed, which gave short nets half their
extracted wire and crashed OpenROAD in the global router's callback, so the
repair is made to see an unrouted design, and the extraction is read again
between its passes. Each pass that ends short of the margin, or in which a
cell had to take back its size, is followed by another, up to five.

The global router sees no free track in the fit's gcells (capacity 0 in the
stages' congestion reports), so it sends a net that a stage routes again
around them, and the detailed router follows the guides. In route-17's slew
round a two-pin net with 27 um between its pins got a guide ring of about
200 um and came out at 1.14 ns of slew. The detailed router finds tracks
that the global router's model does not, so every net to be routed whose
guides run more than two gcells beyond the half perimeter of its pins gets
new ones from ``flow/sky130/eco1_guides.tcl``: the gcells of its pins' box,
one gcell wider on each side, on met1 to met4. In route-18 this gave 81
of the patch's 804 nets such guides, and the patch's routed setup came to
-0.229 ns against route-17's -0.443 ns. The first round still ends 0.13 to
0.17 ns below its estimate (route-18, route-19), so the first two rounds
repair setup and the third mends slew and capacitance.

The clock tree, the grid, the ports and the SRAMs are not edited, and no
start cell moves. The sign-off configuration ``signoff/ssw_engine_eco1.toml``
keeps the ports, pins, pin order, outline, clock tree and placement of
release 1.2's final database, and its ``met5`` and ``via4``. The swept gates
are the only start cells removed, and ``signoff/ssw_engine_eco1.swept.toml``,
which ``make eco1-swept`` writes from the patch stage's list, names them
under ``except``.

Targets
~~~~~~~

==========================================  ==========================================
Target                                      Checked by
==========================================  ==========================================
cells added at most 868 (twice the cone)    sign-off goal on ``cells_added``
no start cell moved                         ``frozen`` (placement)
nets rerouted at most the changed nets and  ``frozen`` figure ``nets_rerouted``, against
those the router must touch, no full route  the stages' lists of routed nets
setup and hold, both modes, every corner    sign-off ``slack``
skew, mean insertion and the fit's offset   ``check-eco1-tree``
within 5 ps of release 1.2's
hold cells at most 100                      ``check-eco1-layout-final``
``power_mw`` at most 66.19 mW               sign-off goal on ``power_mw``
ECO stages within 30 minutes at 8 threads   the stages' logs
==========================================  ==========================================
