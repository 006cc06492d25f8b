Spiral timing engine: integration notes
=======================================

``ssw_engine`` is delivered as one hard block for sky130hd, 2941.95 by
1838.72 um in route-15, with seven SRAM macros inside and its own power
grid, together with the IHP SG13G2 synthesized netlist as the functional
reference. These notes describe release 1.2, which is the layout of run
route-15 (commit 9be6fe0, RTL 5ea8f44), with its sign-off run signoff-15 at
the same commit. The ports and their behaviour are in the interface
description, and the operation in the specification. The sign-off verdict
and the table of targets are in the project README.

Release 1.2 is signed off. Its sign-off passed (``SIGNOFF PASS``, 29
checks, signoff-15), and ``check-ihp``, ``check-reset-x``,
``check-layout-final`` in both modes, ``check-scan`` and ``check-records``
passed in the same run, so route-15 meets every target of the release.
After the pending list was emptied (commit 683e2f4), ``signoff run
--release`` on the same layout gave ``SIGNOFF PASS ssw_engine: 30
passed``. The earlier release runs of 1.2 (route-10, route-11, route-13
and route-14) missed targets of the clock tree. Release 1.1 (route-8, signoff-8) was the
previous signed-off release.

=================================================  =============  ==================  ======
Target                                             Limit          route-15            State
=================================================  =============  ==================  ======
``core_clk`` skew at ss, designed-late registers   0.40 ns        0.354 ns            met
apart
Fit's designed-late registers after the mean, ss   0.3 to 0.5 ns  0.301 to 0.339 ns   met
Hold slack at ff                                   +0.05 ns       +0.078 ns           met
Clock network Liberty power                        8.5 mW         7.66 mW             met
                                                                  (signoff-15)
=================================================  =============  ==================  ======

The first three are targets of ``check-layout-final``. The clock power is
summed by cell name from the sign-off's power run (see Power).

Every figure below names the run that made it, route-15 for the layout and
its views and signoff-15 for the sign-off. A figure of release 1.1 given for
comparison names route-8 or signoff-8. A later release replaces those
figures and keeps the rest.

Release 1.3
-----------

Release 1.3 adds three RTL fixes to route-15's final database by
functional ECO (specification, Functional ECO). Its release run route-21
(commit 29098dc) passed every project check of the ECO, and its sign-off,
run again at 72f322b once the pending list was emptied, gave
``SIGNOFF PASS ssw_engine_eco1: 30 passed`` (signoff-21f). ``make eco1-views`` builds release 1.3's views
in ``build/eco1/views/``, as the views below are built for release 1.2, and
they are the ones to take. The tables below are release 1.2's; release 1.3
keeps its ports and clock tree, and its mean clock insertion at ss lies
3 ps later (3.440 ns).

Nothing changes at the ports: the ECO keeps the ports, pins, pin order,
outline, clock tree and placement of release 1.2. What software and the
servo processor see changes in three cases (interface, Where requests
meet):

* A burst whose first window closes in its ``burst_start`` cycle, which
  happens with ``H = 1`` and ``E(j, 0) = 1 mod 4``, starts from ``Sia`` of
  zero, so its position, ampos record, correction and learned RRO entry are
  those of the model.
* Clearing ``enable`` keeps the active record bank. A run after a re-enable
  goes on filling that bank, and the completed bank stays as the swap left
  it until the next swap. A swap that meets a disable is no longer dropped.
* A burst whose fit result comes while the core still sees ``enable`` at 1
  is finished whole, its correction included; every later one is dropped
  whole.

The workload of ``check-records`` has none of these cases. The IHP
reference of the patched RTL is ``build/eco1/ihp/ssw_engine_ihp.v`` (``make
eco1-synth-ihp``); ``check-eco1-ihp`` found every one of its 71,856
instances in the IHP libraries, 7 of them SRAMs.

Changes from release 1.1
------------------------

The ports, pin regions, modes and port budgets are those of release 1.1.
The ``core_clk`` tree was rebuilt, and the chip sees these changes:

