Spiral timing engine: integration notes
=======================================

``ssw_engine`` is delivered as one hard block for sky130hd, 2941.95 by
1838.72 um in run route-4, with seven SRAM macros inside and its own
power grid, together with the IHP SG13G2 synthesized netlist as the
functional reference. The ports and their behaviour are in the interface
description, and the operation in the specification.

The sign-off verdict is given in the project README, in its status line
and its table of targets and results. Every figure below names the run that
made it. These notes describe release 1.0 (route-4) and its views. Release
1.1 (route-8, signed off in signoff-8) adds clock gates; where it changes
what the chip sees, the README's table of targets and runs/route-8.rst give
its figures: the clock insertion delay (``core_clk`` 4.84 / 5.19 / 6.03 ns
at ss against 3.45 / 3.67 / 3.94), the power (67.57 mW as signed off,
32.57 mW from the Liberty views), the fixed scan chain ends (every chain
ends on ``core_clk``) and the antenna areas in the LEF abstract. Its views
come from ``make`` on route-8's build in the same way as below.

Views
-----

``make`` (target ``views``) writes the views into
``build/ssw_engine/views/`` from the final database (``VIEWS_DATABASE``) and
the GDS of ``make gds``. Each script runs in its own OpenROAD session.

=========================  ===========================  ======  ======  ========================================
File                       Made by                      Corner  Supply  Contents
=========================  ===========================  ======  ======  ========================================
``ssw_engine.gds``         ``make gds``, KLayout        none    yes     final DEF with the kit's cell and SRAM
                                                                        GDS, without metal fill or seal ring
``ssw_engine.lef``         ``write_abstract_lef``,      none    yes     outline, pins with their antenna areas,
                           ``views_antenna.py``                         and obstructions
``ssw_engine_slow.lib``    ``write_timing_model``       ss      pins    timing model, functional mode
``ssw_engine_fast.lib``    ``write_timing_model``       ff      pins    timing model, functional mode
``ssw_engine_slow.spef``   OpenRCX, kit's maximum RC    ss      no      every signal net
``ssw_engine_fast.spef``   OpenRCX, kit's minimum RC    ff      no      every signal net
``ssw_engine.v``           ``write_verilog``            none    no      for simulation and STA, without tap and
                                                                        filler cells
``ssw_engine_power.v``     ``write_verilog``            none    yes     every cell, for LVS and power analysis
``ssw_engine_func.sdc``    ``write_sdc``                none    no      functional constraints, trees built
``ssw_engine_shift.sdc``   ``write_sdc``                none    no      shift constraints, trees built
``ssw_engine_ihp.v``       ``make synth-ihp``           typ.    no      IHP reference, synthesized at 13.333 ns
=========================  ===========================  ======  ======  ========================================

The corners are ss at 1.60 V and 100 C and ff at 1.95 V and -40 C. The
timing models list ``VDD`` and ``VSS`` as plain input pins, without arcs or
capacitance.

The SDC views are self-contained. Each port delay names as its reference pin
the register whose clock arrival is nearest the mean at both corners, so the
budgets count from the mean clock arrival at the block's registers. The
source constraints in ``constraints/`` need the sign-off command's
``sdc.tcl`` to find that register and are not meant for the chip.

A database without routing gives estimated views, and only with
``PARASITICS=placement``. The views of run route-4 are written from its final
database, which holds no metal fill.

Outline and pins
----------------

The origin is the lower-left corner of the die. The core is inset by
10.12 um on the west and east edges and by 21.76 um on the north and south
edges. The south edge has no pins.

=====  =====  =================================================  ==================  ======
Edge   Layer  Ports                                              Span (um)           Pins
=====  =====  =================================================  ==================  ======
west   met3   ``core_clk``, ``rc_sample``, ``rc_window_gate``    y 755.1 to 1338.6   26
east   met3   ``sv_data``, ``sv_valid``, ``sv_ready``            y 596.0 to 747.0    50
north  met2   ``apb_*``, ``core_rst_n``, ``test_mode``,          x 1557.3 to 2127.7  106
              ``scan_enable``, ``scan_in``, ``scan_out``
