Signoff-1: the whole sign-off on route-1
========================================

``signoff run signoff/ssw_engine.toml -D layout=build/p6 --record`` on the
GDS and final database of route-1 (layout flow at commit 5955834, RTL
cf1488c), both modes, corners ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.
``runs/signoff.csv`` holds its figures.

Verdict: ``SIGNOFF FAIL``, 26 passed, 3 failed (electrical, drc, lvs), 4 not
applicable (frozen, rebuilt, levels, faults).

Figures::

    setup_slack_ns=0.404498 hold_slack_ns=0.059317 timed_endpoints=24022
    power_mw=91.1548 cell_area_um2=523948 wire_length_um=2.63292e+06
    synth_cells=45717 exceptions=14 excepted_endpoints=9802

The failures, in the tool's words::

    FAIL  electrical   7 of 19 items passed
        fail slew/func/ss_100C_1v60: 138 pins over; worst ANTENNA_2864/DIODE
             3.038 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 3 pins over; worst wire22598/X
             165.4 fF (at most 81.49), u_record_ampos0/u_macro/dout0[24]
             31.86 fF (at most 27.56)
        (the same at tt and ff, and in the shift mode)
    FAIL  lvs          10 of 11 items passed
    FAIL  drc          2 of 3 items passed
        fail gds/wires: 4 shapes of the database are missing from the GDS:
             met2 fill, which belongs on layer 41/28, met3 fill ... met5 fill

Diagnosis:

- electrical: the worst nets run from the core to output-port buffers. The
  ECO's electrical repair ran before it routed the design again, and the
  detailed route's antenna rounds then added 581 diodes (306 violations,
  then 15) on long nets, whose drivers were sized without them. The SRAM
  output drives its capture register over a long wire.
- drc and lvs: the final stage added metal fill, and the fill shapes did not
  reach the GDS: the stream-out has no GDS layer for the fill datatype. Every
  other item of both checks passed.

Fixes that followed: the final stage adds no metal fill (commit 29b7cfb).
An ECO that repairs antennas on its global route and then slew and
capacitance with the diodes in place was tried as route-2 and stopped.

The project's own checks on the same layout (with its metal fill) all pass (``make`` targets,
``BUILD_DIR=build/p6``)::

    SCAN SHIFT PASS: 8 chains, 798 shift cycles
    RESET X PASS: no unknown control output
    IHP CHECK PASS: 71338 instances, of them 7 IHP SRAMs
    ihp and sky130: 92 lines identical
    RECORDS PASS
    LAYOUT MEASUREMENT PASS  (func and shift)

from ``check-layout-final``, mode func::

    Utilization, SRAMs and keep-outs excluded  -         -     none   -      17.6%
    Insertion delay min / mean / max, ns       core_clk  slow  none   -      2.820 / 3.375 / 3.834
    Skew over 3887 registers, ns               core_clk  slow  none   -      1.015
    Port register offset, 139 registers, ns    core_clk  slow  0.500  pass   0.239
    Clock pin slew, 4935 pins, ns              core_clk  slow  0.750  pass   0.623

Signoff-2: the same layout without metal fill
---------------------------------------------

The final stage was run again on route-1's ECO database with the flow at
commit 29b7cfb (no metal fill), the GDS streamed again, and the whole
sign-off repeated with ``--record``. Verdict ``SIGNOFF FAIL``, 28 passed,
only ``electrical`` failed, with the same pins as above::

    PASS  lvs          11 of 11 items passed, 1062 s
    PASS  drc          3 of 3 items passed, 1809 s
        note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
              sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
        note: density was not checked

The figures are unchanged (``runs/signoff.csv``). The pending list read by
this run did not yet hold the electrical row. A run of the electrical check
alone with the row in place (``--only electrical``) prints every failing
item with its pending reason and ends ``open: electrical``.
