Route-11: release run of the ECO's fit and hold changes
=======================================================

Route-11 is a release run of commit ed4ad9f, which carries the ECO changes
made after route-10 (8b535cb): the fit's offset counted from every other
register's mean, the fit's delay cell taken away when that leaves a
smaller error, the nets whose pins changed routed again, the tree stage's
passes keeping a delay cell whose removal would worsen the error, and a
hold margin of 0.06 ns. The clock tree stage is otherwise route-10's. It
was one uninterrupted ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from
a clean clone into an empty build folder (2 h 22 min), and its sign-off is
``signoff-11``. It is not a release, because the skew is still missed.

Synthesis gave the netlist of route-10 (checksum
8366ecc364f10854ff5e1a398e4ef0f6). Both ECO rounds met DRT-1231 once on a
reset pin and passed on their second try.

Results
-------

``SIGNOFF PASS ssw_engine: 29 passed``, and ``check-ihp``,
``check-reset-x``, ``check-scan`` and ``check-records`` (92 lines identical)
passed in the same run. ``check-layout-final`` failed on the skew alone::

    Skew over 3786 registers, designed late apart, ns core_clk  slow  0.400  MISS   0.645 latest u_coefficients/booth_digit[66]$_DFFE_PN0P_/CLK
    Designed late registers, 114, min / max after the mean, ns core_clk  slow  0.3-0.5 pass   0.356 / 0.393
    Hold cells (hold<N>, dlygate*)               -         -     100    pass   56
    Hold slack, worst check, ns                  -         fast  0.050  pass   0.080 u_coefficients/booth_digit[66]$_DFFE_PN0P_/SCD (hold)

=============================================  ==============  ==============
Figure (ss unless named)                       route-10        route-11
=============================================  ==============  ==============
``core_clk`` skew, fit registers apart (0.40)  0.737 ns        0.645 ns
Mean insertion (4.0)                           3.52 ns         3.69 ns
Fit registers after the mean (0.3 to 0.5)      0.553-0.594 ns  0.356-0.393 ns
Hold cells (100)                               51              56
Hold slack at ff (+0.05)                       +0.023 ns       +0.080 ns
Clock network Liberty power (8.5 mW)           8.53 mW         8.63 mW
Sign-off ``power_mw`` (67.57 mW)               66.76 mW        66.85 mW
Setup slack                                    +0.559 ns       +0.367 ns
Clock-pin slew at tt (150 ps)                  130.4 ps        131.5 ps
=============================================  ==============  ==============

The clock network's power is by cell name from the sign-off's power run
(8.61 mW in the sign-off's own clock group). The fit's offset and the hold
at ff are met, so the ECO changes did what they were made for. The skew is
set by the same branch as in route-10. The ``u_coefficients`` registers,
most of them within 200 by 250 um and 14 of them about 600 um away, hang
below the tree builder's subtree of ``clkbuf_8`` and ``clkbuf_16`` cells,
and came last once routed. The balancing in the ECO rounds only delays, so
it cannot bring a late branch back. Route-12 tries a branch built by the
flow for every gate, and an ECO step that mends a late branch.