=====  =====  =================================================  ==================  ======

A met2 pin is 0.14 by 0.485 um and a met3 pin 0.8 by 0.3 um, each at the die
edge. The pins lie on the routing tracks at least 2 um apart (2.30 um on
met2 and 2.04 um on met3 at the closest). The tool places them inside fixed
regions: on the west and east edges within the band between the two SRAM
rows, and on the north edge within the widest gap of the north row, each
60 um clear of the macros. The positions above are read from the final DEF
of route-4 and move if the pins are placed again, so the chip takes them
from the LEF.

Each signal pin carries the antenna areas of its net inside the block, so
that the chip's router can check its own wires to the pin. An input pin has
``ANTENNAGATEAREA``, the sum of the gate areas of the cell and SRAM inputs on
its net, and an output pin has ``ANTENNADIFFAREA``, the diffusion area of its
driver's output. A ``sky130_fd_sc_hd__diode_2`` on a pin's net adds its
0.4347 um2 to the pin's diffusion area. The areas carry no layer and hold on
every layer, as in the kit's cell LEFs. ``flow/sky130/views_antenna.py``
reads them from the masters in the final database. The cells' values there
are those of the kit's cell LEF, and each SRAM input has the 0.06 um2 that
the global-route stage gives it. The script writes the areas into the
abstract and then reads the abstract back into an empty database to check that every pin's
areas equal the database's (``make check-views-antenna`` repeats that
check). ``VDD`` and ``VSS`` have none, and neither do ``apb_paddr[1:0]``,
whose nets reach no cell. The abstract has no partial metal areas, so the
chip's check leaves out the block's own wire from the pin to the first cell.

The figures below come from the final database of route-4 (the 1.0
layout), written into its abstract by the abstract step of ``make views``.

==============================  ===================================================  ==========  ==========
Cells on the net                Pins                                                 Gate (um2)  Diff (um2)
==============================  ===================================================  ==========  ==========
``clkbuf_16``                   ``core_clk``, ``apb_pclk``                           0.852
``buf_6``                       ``scan_in[6:0]``, ``core_rst_n``, ``sv_ready``       0.495
``buf_4``                       the other 44 inputs                                  0.2475
``dlygate4sd3_1``               18 ``rc_sample`` bits, ``apb_paddr`` bits 2, 3, 6,   0.126
                                8, 9, 10, 11, 13 and 14
``dlygate4sd3_1``, ``diode_2``  ``rc_sample`` bits 5, 8, 10, 11, 15 and 20           0.126       0.4347
``buf_4`` driving               all 92 outputs                                                   0.891
==============================  ===================================================  ==========  ==========

The cell names drop the prefix ``sky130_fd_sc_hd__``.

The block routes its signals on met1 to met4 (clock trees on met3 and met4).
The grid has met1 rails, vertical met4 straps 1.6 um wide every 46 um, and
horizontal met5 straps 3.2 um wide, 68 um apart for each net. met5 carries
the straps and nothing else. The SRAMs use met1 to met3 inside and have
their supply rings on met4.

The abstract obstructs nwell, pwell, li1 and met1 to met5 over the whole
outline, apart from a strip 19.2 um deep along the south edge in which the
block has no shapes. The chip therefore routes around the block on every
layer. The gaps of about 31 um between the met5 straps are free, but the
abstract does not open them, and routing over the block on met5 needs an
abstract that does.

Power
-----

``VDD`` and ``VSS`` are pins on met5. Each net has 26 straps that run across
the whole die: ``VSS`` centred at y = 55.76 um and every 68 um up to
1755.76 um, ``VDD`` at 89.76 um and every 68 um up to 1789.76 um. The chip
joins every strap at both its ends, at the west and east die edges, which
are the 52 feed points per net of the sign-off's IR analysis
(``signoff/ssw_engine.power.toml``).

