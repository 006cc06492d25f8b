Eco-1: incremental ECO on route-1's routed database (trial)
===========================================================

The ECO stage of route-1 destroyed every wire and routed the whole design
again, so each ECO brought its own antenna diodes and its own slew, which is
where ``electrical`` failed in ``signoff-2``. This trial ran the rewritten
stage (commit ce46a20 without its second round) at 4 threads on copies of
route-1's ``10_routed`` database and its extracted SPEF files.

Why the earlier incremental route stopped
-----------------------------------------

The logs of the earlier attempts were not kept, so the cause is argued from
the stage as it was and from this run. The incremental global route was
started only after the repair and the legalization, so it tracked none of
the repair's edits and had to route the changed nets on a grid that it had
never built (GRT-0232). The detailed route then met pins of untouched nets
whose access points a newly placed neighbour covered (DRT-1231). The stage
now starts the incremental global route before any edit, and routes again
every net of a changed cell and every net on a cell within 5 um of one.
Neither message appeared::

    [INFO RSZ-0034] Found 465 slew violations.
    [INFO RSZ-0036] Found 11 capacitance violations.
    [INFO RSZ-0039] Resized 392 instances.
    [INFO RSZ-0038] Inserted 68 buffers in 114 nets.
    ECO: 460 cells added or resized
    ECO: 10208 nets to route again, 10031 routed ones among them
    [INFO DRT-0199]   Number of violations = 16327.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 17 antenna violations.
    [INFO GRT-0015] Inserted 27 diodes.

The slew count is against the repair's 20% margin (0.6 ns), not the limit.
The first detailed route took 3 minutes of its 17 iterations to reach zero,
and the whole stage 29 minutes at 4 threads.

Result
------

=========================================  ==============  ==============
Figure, extracted at ss                    route-1 ECO     eco-1
=========================================  ==============  ==============
Nets routed again                          every net       10,208
Antenna diodes added in the ECO            581             28
Worst setup slack (ns)                     +0.404          +0.329
Worst hold slack at ff (ns)                +0.059          +0.056
Pins over the 0.75 ns slew limit           138             3
Pins over their capacitance limit          3               0
=========================================  ==============  ==============

The three pins left were ``din0[3]`` of the amplitude/position bank 0 at
0.77 ns, and two nets at 0.75 ns that were routed again after the repair.
The stage's new electrical check stopped on them, as it must::

    Electrical at ss after the ECO: 3 pins over slew, 0 over capacitance
    Error: eco.tcl, 167 the ECO leaves 3 slew and 0 capacitance violations at ss

The flow therefore runs the ECO twice (``11_eco`` and ``12_eco``), the second
on the first's extraction, and only the second stops on a violation. On
route-1's database the SRAM data drivers stand far from the macro pins; the
placement stage now puts them at the pin edge, which the closing run shows.
