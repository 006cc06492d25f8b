place-3: fit accumulate stage rebuilt
=====================================

Commit 3f4e438, 44,937 synthesized cells (SRAM wrappers included), die
2941.95 x 1838.72 um at 44.0%, placed with setup repair. The layout picture
of that time (``ssw_engine_placed.png``, since replaced by the routed
layout's) was from this run.

=========  =========  =========
Module     place-2    place-3
=========  =========  =========
u_fit      -3.67      -0.80
u_peak     -0.71      -0.34
u_loops    +0.14      +0.06
sequencer  +0.95      +0.57
WNS        -3.670     -0.796
TNS        -84.9      -8.8
=========  =========  =========

The aim for this stage is a WNS no worse than -0.67 ns (5% of the period),
so placed timing is still 0.13 ns short. The worst path now starts at
``u_peak/crossing_accept``, whose fanout tree takes 1.6 ns, and selects the
operands of the fit's last-crossing product in the same cycle::

    0.90  0.90 u_peak/crossing_accept$_DFFE_PN0P_/Q
    ...   2.45 u_fit/_4253_/X (buf_6, fourth level of the accept tree)
    ...   6.75 u_fit/_5282_/X (operand select and Booth recoding)
    ...  11.09 u_fit/u_product_tree (five carry-save levels)
    ...  12.97 u_fit/_5686_/X (mux2 into product)

The next change keeps local copies of the accept flag in the fit, registered
from the peak's close at edge 5, so that the product stage at edge 9 starts
from flops of low fanout. The peak's edge-9 product (-0.34 ns) is the other
path left.