The specification's limit for static IR drop is 3% per rail at the block,
with each SRAM taken at 5 mW. That share adds to the drop of the chip's grid
up to the strap ends, which the chip must hold within its own share.

=======================================  ====================================  ==========
Figure                                   Value                                 Run
=======================================  ====================================  ==========
Static IR drop, worst rail               0.34% (6.1 mV) on ``VSS``, 0.29% on   signoff-4
                                         ``VDD``, both at ``u_record_ampos1``
Power on the workload, tt, 1.80 V, 25 C  92.9 mW as signed off, with 5 mW      signoff-4
                                         added to each SRAM (35.0 mW)
Power on the workload, Liberty views     57.9 mW, of which SRAMs 14.0 mW       signoff-4
=======================================  ====================================  ==========

The power comes from the activity of a zero-delay simulation of the workload,
so it leaves out glitches. The SRAMs' Liberty view gives a 512x32 macro
2.09 mW and the 256x32 1.45 mW, almost all of it clock-pin energy on every
``core_clk`` edge. The sign-off adds the limits' 5 mW to each SRAM, and its
IR analysis takes every instance at that figure, so each SRAM draws about
7 mW there, above the specification's 5 mW, and the drop above is on the
safe side. Both figures are estimates. The specification gives the power
by group and by unit.

Clocks and modes
----------------

Both clocks enter at their pins and drive a ``sky130_fd_sc_hd__clkbuf_16``
beside the pin, which feeds the block's own tree. The timing models give the
insertion as clock-tree-path arcs.

=============  =====  ==========  =======  ========================  ========================
Clock          Pin    Functional  Shift    Insertion at ss, min /    Insertion at ff, min /
                                           mean / max (ns)           mean / max (ns)
=============  =====  ==========  =======  ========================  ========================
``core_clk``   west   13.333 ns   50 ns    3.45 / 3.67 / 3.94        1.27 / 1.37 / 1.48
``apb_pclk``   north  25 ns       50 ns    0.91 / 0.93 / 0.94        0.35 / 0.36 / 0.37
=============  =====  ==========  =======  ========================  ========================

The insertion figures come from the functional-mode measurement of
``check-layout-final`` on route-4, with the SPEF of each corner. The skew
over the registers was 0.49 ns at ss and 0.21 ns at ff on ``core_clk`` (3887
registers), and 0.03 ns and 0.01 ns on ``apb_pclk`` (91 registers).

In functional operation ``apb_pclk`` is asynchronous to ``core_clk``. In
shift the tester drives both clocks from one source, in phase, at 50 ns, and
the constraints time the two clocks as synchronous. They define both clocks
at the pins with no source latency, so the chip must bring them to the two
pins in phase. Any skew between the pins comes off the margins where chain 5
passes from one clock to the other and at ``scan_in[5]``.

=========  ===============  =================  ====================================================
Mode       ``test_mode``    ``scan_enable``    Clocks
=========  ===============  =================  ====================================================
``func``   0                0                  asynchronous, the APB bridge bounded to 13.333 ns
                                               without clock latency and without hold check
``shift``  1                1                  synchronous, setup and hold checked between them,
                                               except hold from ``apb_pclk`` into the D pins of
                                               ``core_clk`` registers
=========  ===============  =================  ====================================================

``test_mode`` bypasses the reset synchronizers. ``scan_enable`` also
deselects every SRAM and is the test enable of the clock gates.

The one exception in shift covers the bridge's paths from ``apb_pclk`` to
the functional D pins of ``core_clk`` registers. While ``scan_enable`` is
asserted every scan flop takes its scan input and these D pins capture
nothing. They therefore have no hold check against the later ``core_clk``
arrival, but their setup is still timed at the shift period. Functional
mode keeps the crossing bound given in the table.

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The stitcher fixes
the clocks at both ends of every chain, whatever the placement, and the
placement decides the order inside each chain and its last flop.

==================  ===========================================================
Chains              Clocks from ``scan_in`` to ``scan_out``
==================  ===========================================================
0 to 4, 6 and 7     ``core_clk``
5                   the APB flops on ``apb_pclk``, then the lockup latch
                    ``scan_lockup_5``, then ``core_clk`` flops
