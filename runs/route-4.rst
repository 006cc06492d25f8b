Route-4 and signoff-4: the closing run
======================================

Route-4 is the closing run. ``build/`` was linked to a new, empty folder
under /var/cache, main was cloned afresh, and ``make`` ran every stage from
committed files at 8 threads, with the RTL frozen at cf1488c. The run was
split: ``make route`` on commit 4c0db7c (synthesis through detailed
routing), then ``make signoff SIGNOFF_ARGS=--record`` after pulling main, on
commit d9e631b (extraction, both ECO rounds, the electrical check, the final
stage and the GDS). That sign-off failed on the shift constraints and a
pending row (below), so after the fixes ``make signoff
SIGNOFF_ARGS=--record`` ran again on commit 54143e3, where every layout
stage was current and only the project's checks and the sign-off ran. The
commits in between change the ECO stage before it ran, the Makefile's rules,
the shift constraints, the sign-off configuration and documents; no stage
that had run was run again, and every stage follows the checksums of its
inputs.

Stages
------

===================  ========  ===========================================================
Stage                Time      Result
===================  ========  ===========================================================
synthesis            2 min     45,724 instances (45,717 cells and seven SRAMs)
floorplan to scan    9 s       die 2941.95 x 1838.72 um, 3,977 scan flops
global placement     20 min    77 cells at each SRAM's pin edge (76 at the template)
scan stitching       3 s       eight chains of 497 flops, chain 5 with 498
fanout trees         28 s      ``scan_enable`` 163 / 64 / 16 / 4 / 1 buffers, ``rst_n``
                               128 / 32 / 8 / 2 / 1, ``access_rst_n`` 65 / 17 / 5 / 2 / 1
detailed placement   40 s      WNS +0.201 ns, TNS 0
clock tree           2 min     354 delay cells in the first pass, 9 more after; 45 hold
                               buffers; WNS +0.459 ns, hold +0.047 ns
global route         5.5 min   no overflow (20.2%); WNS -0.245 ns before the repair and
                               +0.033 ns after; 2,394 antenna diodes
detailed route       22 min    0 violations; 86 diodes in its antenna rounds
ECO, first round     4.5 min   extracted: WNS +0.214 ns, hold +0.074 ns, 15 pins over the
                               slew limit; 3 drivers mended, 7 nets routed again, no
                               DRT-1231
ECO, second round    4 min     its own extraction showed no driver over a limit; nothing
                               changed
electrical check     1.5 min   ``Electrical: 0 pins over slew, 0 over capacitance``;
                               WNS +0.211 ns, hold +0.074 ns
final and GDS        1 min     no metal fill
===================  ========  ===========================================================

Stage times are wall-clock at 8 threads while another run shared the
machine.

Clock tree
----------

The early core_clk leaves got clock delay cells until every leaf lay within
0.2 ns of the latest at the placement estimate. Routed and extracted, the
registers' spread halved. The figures are ``check-layout-final`` (route-1,
route-4) and the sign-off's power report (signoff-2, signoff-4)::

    Insertion delay min / mean / max, ns         core_clk  slow  none   -      3.447 / 3.667 / 3.941
    Skew over 3887 registers, ns                 core_clk  slow  none   -      0.494
    Skew with 7 SRAM clock pins, ns              core_clk  slow  0.400  over aim 0.494

=====================================  ==========================  ==========================
core_clk at ss                         route-1                     route-4
=====================================  ==========================  ==========================
Insertion min / mean / max (ns)        2.82 / 3.38 / 3.83          3.45 / 3.67 / 3.94
Skew over the registers (ns)           1.02                        0.49
Skew with the SRAM clock pins (ns)     1.02                        0.49
Skew at ff (ns)                        0.39                        0.21
Clock delay cells                      none                        363
Hold buffers, tree and global route    111 and 1                   45 and 6
Clock power on the workload (mW)       12.0 (signoff-2)            12.5 (signoff-4)
=====================================  ==========================  ==========================

The 0.4 ns aim is missed by 0.09 ns at ss. The balancing works on the
placement estimate and leaves each leaf up to 0.2 ns below the latest, and
the routed clock wires add their own spread on top. Two parts of the skew
are kept on purpose: ``apb_pclk`` has its own tree of 0.93 ns, since it is
asynchronous to core_clk in functional operation and the shift path between
them passes through the lockup latch; and the lockup latch opens on the
falling edge of its launching flop's leaf.

Shift timing through the lockup latch
-------------------------------------

In shift both clocks are timed as synchronous. ``check-layout-final`` in
shift shows every path into and out of ``scan_lockup_5`` at ss and ff; the
hold into the latch at ff, the tightest of them::

    Startpoint: u_access_reset/g_sync_assert.u_sync/q$_DFF_P_
    Endpoint: scan_lockup_5 (negative level-sensitive latch clocked by core_clk)
       0.264    1.556 v u_access_reset/g_sync_assert.u_sync/q$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
       0.017    1.573 v scan_lockup_5/D (sky130_fd_sc_hd__dlxtn_1)
       0.023    1.450 ^ scan_lockup_5/GATE_N (sky130_fd_sc_hd__dlxtn_1)
      -0.081    1.284   library hold time
                0.289   slack (MET)