* The ``core_clk`` insertion at ss fell from 4.84 / 5.19 / 6.03 ns (min /
  mean / max, route-8) to 3.26 / 3.44 / 3.77 ns (route-15). The arcs of the
  Liberty views that count from the clock pin move with it, for example the
  setup and hold of ``rc_sample`` and the clock-to-output delay of
  ``sv_data`` (see Port timing at the pins). The port budgets still count
  from the mean clock arrival and have not changed.
* The seven clock gates ahead of the SRAMs are now
  ``sky130_fd_sc_hd__sdlclkp_4``, and the other nine stay ``sdlclkp_2``.
* The shift-mode margins between the two clocks change, and ``apb_pclk``
  may now reach its pin at most 1.4 ns after ``core_clk`` instead of 2.0 ns
  (see Modes and scan).
* The pins moved inside their regions, and the scan chains begin and end on
  other flops, so the chip takes both from the release 1.2 views.

Views
-----

``make`` (target ``views``) writes the views into
``build/ssw_engine/views/`` from the final database (``VIEWS_DATABASE``,
``build/ssw_engine/final.odb`` by default) and the GDS of ``make gds``. The
scripts are in ``flow/sky130/``, and each runs in its own OpenROAD session.
The release views of route-15 were written this way, by ``make`` after
its ``make signoff``.

=========================  ==========================  ======  ======  ==========================================
File                       Made by                     Corner  Supply  Contents
=========================  ==========================  ======  ======  ==========================================
``ssw_engine.gds``         ``make gds``, KLayout       none    yes     final DEF merged with the kit's cell and
                                                                       SRAM GDS, without metal fill or seal ring
``ssw_engine.lef``         ``views_abstract.tcl``      none    yes     outline, pins and obstructions
                           (``write_abstract_lef``)
                           and ``views_antenna.py``                    antenna areas of the pins
``ssw_engine.v``           ``views_abstract.tcl``      none    no      every cell with a signal pin and the
                           (``write_verilog``)                         SRAMs (56,895 instances), for simulation
                                                                       and STA
``ssw_engine_power.v``     ``views_abstract.tcl``      none    yes     every cell, taps and fill included
                           (``write_verilog``)                         (467,385 instances), for LVS and power
``ssw_engine_slow.lib``    ``views_timing.tcl``        ss      pins    timing model, functional mode
                           (``write_timing_model``)
``ssw_engine_fast.lib``    ``views_timing.tcl``        ff      pins    timing model, functional mode
                           (``write_timing_model``)
``ssw_engine_slow.spef``   ``views_timing.tcl``        ss      no      every signal net (54,341), kit's maximum
                           (OpenRCX)                                   RC rules
``ssw_engine_fast.spef``   ``views_timing.tcl``        ff      no      every signal net, kit's minimum RC rules
                           (OpenRCX)
``ssw_engine_func.sdc``    ``views_sdc.tcl``           none    no      functional constraints, trees built
                           (``write_sdc``)
``ssw_engine_shift.sdc``   ``views_sdc.tcl``           none    no      shift constraints, trees built
                           (``write_sdc``)
``ssw_engine_ihp.v``       ``make synth-ihp``, Yosys   typ.    no      IHP reference, synthesized at 13.333 ns
                                                                       (``core_clk``) and 25 ns (``apb_pclk``)
=========================  ==========================  ======  ======  ==========================================

The instance and net counts are those of route-15. The corners are ss at
1.60 V and 100 C and ff at 1.95 V and -40 C. The IHP netlist is mapped to
the typical library at 1.20 V and 25 C, and ``check-ihp`` found 71,812
instances in it, all ``sg13g2`` cells or IHP SRAMs (route-15).

Before extraction the SPEF script sets the via and contact resistances to
the kit's values, because the platform's technology LEF gives via3 and via4
9 and 65 times less. The timing models list ``VDD`` and ``VSS`` as plain
input pins, without arcs or capacitance.

The SDC views are self-contained and are read on the built trees. Each
port delay names as its reference pin the register whose clock arrival is
nearest the mean at both corners. In route-15 that is
``u_coefficients/booth_digit[117]`` for ``core_clk`` (at the mean within
1 ps at ss, 0.003 ns after it at ff) and ``u_apb_slave/prdata[14]`` for
``apb_pclk`` (at the mean within 1 ps). The shift view also lists by name
the D pins whose hold it cuts. Both views therefore fit only the netlist
they were written from. The source constraints in ``constraints/`` need the
sign-off command's ``sdc.tcl`` to find the reference register and are not
meant for the chip.