==================  ===========================================================

Every chain therefore ends on a ``core_clk`` flop, and ``scan_in[5]`` is the
only scan pin on ``apb_pclk``. The chain lengths differ by one flop at
most.

Route-4, the layout of release 1.0, was stitched before the chain ends were
fixed, and its chain 5 runs the other way: 407 flops on ``core_clk``, then
``scan_lockup_5`` on ``core_clk``, then the 91 APB flops, ending at
``u_apb_slave/request_data[5]``. In that layout ``scan_in[5]`` is on
``core_clk`` and ``scan_out[5]`` on ``apb_pclk``, and its chains hold 497
flops each and chain 5 498.

The scan shift simulation (``check-scan``) shifted through all eight chains
of route-4 in 798 cycles.

Port budgets
------------

The block was closed to these budgets, counted from the mean clock arrival
at its registers. An input delay is the time that the chip takes from that
clock edge to a valid level at the pin, and an output delay is the time that
the chip allows from the pin to its capturing register, its setup and
uncertainty included. Every minimum is 0 ns, so the block meets hold with no
delay outside it. The ``shift`` mode keeps the functional budgets on every
port except the scan pins. There every ``scan_out`` is timed against
``core_clk``, because every chain ends on a ``core_clk`` flop, and so is
every ``scan_in`` except ``scan_in[5]``, which feeds the APB flops at the
head of chain 5 and is timed against ``apb_pclk``.

===============  ==========================================  ============  ==============================
Interface        Ports                                       Clock         Budget
===============  ==========================================  ============  ==============================
read channel     ``rc_sample``                               ``core_clk``  input 8.7 ns
read channel     ``rc_window_gate``                          ``core_clk``  output 8.7 ns
servo link       ``sv_ready``                                ``core_clk``  input 5.3 ns
servo link       ``sv_data``, ``sv_valid``                   ``core_clk``  output 6.0 ns
APB              ``apb_psel``, ``apb_penable``,              ``apb_pclk``  input 12.0 ns
                 ``apb_pwrite``, ``apb_paddr``,
                 ``apb_pwdata``
APB              ``apb_prdata``, ``apb_pready``,             ``apb_pclk``  output 12.0 ns
                 ``apb_pslverr``
resets           ``core_rst_n``, ``apb_presetn``             none          at most 13.333 ns to every
                                                                           register, no hold check
scan, ``shift``  ``scan_in`` except ``scan_in[5]``,          ``core_clk``  input and output 10.0 ns
                 ``scan_out``
scan, ``shift``  ``scan_in[5]``                              ``apb_pclk``  input 10.0 ns
scan, ``func``   ``scan_in``, ``scan_out``                   none          at most 13.333 ns, no hold
                                                                           check
test             ``test_mode``, ``scan_enable``              none          held by case analysis
===============  ==========================================  ============  ==============================

The constraints drive every input with a ``sky130_fd_sc_hd__buf_2``, load
every output with 20 fF and limit transitions to 0.75 ns throughout. The
139 port registers on ``core_clk`` sit within 0.16 ns of its mean arrival
and the 84 on ``apb_pclk`` within 0.02 ns of its own at ss
(``check-layout-final`` on route-4), so the mean stands for each of them
closely. The read channel's FIR output is not registered, so its budget is
8.7 ns, 65% of the core period, which leaves the block about 4.2 ns from
the pins to its input registers.

Resets
------

The resets are given in full in the interface description. In short:

=================  =======================================  ==========================================
Reset              Minimum length, both clocks running      Asserted alone
=================  =======================================  ==========================================
``core_rst_n``     4 ``core_clk`` and 4 ``apb_pclk``        The engine goes to ``IDLE`` and its
                   periods                                  registers to their reset values, the link
                                                            drops ``sv_valid`` within two
                                                            ``core_clk`` edges, samples are ignored and
                                                            the SRAMs keep their contents. An APB
                                                            access in progress ends with
                                                            ``apb_pslverr`` (a write in it may or may
                                                            not be done), and so does every access
                                                            until the bridge is idle after the reset.
