Route-2: ECO with antenna repair before the electrical repair (stopped)
=======================================================================

A trial of the ECO stage on route-1's routed database (copied build folder),
with one change to ``flow/sky130/eco.tcl`` that is not committed: after the
ECO's global route, antennas are repaired on the global routes first, then
slew and capacitance with the diodes in place, then the changed cells are
legalized and routed incrementally before the detailed route.

What it showed, in the tool's lines::

    [INFO GRT-0012] Found 5 antenna violations.
    [INFO GRT-0015] Inserted 22 diodes.
    [INFO RSZ-0034] Found 35 slew violations.
    [INFO RSZ-0036] Found 11 capacitance violations.
    [INFO RSZ-0038] Inserted 27 buffers in 46 nets.

Repaired on the global routes, the antennas needed 22 diodes where route-1's
detailed-route rounds had added 581, and the electrical repair then saw
their load. The detailed route, however, held at 4 violations from its 20th
iteration to its 41st, and the run was stopped there, since it would not
have finished with a clean route and a whole sign-off within the session.

The 4 markers could not be read afterwards. The detailed router writes its
report only when it ends, so the stopped run left ``11_eco_drc.rpt`` empty,
and what the markers were stays unknown. Every detailed route of the flow
now writes its report every 5 iterations (``-drc_report_iter_step 5``), so a
route that stalls can be read while it runs. The ECO that followed
(``eco-1``) no longer destroys every wire, which was the setting in which
this route stalled.