A database without routing gives estimated views, and only with
``PARASITICS=placement``.

Outline and pins
----------------

The origin is the lower-left corner of the die. The core runs from
(10.12, 21.76) to (2931.58, 1816.96) um, so it is inset by 10.12 um on the
west edge, 10.37 um on the east edge and 21.76 um on the north and south
edges. The south edge has no pins. The 182 signal pins are placed in three
groups.

=====  =====  =================================================  =====================  ====
Edge   Layer  Ports                                              Span of the pins (um)  Pins
=====  =====  =================================================  =====================  ====
west   met3   ``core_clk``, ``rc_sample``, ``rc_window_gate``    y 752.95 to 1338.73    26
east   met3   ``sv_data``, ``sv_valid``, ``sv_ready``            y 620.35 to 736.93     50
north  met2   ``apb_*``, ``core_rst_n``, ``test_mode``,          x 1557.26 to 2127.80   106
              ``scan_enable``, ``scan_in``, ``scan_out``
=====  =====  =================================================  =====================  ====

The spans and sizes are read from route-15's abstract. A met2 pin is 0.14
by 0.485 um and a met3 pin 0.8 by 0.3 um, each at the die edge. The pins lie
on the routing tracks, 2.30 um apart on met2 and 2.04 um on met3 at the
closest. The pin placer keeps each group inside a fixed region (specification, Pins
and port budgets), so a later layout moves pins within those regions. The
chip therefore takes the positions from the LEF.

Routing layers and obstructions
-------------------------------

The block routes its signals on met1 to met4 and its clock trees on met3
and met4. In route-15 the routed wire was 1,085,911 um on met1, 871,593 um
on met2, 664,164 um on met3 and 174,856 um on met4, and none on li1 or met5
(signoff-15). The grid has met1 rails 0.48 um wide under every row, vertical
met4 straps 1.6 um wide every 46 um, and horizontal met5 straps 3.2 um wide,
68 um apart for each net. met5 carries the straps and nothing else. The
SRAMs use met1 to met3 inside and have their supply rings on met4. The grid
is derived in the power grid description.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``.
It obstructs nwell, pwell, li1 and met1 to met5 over the whole width from
y = 19.195 um to the north edge, and leaves free only the strip along the
south edge, in which the block has no shapes. The chip therefore routes
around the block on every layer. The gaps of about 31 um between the met5
straps are free in the layout, but the abstract does not open them, and
routing over the block on met5 needs an abstract that does.

Supply pins and IR drop
-----------------------

``VDD`` and ``VSS`` are pins on met5, each made of its 26 straps, which run
across the whole die. ``VSS`` is centred at y = 55.76 um and every 68 um up
to 1755.76 um, and ``VDD`` at 89.76 um and every 68 um up to 1789.76 um
(route-15). The chip joins every strap at both its ends, at the west and
east die edges. These are the 52 feed points per net that the sign-off's IR
analysis takes (``signoff/ssw_engine.power.toml``).

The specification's limit for static IR drop is 3% per rail at the block,
with each SRAM taken at 5 mW. That share adds to the drop of the chip's grid
up to the strap ends, which the chip must hold within its own share. The
sign-off adds the 5 mW to each SRAM's own Liberty power, so it takes each
macro at about 5.0 mW.

==========  ===================  =========================================  =========
Rail        Static IR drop       Worst instance                             Run
==========  ===================  =========================================  =========
``VSS``     0.24% (4.38 mV)      ``u_record_ampos1/u_macro``                signoff-15
``VDD``     0.21% (3.72 mV)      ``u_record_ampos1/u_macro``                signoff-15
==========  ===================  =========================================  =========

Power
-----

The sign-off's power run takes the final netlist and extracted parasitics at
tt, 1.80 V and 25 C, with the activity of the bench's workload test
simulated on that netlist without delays. It therefore leaves out glitches.
Every instance takes its power from its Liberty view, and the sign-off's
``power_mw`` then adds the 5 mW per SRAM that the limits allow for static
IR drop (35.0 mW for the seven). ``power_mw`` is therefore the
conservative figure, and the Liberty total is the estimate of what the block
draws on the workload.

