Place-4: last-crossing set registered at the close
==================================================

Commit ded318e, 45,091 synthesized cells (SRAM wrappers included), same die
and floorplan as place-3, placed with setup repair.

The fit's last-crossing product no longer waits for the accept flag's fanout,
but the worst slack stayed where it was, because two other fanout trees now
lead::

    u_peak/crossing_deviation[2]$_DFF_PN0_/D   -0.81
    u_fit/product[95]$_DFF_PN0_/D              -0.55
    u_fit/product[100]$_DFF_PN0_/D             -0.27
    u_fit/u_reciprocal/reciprocal[12]$_DFF_PN0_/D  -0.13

The peak's offset product starts at the curvature reciprocal, whose bits each
drive two loads in nine Booth rows through two buffer levels::

     2    0.65    0.65 ^ u_peak/u_curvature_reciprocal/reciprocal[8]$_DFF_PN0_/Q
     9    0.53    1.17 ^ u_peak/_3900_/X (sky130_fd_sc_hd__buf_2)
    10    0.55    1.72 ^ u_peak/_3901_/X (sky130_fd_sc_hd__buf_4)
    ...
                 13.02   data arrival time        -0.81 slack

The fit's product starts at one bit of the one-hot operation, which selects
both operands, 54 bits wide, through five levels of buffers and AND-OR gates
before the first Booth row (6.5 ns of the 12.2 ns)::

     2    0.75    0.75 v u_fit/issue[12]$_DFF_PN0_/Q
     7    0.35    1.10 v wire4258/X (sky130_fd_sc_hd__clkbuf_8)
     ...
    10    0.49    5.97 ^ u_fit/_6379_/X (sky130_fd_sc_hd__clkbuf_4)
     2    0.51    6.47 v u_fit/_6388_/Y (sky130_fd_sc_hd__o221ai_1)

==========  =========  =========
Figure      place-3    place-4
==========  =========  =========
WNS         -0.796     -0.808
TNS         -8.8       -3.95
Area        2,459,268  2,460,965
==========  =========  =========

The next change (commit 720b8e9) gives the peak two copies of the reciprocal
register, each for half of the rows, and the fit three registered copies of
the operation, one for each part of the operands.
