Spiral timing engine: interface
===============================

This is what the SoC sees of ``ssw_engine``: its ports, its APB address map
and registers, and the outcome wherever two requests meet on one address or
resource. The arithmetic behind the values is in the specification.

Ports
-----

=====================  ===  =====  ============  ==========================================
Port                   Dir  Width  Clock         Function
=====================  ===  =====  ============  ==========================================
``core_clk``           in   1                    core clock, 75 MHz, from the read channel
``core_rst_n``         in   1      async         core reset, active low
``rc_sample``          in   24     ``core_clk``  four samples, [5:0] oldest, two's complement
``rc_window_gate``     out  1      ``core_clk``  high while a tracked burst is at the pins
``sv_data``            out  48     ``core_clk``  correction, ``{up, ut}``
``sv_valid``           out  1      ``core_clk``  correction presented
``sv_ready``           in   1      ``core_clk``  servo processor takes the correction
``apb_pclk``           in   1                    APB clock, 40 MHz, asynchronous to the core
``apb_presetn``        in   1      async         APB reset, active low
``apb_psel``           in   1      ``apb_pclk``  APB3
``apb_penable``        in   1      ``apb_pclk``  APB3
``apb_pwrite``         in   1      ``apb_pclk``  APB3
``apb_paddr``          in   16     ``apb_pclk``  byte address, bits [1:0] ignored
``apb_pwdata``         in   32     ``apb_pclk``  APB3
``apb_prdata``         out  32     ``apb_pclk``  APB3
``apb_pready``         out  1      ``apb_pclk``  APB3
``apb_pslverr``        out  1      ``apb_pclk``  APB3
``test_mode``          in   1      static        bypasses the reset synchronizers
``scan_enable``        in   1      shift         scan shift, and test enable of clock gates
``scan_in``            in   8      shift         chain inputs
``scan_out``           out  8      shift         chain outputs
=====================  ===  =====  ============  ==========================================

``rc_window_gate`` is registered. It is high in core cycle ``k`` when the
span of positions ``E(j,0) - H - 32`` to ``E(j,N-1) + H + 1`` of a tracked
spiral holds any of the four samples on the pins in that cycle.

APB access
----------

Every access goes through the bridge to the core domain and takes
``apb_pready`` low for at least five ``apb_pclk`` cycles. An access to an
address that is not mapped (register offsets 0x44 to 0xFC included) completes
with ``apb_pslverr`` high, reads 0 and writes nothing. ``apb_pready`` is high
while no access is in progress, and ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are meaningful only in the last cycle of an access. While the core is in reset, or the bridge's handshake has not
returned to idle after a reset, every access completes in its first access
cycle with ``apb_pslverr`` high and ``apb_prdata`` 0, and no request reaches
the core.

Address map
-----------

=================  ========================================  ======
Byte address       Contents                                  Access
=================  ========================================  ======
0x0000 to 0x00FF   registers                                 see below
0x1000 to 0x13FF   template RAM, 256 words                   RW
0x2000 to 0x27FF   record bank 0, time words                 RW
0x2800 to 0x2FFF   record bank 1, time words                 RW
0x3000 to 0x37FF   record bank 0, amplitude-position words   RW
0x3800 to 0x3FFF   record bank 1, amplitude-position words   RW
0x4000 to 0x47FF   current RRO table, 512 words              RW
0x4800 to 0x4FFF   learned RRO table, 512 words              RW
=================  ========================================  ======

Word ``w`` of a memory is at its base plus ``4w``. A record of spiral ``s``
is word ``s`` of its bank.

Registers
---------

All registers reset to 0 except where stated. Unused bits read 0 and
ignore writes. A write to a read-only register completes with
``apb_pslverr`` high.

=======  ====================  ===  ==========================================================
Address  Name                  Acc  Fields
=======  ====================  ===  ==========================================================
0x00     ``ID``                RO   0x5353_5701
0x04     ``CONTROL``           RW   [0] enable, [1] rro_enable, [2] learn_enable
0x08     ``STATUS``            RO   [1:0] state (0 idle, 1 load, 2 search, 3 track),
                                    [2] completed_bank, [3] any_completed,
                                    [31:16] revolutions, wraps
0x0C     ``TEMPLATE_SELECT``   RW   [4:0] template
0x10     ``MARK_SPACING``      RW   [15:0] ``D`` in samples
0x14     ``SPIRAL_SPACING``    RW   [19:0] ``S`` in samples
0x18     ``BURST``             RW   [6:0] marks ``N``, [12:8] half_width ``H``
0x1C     ``SEARCH_GAP``        RW   [15:0] quiet cycles before a burst start
0x20     ``SPIRALS``           RW   [9:0] spirals per revolution, [25:16] ``SPIRAL_FIRST``
0x24     ``AMP_MIN``           RW   [17:0] least ``Sa`` of a valid spiral, unsigned
0x28     ``GAIN_TIME``         RW   [11:0] ``Kpt``, [27:16] ``Kit``
0x2C     ``GAIN_POS``          RW   [11:0] ``Kpp``, [27:16] ``Kip``
0x30     ``GAIN_CROSS``        RW   [11:0] ``Kct`` (position into timing), [27:16] ``Kcp``
0x34     ``LEARN``             RW   [3:0] shift
0x38     ``DROP_COUNT``        RO   [15:0] corrections replaced while waiting, wraps
0x3C     ``INTEGRATOR_TIME``   RO   [23:0] ``It``, sign-extended
0x40     ``INTEGRATOR_POS``    RO   [23:0] ``Ip``, sign-extended
=======  ====================  ===  ==========================================================