==========================================  ============  =========
Figure                                      Value (mW)    Run
==========================================  ============  =========
Sign-off ``power_mw`` (limit 75 mW)         65.86         signoff-15
Liberty power, clock network                7.66          signoff-15
Liberty power, sequential                   9.54          signoff-15
Liberty power, combinational                13.49         signoff-15
Liberty power, SRAMs                        0.17          signoff-15
Liberty power, total                        30.86         signoff-15
==========================================  ============  =========

The groups are summed from the sign-off's ``power/instances.tsv`` by cell
name. Every ``clkbuf``, ``clkdlybuf`` and clock gate (``sdlclkp``) cell
counts as clock network. Flops, the lockup latch and the 50 hold cells
(``dlygate4sd3_1``, 0.03 mW) count as sequential, and every other standard
cell as combinational. The sign-off's own groups differ slightly (clock
network 7.63, sequential 9.52, combinational 13.54 and SRAMs 0.17 mW in
signoff-15), because it counts as clock network only the cells on clock
nets and the hold cells as combinational.

The SRAMs draw little because each macro's clock passes its gate only for an
access and the edge after it. Their figure comes from the kit's only,
typical Liberty view, so it is an estimate like all SRAM figures here. In
release 1.1 the sign-off's ``power_mw`` was 67.57 mW and the clock network
9.40 mW (signoff-8). The specification (Power) explains the groups and the
activity.

Clocks
------

Both clocks enter at their pins and drive a ``sky130_fd_sc_hd__clkbuf_16``
beside the pin, which feeds the block's own tree. Each register's arrival
below is measured midway between early and late, from the clock pin, with
the constraints' ``sky130_fd_sc_hd__buf_2`` driving the pin.

=============  =========  ==========================  ==========================
Clock          Registers  Insertion at ss, min /      Insertion at ff, min /
                          mean / max (ns)             mean / max (ns)
=============  =========  ==========================  ==========================
``core_clk``   3,900      3.26 / 3.44 / 3.77          1.19 / 1.27 / 1.39
``apb_pclk``   92         0.91 / 0.94 / 0.96          0.35 / 0.37 / 0.38
=============  =========  ==========================  ==========================

The figures come from ``check-layout-final`` on route-15 with the view
SPEFs. The skew over the registers is 0.51 ns at ss and 0.20 ns at ff on
``core_clk``, and 0.045 ns and 0.021 ns on ``apb_pclk``. The ``core_clk``
figures include the 114 fit registers that the tree delays on purpose, 0.30
to 0.34 ns after the mean at ss, where 0.3 to 0.5 ns is the target. Without
them the ``core_clk`` skew is 0.35 ns at ss, against a target of 0.40 ns,
and 0.14 ns at ff. At tt the mean arrival is 1.92 ns on ``core_clk`` and
0.53 ns on ``apb_pclk`` (signoff-15). The ``apb_pclk`` registers are the 91
APB flops and the lockup latch ``scan_lockup_5``. Of the 16 clock gates,
the seven ahead of the SRAMs are ``sky130_fd_sc_hd__sdlclkp_4`` and the
others ``sdlclkp_2`` (route-15).

The timing models give the insertion as clock-tree-path arcs. In route-15's
models the rising edge reaches the ``core_clk`` registers 3.15 to 3.66 ns
after the pin at ss and 1.16 to 1.35 ns at ff, and the ``apb_pclk``
registers 0.80 to 0.84 ns and 0.31 to 0.33 ns. These are about 0.1 ns at ss
and 0.04 ns at ff below the table, because the models are written without
the driving cell.

Port budgets
------------

The constraints give each port the delay that the chip takes outside the
block, counted from the mean clock arrival at the block's registers. An
input delay is the time that the chip takes from that clock edge to a valid
level at the pin, and an output delay is the time that the chip allows from
the pin to its capturing register, its setup and uncertainty included.
Every minimum is 0 ns, so the block meets hold when the chip's data
changes no earlier than the mean clock arrival. The constraints drive every input with a ``sky130_fd_sc_hd__buf_2``, load
every output with 20 fF and limit transitions to 0.75 ns throughout. The
budgets themselves are derived in the specification (Pins and port
budgets).