``apb_presetn``    4 ``apb_pclk`` and 4 ``core_clk``        The APB side goes idle and the bridge's
                   periods                                  core side drops any request. The engine,
                                                            its registers and the link run on.
=================  =======================================  ==========================================

From the sixth ``apb_pclk`` cycle after both resets have ended, every
access completes normally.

What the chip must do
---------------------

The block leaves these to the chip:

* Metal fill and density. The GDS has no fill, and the density rules have
  not been checked on the block. The chip's fill step covers the block, and
  the chip's DRC then checks density over the whole die.
* SRAM timing. The kit has only a typical Liberty view of the SRAMs
  (1.8 V, 25 C). The block's timing at ss and ff uses it with a 10% derate on
  the macros' own delays, so every path through an SRAM is an estimate. The
  view's tables stop at 0.04 ns of input transition, while in route-4 the
  SRAM input pins reached 0.64 ns at ss (``addr0``), within the design-wide
  0.75 ns, so the macros' setup and hold there are extrapolated. No path
  from or to a pin passes through an SRAM, so the timing models do not
  depend on it, but the block's own timing must be checked again when corner
  views of the SRAMs exist.
* SRAM layout checks. DRC and LVS of the block (signoff-4) took the SRAMs
  as the kit's black boxes.
* Antennas beyond the pins. The abstract gives each pin the gate and
  diffusion areas of its net inside the block (see Outline and pins), but
  no metal areas, so the chip's antenna check counts only the chip's own
  wires to the pins.

Timing model
------------

Each Liberty model is written by ``write_timing_model`` in its own OpenROAD
session (``flow/sky130/views_timing.tcl``), which loads only its corner's
libraries, because with both loaded the fast model takes the slow
clock-to-output delays. The session extracts the routed database with that
corner's rules and reads the functional constraints with the trees built,
but without the driving cells, which the model would otherwise add to every
arc from an input while the chip times its own drivers.

The model has setup and hold arcs from each input to its clock, a
clock-to-output arc for each output, and the insertion of both trees. It
leaves out:

* the register-to-register paths inside the block, and every path through
  the SRAMs;
* the APB crossing, which never reaches a pin;
* hold on the resets and on ``scan_in``, which have no hold check in the
  functional mode, and every arc of ``test_mode``, ``scan_enable`` and
  ``apb_paddr[1:0]``;
* the shift mode.

The models stand in for the block in the chip's functional timing at ss and
ff. The shift mode and any analysis inside the block take the netlist, the
SPEF of the corner and the SDC of the mode.

Record comparison
-----------------

The IHP reference netlist and the sky130 layout must give the same spiral
records bit for bit. ``make check-records
RECORDS_DATABASE=build/ssw_engine/final.odb`` repeats the comparison. It
writes a netlist from the database without the cells that have only supply
pins, builds the IHP netlist if needed (``make synth-ihp``), and simulates
both with Verilator on the workload case (``tests/cases/workload``). The
cells take their logic from each kit's typical Liberty, without delays, and
the SRAMs are the IHP models and the project's sky130 cycle models
(``tb/models/``, written from the macros' Liberty timing), under the bench
in ``tb/records/``. Each run dumps every
record bank after each revolution and at the end, the learned RRO table and
every correction on the link. The two dumps must be identical line by line,
and both must equal the lines expected from the model's case files.

The script also takes two netlists directly, for example those of the
hand-off::

    python3 tb/records/check_records.py --reference views/ssw_engine_ihp.v \
        --layout views/ssw_engine.v --work build/records

In route-4 the dumps held 92 identical lines, with 14 records and 14
corrections. ``make check-records-negative`` changes one cell of the fit
in a copy of the layout netlist and expects the comparison to fail.
``make check-ihp`` checks that every instance of the IHP netlist is an
``sg13g2`` cell or an IHP SRAM (71,338 instances, 7 SRAMs, commit cf1488c).
