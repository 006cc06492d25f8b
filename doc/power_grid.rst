Power grid
==========

The grid has met1 rails under every cell row, vertical met4 straps and
horizontal met5 straps. The SoC joins the met5 straps at their ends on the
west and east die edges, so all supply current enters there and travels
along met5 to the middle of the die. The SRAMs have their supply rings on
met4, and every met5 strap that crosses an SRAM connects to both of its
vertical ring sides.

Each rail may drop 3% of 1.80 V, which is 54 mV, with each SRAM taken at
5 mW. We sized the grid for 120 mW in all, 35 mW of SRAMs and 85 mW of
logic, which is about twice the logic power that report_power gives for the
synthesized netlist before the clock tree and wires. That is 66.7 mA on each
rail over a core of about 3.2 by 2.0 mm.

Derivation
----------

A strap that is fed at both ends and loaded evenly along its length drops
I R / 8 at its middle, where I is the strap's total current and R its
resistance end to end. Each met5 strap serves the band of its own pitch,
each met4 strap the area between two met5 straps of its net, and each met1
rail one row between two met4 straps. Sheet resistances are the technology
LEF's.

=====  =========  =========  ==========  =========  ============  =========
Layer  Width      Pitch      Length      R          Current       Drop
=====  =========  =========  ==========  =========  ============  =========
met5   3.2 um     68 um      3220 um     28.7 ohm   2.30 mA       8.3 mV
met4   1.6 um     46 um      68 um       2.0 ohm    33 uA         8 uV
met1   0.48 um    2.72 um    46 um       12.0 ohm   1.3 uA        2 uV
=====  =========  =========  ==========  =========  ============  =========

An SRAM in the middle of the die also draws its 2.8 mA at one place. About
six met5 straps cross each SRAM, and a point load at the middle of a strap
that is fed at both ends drops I R / 4, which adds 3.3 mV. The worst rail
then drops about 12 mV, well inside 54 mV, and still inside it at four
times the power.

met5 carries no signals, so its straps are made wide and close at no cost
to routing, and they set the drop. The met4 pitch is not set by the drop
but by the channels between SRAMs. A row segment in a 60 um channel must
meet a met4 strap of each net, or its rails float, so the pitch is 46 um, which leaves
every channel at least one strap of each net after the 5 um keep-outs. The
VDD and VSS straps then take 7% of met4, against 12% for the kit's default
grid.

These figures are estimates. The SRAM power is the specification's 5 mW,
and the logic power is a pre-layout figure that the sign-off power run
replaces.