A port register clocked earlier than the mean loses the difference inside
the block, and one clocked later gains it. The table gives, for each group,
how far its port registers sit from the mean arrival of their clock. The
chip sees the budgets unchanged, because they count from the mean.

===================  ====  ============  ======  =========  ================  ================
Ports                Dir   Clock         Budget  Port       Offset at ss      Offset at ff
                                         (ns)    registers  (ns)              (ns)
===================  ====  ============  ======  =========  ================  ================
``rc_sample``        in    ``core_clk``  8.7     24         -0.06 to -0.02    -0.02 to 0.00
``rc_window_gate``   out   ``core_clk``  8.7     1          -0.06             -0.02
``sv_ready``         in    ``core_clk``  5.3     114        -0.10 to +0.04    -0.03 to +0.02
``sv_data``,         out   ``core_clk``  6.0     49         -0.03 to +0.03    0.00 to +0.02
``sv_valid``
APB inputs           in    ``apb_pclk``  12.0    84         -0.02 to +0.02    -0.01 to +0.01
APB outputs          out   ``apb_pclk``  12.0    34         -0.01 to +0.02    -0.01 to +0.01
``scan_in`` but      in    ``core_clk``  10.0    7          -0.04 to +0.31    -0.05 to +0.12
``scan_in[5]``,
shift
``scan_in[5]``,      in    ``apb_pclk``  10.0    1          -0.01             0.00
shift
``scan_out``,        out   ``core_clk``  10.0    8          -0.05 to +0.32    -0.05 to +0.12
shift
===================  ====  ============  ======  =========  ================  ================

The offsets were measured on route-15's final database with the view SPEFs
and the constraints of each mode. The APB inputs are ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata``, and the
APB outputs ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``. A register
fed by several groups counts in each, so the functional groups hold 139
registers on ``core_clk`` and 84 on ``apb_pclk``. The sign-off bounds the
offset at 0.5 ns on ``core_clk`` and 0.75 ns on ``apb_pclk`` in ``func``
and at 1.5 ns in ``shift``. Its worst cases in signoff-15 were 0.10 ns at
ss (``u_link/drop_count[15]``, an ``sv_ready`` register) and, in ``shift``,
0.32 ns at ``u_fit/product[98]``, a fit register that the tree delays on
purpose and that stands at the end of chain 4.

The ``shift`` mode keeps the functional budgets on every port except the
scan pins. Every ``scan_out`` is timed against ``core_clk``, because every
chain ends on a ``core_clk`` flop, and so is every ``scan_in`` but
``scan_in[5]``, which feeds the APB flops at the head of chain 5. The
resets assert asynchronously and are released through synchronizers, so
``core_rst_n`` and ``apb_presetn`` are bounded to 13.333 ns from the pin to
every register, without a hold check. In ``func`` the scan pins have the
same bound. ``test_mode`` and ``scan_enable`` are held by case analysis.
The reset lengths and their effects are given in the interface description
(Resets).

Port timing at the pins
~~~~~~~~~~~~~~~~~~~~~~~

The timing models give the same paths from the clock pin, so their arcs
include the insertion. The table gives the worst arc of each group over its
bits and both edges, and the clock-to-output delay at the constraints' load
of 20 fF.

=====================  ================  ====================  ====================
Ports                  Arc               ss (ns)               ff (ns)
=====================  ================  ====================  ====================
``rc_sample``          setup / hold      -1.38 / 2.10          -0.65 / 0.81
``sv_ready``           setup / hold      0.28 / 2.00           -0.09 / 0.82
APB inputs             setup / hold      2.58 / 0.26           0.81 / 0.15
``rc_window_gate``     clock to output   5.61 to 5.62          2.01 to 2.03
``sv_data``,           clock to output   4.94 to 5.40          1.77 to 1.91
``sv_valid``
APB outputs            clock to output   1.90 to 2.44          0.68 to 0.85
=====================  ================  ====================  ====================

