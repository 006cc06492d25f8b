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

Diagnosis still open: the 4 markers were not read before the run was
stopped. The next trial reads ``11_eco_drc.rpt`` at that point.
