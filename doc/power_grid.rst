Power grid
==========

The grid has met1 rails under every cell row, vertical met4 straps and
horizontal met5 straps. The SoC joins the met5 straps at their ends on the
west and east die edges, so all supply current enters there and travels
along met5 towards the middle of the die. The SRAMs have their supply rings
on met4, and every met5 strap that crosses an SRAM connects to both of its
vertical ring sides.

Each net has 26 met5 straps, which run from the west to the east die edge,
and the ``VSS`` and ``VDD`` straps alternate every 34 um. The met4 straps
run across the core and are cut at the SRAMs. Widths and pitches are given
per net in the derivation below.

Budget
------

The specification allows a static drop of 3% per rail at the block, with
each SRAM taken at 5 mW. At 1.80 V that is 54 mV on ``VDD`` and 54 mV on
``VSS``, counted from the strap ends. The chip's grid up to the strap ends
has its own share.

We sized the grid for 120 mW in all, 35 mW of SRAMs and 85 mW of logic,
which is about twice the logic power that report_power gives for the
synthesized netlist before the clock tree and wires. That is 66.7 mA on
each rail. The core is 2921.46 by 1795.20 um inside a die of 2941.95 by
1838.72 um (run place-6), so the current spread evenly over the core is
12.7 mA per mm2.

Derivation
----------

A strap that is fed at both ends and loaded evenly along its length drops
I R / 8 at its middle, where I is the strap's total current and R its
resistance end to end. Each met5 strap serves the band of its own pitch
across the whole core, each met4 strap the area between two met5 straps of
its net, and each met1 rail one row between two met4 straps. The sheet
resistances are those of the kit's technology LEF (``RESISTANCE RPERSQ``).
The met5 length is the 2940 um between the feed points at the two die
edges.

=====  ==========  ==============  ==========  ===========  =======  =======  =======
Layer  Width (um)  Sheet (ohm/sq)  Pitch (um)  Length (um)  R (ohm)  Current  Drop
=====  ==========  ==============  ==========  ===========  =======  =======  =======
met5   3.2         0.0285          68          2940         26.2     2.53 mA  8.3 mV
met4   1.6         0.047           46          68           2.0      40 uA    10 uV
met1   0.48        0.125           2.72        46           12.0     1.6 uA   2 uV
=====  ==========  ==============  ==========  ===========  =======  =======  =======

As an example, a met5 strap has 2940 / 3.2 = 919 squares, which is 26.2 ohm,
and its band of 68 by 2921 um draws 2.53 mA, so the strap drops
2.53 mA times 26.2 ohm over 8 at its middle.

An SRAM also draws its 2.78 mA per rail at one place. About six met5
straps of each net cross a macro (416.54 um over 68 um), and a point load at
the middle of a strap that is fed at both ends drops I R / 4, which adds
3.0 mV for 0.45 mA per strap. The worst case is a macro near the middle of
the die, such as ``u_record_ampos1``, where a rail drops about 11 mV. In
fact the logic sits in the middle band between the SRAM rows. Its 47 mA
there give a strap in the band 3.3 mA and 10.9 mV, but such a strap crosses
no SRAM, so the worst rail is still about 11 mV.

The met5 pitch follows from the budget. The drop of an evenly loaded strap
grows with the pitch p as J p W R / 8, where J is the current per area, W
the core width and R the strap's resistance. With the figures above that is
0.12 mV per um of pitch, and the SRAM point load adds 0.044 mV per um. The
54 mV budget would allow a pitch of about 320 um. met5 carries no signals,
so close straps cost no routing, and we take 68 um (25 rows), which keeps
the drop at 11 mV, a fifth of the budget. The grid then still holds 54 mV
at four times the sizing power, which leaves room for error in the
pre-layout logic figure and in the SRAMs' typical-only power model.

The met4 pitch is set by the channels between SRAMs and not by the drop. A
row segment in a channel must meet a met4 strap of each net, or its rails
float. A 60 um channel leaves 50 um of rows between the 5 um keep-outs, and
a pitch of 46 um puts a strap of each net (1.6 um wide) inside every such
segment. The ``VDD`` and ``VSS`` straps then take 7% of met4, against 12%
for the kit's default grid.

Sign-off
--------

The sign-off's static IR analysis feeds each net at both ends of its 26 met5
straps and takes every instance at its power on the workload.

=====  ==============  ======================  ==========
Rail   Worst drop      Where                   Run
=====  ==============  ======================  ==========
VSS    6.1 mV, 0.34%   ``u_record_ampos1``     signoff-4
VDD    5.2 mV, 0.29%   ``u_record_ampos1``     signoff-4
=====  ==============  ======================  ==========

That run took 92.9 mW in all, 57.9 mW from the Liberty views and 35.0 mW
that the sign-off adds, 5 mW for each SRAM. Each 512x32 macro therefore
counts 7.09 mW (2.09 mW from its Liberty) and ``u_template`` 6.45 mW
(1.45 mW). That is above the specification's 5 mW, so the drop with the
SRAMs at 5 mW is lower still. The SRAM power rests on the kit's only,
typical Liberty view, and the derivation above rests on pre-layout power, so
both are estimates.