The arcs are read from route-15's ``ssw_engine_slow.lib`` and
``ssw_engine_fast.lib``. Note the negative setup of ``rc_sample`` and the
long hold on the ``core_clk`` inputs. At ss a sample may reach the pins up
to 1.38 ns after the ``core_clk`` edge at the clock pin and must stay until
2.10 ns after it, because the sample registers are clocked about 3.4 ns
after the pin. In route-8 these were 3.07 and 3.76 ns, and the ``core_clk``
arcs have moved by about the fall in insertion. A chip
that brings its own ``core_clk`` registers to the block's mean insertion
sees the budgets of the previous table. A chip that launches the samples
from registers clocked close to the block's clock pin must add hold delay
outside the block.

Modes and scan
--------------

=========  =============  ===============  ===============================================
Mode       ``test_mode``  ``scan_enable``  Clocks
=========  =============  ===============  ===============================================
``func``   0              0                ``core_clk`` at 13.333 ns and ``apb_pclk`` at
                                           25 ns, asynchronous, the APB bridge bounded to
                                           13.333 ns without clock latency and without
                                           hold check
``shift``  1              1                both at 50 ns from one source, in phase, timed
                                           as synchronous with setup and hold between them
=========  =============  ===============  ===============================================

``test_mode`` bypasses the reset synchronizers. ``scan_enable`` is the
test enable of all 16 clock gates, so every gated branch of the tree is
clocked while the chains shift. It also deselects every SRAM, so shifting
neither writes the memories nor draws their read current. In ``shift`` the
constraints cut hold from ``apb_pclk`` to the functional D pins of the
``core_clk`` registers and to the clock gates' enable pins, because while
``scan_enable`` is high the flops take their scan inputs and the gates are
open. The setup of those paths is still timed at 50 ns.

The constraints define both clocks at the pins with no source latency, so
the chip must bring them to the two pins in phase in shift. Skew between the
pins comes off the margins of the paths between the two clocks. In route-15
the tightest of them is the hold from ``u_apb_bridge/response_data[19]``
(``core_clk``) to ``u_apb_slave/prdata[19]`` (``apb_pclk``),
1.42 ns at ff and 4.36 ns at ss, so ``apb_pclk`` may reach its pin at most
1.4 ns after ``core_clk`` (2.0 ns in route-8). That path ends on a
functional D pin, which captures nothing while ``scan_enable`` is high, but
the constraints time it. The chains themselves cross only from ``apb_pclk``
to ``core_clk``, through ``scan_lockup_5``, with at least 24.9 ns of setup
and 23.4 ns of hold at ss and ff.

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The stitcher fixes
which clock each chain starts and ends on, and the placement chooses the
flops and their order inside each chain. In route-15 the chains hold 3,991
flops and one lockup latch.

=====  ============================================  ============================================  ============================
Chain  First cell (``scan_in``)                      Last cell (``scan_out``)                      Cells
=====  ============================================  ============================================  ============================
0      ``g_port[1].u_arbiter/mem_address[2]``        ``u_record_time0/read_data[13]``              499 flops
1      ``u_record_time0/read_data[14]``              ``g_port[3].u_arbiter/mem_address[6]``        499 flops
2      ``g_port[3].u_arbiter/mem_address[0]``        ``g_port[3].u_arbiter/mem_write_data[13]``    499 flops
3      ``u_record_ampos0/read_data[15]``             ``u_record_ampos0/read_data[22]``             499 flops
4      ``u_fit/product[15]``                         ``u_fit/product[98]``                         499 flops
5      ``u_apb_slave/request_address[12]``           ``u_access_reset/g_sync_assert.u_sync/q``     91 ``apb_pclk`` flops,
                                                                                                   ``scan_lockup_5``, 408
                                                                                                   ``core_clk`` flops
6      ``u_fit/position_raw[30]``                    ``g_port[5].u_arbiter/mem_address[2]``        499 flops
7      ``g_port[5].u_arbiter/mem_address[3]``        ``g_port[5].u_arbiter/mem_write_data[14]``    498 flops
=====  ============================================  ============================================  ============================

