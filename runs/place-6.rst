Place-6: offset product over two edges, timing-driven placement
===============================================================

Commit cf1488c, 45,724 synthesized cells, same die and floorplan.

Two changes from place-5: the peak's curvature enters the reciprocal's first
stage unregistered, which frees edge 8 for the offset product's carry-save
rows and edge 9 for its sum and rounding (place-5 had 11.4 ns of logic in
that one stage before any wire), and the final global placement pass is
timing-driven (GPL-0108 to GPL-0110: one virtual repair, target density
0.515). The Booth digits of the numerator also have two copies.

==========  =========  =========
Figure      place-5    place-6
==========  =========  =========
WNS         -1.190     +0.461
TNS         -7.72      0.00
Area        2,461,610  2,451,612
==========  =========  =========

Placed setup now meets the 5% aim (-0.67 ns) with 0.46 ns to spare at the
placement estimate. The run went on through the later stages; their figures
are in the run table.