and the hold out of it into the first APB flop::

    Startpoint: scan_lockup_5 (negative level-sensitive latch clocked by core_clk)
    Endpoint: u_apb_slave/request_address[0]$_DFFE_PP_
      25.000   25.000   clock core_clk (fall edge)
       0.162   26.431 v scan_lockup_5/Q (sky130_fd_sc_hd__dlxtn_1)
       0.000   26.431 v u_apb_slave/request_address[0]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_4)
      -0.109    0.326   library hold time
               26.105   slack (MET)

=========================  ===========  ===========
Lockup latch slack (ns)    ss           ff
=========================  ===========  ===========
setup into the latch       23.391       24.231
setup out of the latch     20.656       23.201
hold into the latch        0.983        0.289
hold out of the latch      28.024       26.105
=========================  ===========  ===========

The first whole sign-off of this layout found the chain that ends in the
APB domain missing output hold at ``scan_out[5]`` by 1.35 ns at ss, since
the shift constraints timed every ``scan_out`` against core_clk's later
arrival, and its crossing entry named the read-data flop that ended the
chain in route-1. Each ``scan_out`` is now timed against the clock of its
chain's last flop, and the crossing entry names route-4's last APB flop
(commit 54143e3). The sign-off was run again on the same layout.

SRAM pins
---------

With the read-data registers and the pin drivers at the macros' pin edges,
no SRAM pin is over the design-wide limit. Worst slew per pin group from
``check-layout-final``, in ns; the SRAM Liberty's tables stop near 0.04 ns,
so the macros' setup and hold at these slews are extrapolated:

=========  =====  =====
Group      ss     ff
=========  =====  =====
addr0      0.639  0.258
din0       0.544  0.234
csb0       0.422  0.184
web0       0.450  0.200
clk0       0.204  0.099
wmask0     0.001  0.001
=========  =====  =====

In route-1, ``din0`` reached 1.40 ns at ss and one ``dout0`` carried
31.9 fF against the macro's 27.6 fF.

Electrical
----------

The ECO's first round found 15 pins over the slew limit on the extraction
and mended their 3 drivers: two upsized, and the root of the
``scan_enable`` tree, already at its largest drive, with a buffer beside it
that the third pass upsized. Its incremental route touched 7 nets. The
second round found nothing, and the check on its own extraction read::

    Electrical: 0 pins over slew, 0 over capacitance

The check was seen to fail on route-3's routed database (``97 pins over
slew``), and the ECO's fall-back to a full route on DRT-1231 was run on
route-3's database too: the route converged to 0 violations, and its
antenna rounds left one net over the ratio.

Sign-off
--------

The first sign-off of this layout (on d9e631b) failed three checks:
``crossings`` and ``slack`` on the APB chain's ``scan_out`` (above), and
``electrical`` on its own pending row, since nothing failed under it any
more::

    fail pending/*: nothing fails under the pending row ssw_engine:electrical:*: remove the row

After commit 54143e3 the whole sign-off passed::

    PASS  electrical   19 of 19 items passed, 141 s
    PASS  slack        45 of 45 items passed, 142 s
    PASS  lvs          11 of 11 items passed, 623 s
    PASS  drc          3 of 3 items passed, 1143 s
    SIGNOFF PASS ssw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with its figures recorded in ``runs/signoff.csv``:

=====================================  ============  ============
Figure                                 signoff-2     signoff-4
=====================================  ============  ============
Setup slack, worst (ns)                +0.404        +0.211
Hold slack, worst (ns)                 +0.059        +0.074
Pins over slew or capacitance          141           0
Clock skew, core_clk (ns)              1.015         0.494
Clock latency, core_clk mean (ns)      3.375         3.667
Power on the workload (mW)             91.2          92.9
Clock power (mW)                       12.0          12.5
IR drop, worst rail                    0.34%         0.34%
Wire length (um)                       2,632,920     2,830,506
Cells placed, fill aside               --            56,703
=====================================  ============  ============

In the same ``make signoff`` run ``check-ihp``, ``check-reset-x``,
``check-scan`` (8 chains, 798 cycles) and ``check-records`` (92 lines
identical) passed. ``check-layout-final`` passed in the functional mode and
stopped in shift, where the flow's strict constraint reader refused a
``get_pins`` on a diode without an output pin in the new ``scan_out`` walk.
The query got ``-quiet`` (commit e3544b5), which changes no path's timing,
and ``check-layout-final`` passed when run again alone on the same layout;
its figures are those quoted above.

``signoff run signoff/ssw_engine.toml --release`` on the same layout and
commit e3544b5 then gave::

    PASS  drc          3 of 3 items passed, 1428 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ssw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

What went unchecked: density and fill (left to the chip), the SRAMs' inside
(black boxes for DRC and LVS), and SRAM timing beyond the typical view.