The names are those of route-15's netlist without the suffix that synthesis
appends to a register (for example ``$_DFFE_PN0P_``). Every first and last
cell is on ``core_clk`` except the first cell of chain 5, which is on
``apb_pclk``. So ``scan_in[5]`` is the only scan pin on ``apb_pclk``, and
every ``scan_out`` comes from a ``core_clk`` flop.

Chain 5 changes domain once. Its APB flops are followed by the lockup latch
``scan_lockup_5``, a ``sky130_fd_sc_hd__dlxtn`` clocked by ``apb_pclk`` and
open while that clock is low. It passes the last APB flop's bit in the
second half of the cycle and holds it after the next rising edge. The
``core_clk`` flop after it, whose clock arrives about 2.2 ns after that of
the last APB flop at ss (route-15), therefore takes the bit one cycle after
the APB flop launched it. In route-15 the latch's tightest margin is the
hold into it, 0.26 ns at ff
(``check-layout-final``, shift mode).

The scan shift simulation (``check-scan``) shifted through all eight chains
of route-15 in 799 cycles.

Capture is not a sign-off mode. A capture cycle with ``test_mode`` 1,
``scan_enable`` 0 and both clocks pulsed in phase at 50 ns breaks hold on
the paths from ``apb_pclk`` to ``core_clk``: measured on a copy of route-15
with OpenSTA, 215 paths at ff and 109 at ss fail, the worst from
``u_apb_slave/request`` to ``u_apb_bridge/u_request_sync/meta`` at -0.630 ns
at ff and -1.428 ns at ss (design review, TR1). The tester must therefore
pulse one clock per capture cycle, or mask the ``core_clk`` flops that the
bridge feeds. A capture that pulses only ``core_clk`` or only ``apb_pclk``
uses paths inside one domain, whose hold is that of the ``func`` mode and
whose setup has 50 ns in place of 13.333 or 25 ns. No capture constraint set
was written, so the sign-off does not time capture.

Antenna areas in the abstract
-----------------------------

Each signal pin of the abstract carries the antenna areas of its net inside
the block, so that the chip's router can check its own wires to the pin. An
input pin has ``ANTENNAGATEAREA``, the sum of the gate areas of the cell
inputs on its net, and an output pin has ``ANTENNADIFFAREA``, the diffusion
area of its driver's output. A ``sky130_fd_sc_hd__diode_2`` on a pin's net
adds its 0.4347 um2 to the pin's diffusion area. The areas carry no layer
and hold on every layer, as in the kit's cell LEFs.

``flow/sky130/views_antenna.py`` runs right after ``write_abstract_lef``. It
reads the final database, sums for each pin the areas of the cells on the
pin's net from their masters (the kit's cell LEF values), and writes them
before the end of each pin statement in the abstract. An SRAM input would
count with the 0.06 um2 that the global-route stage gives it, but no pin's
net reaches an SRAM. The script stops on a cell pin without antenna data, on
an output without a driver's diffusion and on an area given per layer. It
then reads the abstract back into an empty database and checks that every
pin's areas equal the database's. ``make check-views-antenna`` repeats that
check, and ``make check-views-antenna-negative`` drops one pin's gate area
from a copy of the abstract and expects it to fail.

In route-15 the script reported ``Antenna areas: 90 input and 92 output pins
... agree with the database``. ``VDD`` and ``VSS`` have none, and neither
do ``apb_paddr[1:0]``, whose nets reach no cell.

================================  ==================================================  ==========  ==========
Cells on the net                  Pins                                                Gate (um2)  Diff (um2)
================================  ==================================================  ==========  ==========
``clkbuf_16``                     ``core_clk``, ``apb_pclk``                          0.852
``buf_6``                         ``scan_in`` bits 0 to 6, ``core_rst_n``,            0.495
                                  ``sv_ready``
``buf_4``                         the other 45 inputs                                 0.2475
``dlygate4sd3_1``                 ``rc_sample`` bits 1, 4 to 7, 9, 10, 12 to 14, 16,  0.126
                                  19 and 23, ``apb_paddr`` bits 6 to 11, 13 and 15
``dlygate4sd3_1``, ``diode_2``    ``rc_sample`` bits 0, 2, 3, 8, 11, 15, 17, 18 and   0.126       0.4347
                                  20 to 22