The configuration registers other than ``CONTROL`` should be written while
``enable`` is 0. A change while tracking takes effect at the next window
that opens, and the measurement of the burst in progress is then undefined.

Where requests meet
-------------------

Each SRAM has one read-write port shared by the engine and APB through a
fixed-priority arbiter. The engine always wins, and an APB access waits with
``apb_pready`` low. The engine never holds a port for more than eight
consecutive cycles, so an APB access is never starved.

================================  ============================================================
Case                              Outcome
================================  ============================================================
APB and engine on one macro       The engine's access is done in that cycle; the APB access is
                                  done in the first cycle after it that the engine leaves free.
APB read of the active bank       Allowed. It returns the word as it stands: the previous
                                  revolution's record before the engine writes that spiral,
                                  the new one after.
Template write during a load      The load reads eight consecutive words in eight cycles and
                                  the write waits, so the load sees the old template.
Current RRO write in a            The engine reads a spiral's entry when its burst's first
revolution                        window opens. A write completed before then is used for that
                                  spiral; a later one is used in the next revolution.
Learned RRO write in a            The engine writes the learned entry after the loop stage. An
revolution                        APB write between the engine's read and write of that entry
                                  is overwritten.
Bank swap                         Happens after the last spiral of a revolution is written.
                                  ``STATUS.completed_bank`` changes in the same cycle as the
                                  active bank, so a reader that checks ``revolutions`` before
                                  and after its readout knows whether it straddled a swap.
                                  The engine writes only the active bank, which clearing
                                  ``enable`` does not change, so the completed bank stays as
                                  the swap left it until the next swap, across any number of
                                  disables and re-enables.
``sv_ready`` low when a new       The presented correction stays stable; the new one waits in
correction arrives                the pending register; a later one replaces it and counts in
                                  ``DROP_COUNT``.
A window closes as a burst        The crossing belongs to the new burst, which starts from
starts                            sums of zero, so its position and records are as in any
                                  other alignment of the first window. With ``H = 1`` this
                                  holds for every burst at ``E(j, 0) = 1 mod 4``.
``CONTROL`` write of enable 0     The core sees the write before its APB access completes,
while tracking                    and the engine returns to ``IDLE`` at once. A burst whose
                                  fit result comes while the core still sees ``enable`` at 1,
                                  in cycle 12 after the right guard sample of its last window
                                  is on the pins, is finished whole: its record, its learned
                                  entry and its correction are written as usual. Every other
                                  burst in progress is dropped whole, with no record, no
                                  learned entry and no correction. A correction already on
                                  the link, presented or pending, stays until taken.
================================  ============================================================

Resets
------

=================  ==========================  ================================================
Reset              Minimum length              Effect
=================  ==========================  ================================================
``core_rst_n``     4 ``core_clk`` and 4        Registers to their reset values, engine to
                   ``apb_pclk`` periods        ``IDLE``, link idle (``sv_valid`` low), samples
                   (both clocks running)       ignored. SRAM contents are kept. APB accesses
                                               get ``apb_pslverr`` from the cycle the APB side
                                               sees the reset until the handshake is idle
                                               after it ends. An APB access in progress ends
                                               with ``apb_pslverr``, and a write in it may or
                                               may not have been done, unless the core
                                               answered it before the APB side sees the
                                               reset. In that case it ends normally and has
                                               been done.
``apb_presetn``    4 ``apb_pclk`` and 4        APB side to idle (``apb_pready`` high,
                   ``core_clk`` periods        ``apb_pslverr`` low). The bridge's core side
                   (both clocks running)       drops any request; an access that the core had
                                               already done stays done. The engine, its
                                               registers and the link run on.
Both               the longer of the two       As both.
=================  ==========================  ================================================

An access that starts in the first ``apb_pclk`` cycles after either reset
ends has one of two outcomes: it is refused with ``apb_pslverr`` and has no
effect, or it is done normally. Which one depends on where the other domain's
synchronizer stands. From the sixth ``apb_pclk`` cycle after both resets have
ended, accesses complete normally.

When ``core_rst_n`` is asserted, ``sv_valid`` may stay high until the second
rising edge of ``core_clk`` after the assertion and is low from then on. An APB
access in progress ends within four ``apb_pclk`` periods, and ``apb_pready``
and ``apb_pslverr`` may change at the moment the reset is asserted.