``buf_4`` driving                 all 92 outputs                                                  0.891
================================  ==================================================  ==========  ==========

The cell names drop the prefix ``sky130_fd_sc_hd__``. The hold cells and
diodes on the inputs come from the hold repair and the antenna repair, so
which pins carry them changes from layout to layout. The abstract has no
partial metal areas, so the chip's antenna check leaves out the block's own
wire from the pin to the first cell.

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
  the SRAMs
* the APB crossing, which never reaches a pin
* hold on the resets and on ``scan_in``, which have no hold check in the
  functional mode
* every arc of ``test_mode``, ``scan_enable`` and ``apb_paddr[1:0]``
* the shift mode

The models stand in for the block in the chip's functional timing at ss and
ff. The shift mode and any analysis inside the block take the netlist, the
SPEF of the corner and the SDC of the mode.

What the chip must do
---------------------

The block leaves these to the chip:

* Metal fill and density. The GDS has no fill, and signoff-15 did not check
  density on the block. The chip's fill step covers the block, and the
  chip's DRC then checks density over the whole die.
* Clocks in shift. ``core_clk`` and ``apb_pclk`` must reach their pins in
  phase from one source, with ``apb_pclk`` at most 1.4 ns late (route-15, see
  Modes and scan).
* Hold on the ``core_clk`` inputs. The models ask ``rc_sample`` and
  ``sv_ready`` to stay up to 2.10 ns after the clock edge at the pin at ss
  (route-15), unless the chip's own clock arrives as late as the block's.
* SRAM timing. The kit has only a typical Liberty view of the SRAMs
  (1.8 V, 25 C). The block's timing at ss and ff uses it with a 10% derate on
  the macros' own delays, so every path through an SRAM is an estimate. The
  view's tables stop at 0.04 ns of input transition, while in route-15 the
  SRAM input pins reached 0.56 ns at ss (``din0``), within the design-wide
  0.75 ns, so the macros' setup and hold there are extrapolated. No path
  from or to a pin passes through an SRAM, so the timing models do not
  depend on it, but the block's own timing must be checked again when corner
  views of the SRAMs exist.
* SRAM layout checks. DRC and LVS of the block (signoff-15) took the SRAMs
  as the kit's black boxes.
* Antennas beyond the pins. The abstract gives each pin the gate and
  diffusion areas of its net inside the block, but no metal areas, so the
  chip's antenna check counts only the chip's own wires to the pins.

The frozen RTL of release 1.2 has three known functional faults (project
README, Open items). Release 1.3 fixes all three.

1. With a half width ``H`` of 1, a burst whose first window and right guard
   fall in one core cycle gets the previous burst's ``Sia`` added to its
   own, so its position, its ampos record and its correction are wrong. Its
   time is right. ``make check-known-misses`` shows the miss on a case that
   holds that alignment.
2. After ``CONTROL.enable`` is cleared and set again, the engine starts
   writing records in bank 0 whatever ``STATUS.completed_bank`` is. When the
   completed bank is 0, the new run overwrites it while ``revolutions`` and
   ``completed_bank`` stay as they were, so a readout checked by
   ``revolutions`` before and after can mix records of two runs.
3. A ``CONTROL`` write that clears ``enable`` and reaches the core between
   edges 13 and 15 after the right guard sample of a burst's last window
   keeps that burst's record and learned RRO entry and drops its correction,
   so the servo processor never sees a correction for a burst whose record
   software reads. When that burst is the last spiral of a revolution, its
   record can be written without a bank swap.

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
in ``tb/records/``. Each run dumps every record bank after each revolution
and at the end, the learned RRO table and every correction on the link. The
two dumps must be identical line by line, and both must equal the lines
expected from the model's case files.

The script also takes two netlists directly, for example those of the
hand-off::

    python3 tb/records/check_records.py --reference views/ssw_engine_ihp.v \
        --layout views/ssw_engine.v --work build/records

In route-15 the dumps held 92 identical lines, with 14 records and 14
corrections. ``make check-records-negative`` changes one cell of the fit
in a copy of the layout netlist and expects the comparison to fail.
