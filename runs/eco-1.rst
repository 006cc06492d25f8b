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

The stage's own check after the route read 3 pins over the slew limit::

    Electrical at ss after the ECO: 3 pins over slew, 0 over capacitance

That figure was wrong. The database, extracted again in a session of its
own as the next round reads it, had 137 pins over their slew or capacitance
limit, the worst at 2.66 ns on the net of an output port's buffer::

    output22459/A                           0.75    2.66   -1.91 (VIOLATED)

The repair had inserted a ``clkbuf_1`` that drives 140 fF of routed wire on
that net. The session had only the extracted parasitics, so the repair gave
every net it made or changed wire-load parasitics instead of an estimate::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

and the extraction at the end of the session did not replace those nets'
parasitics in the timer.

What followed, each tried on route-3's routed database (runs/route-3.rst):

- the placement estimate of every net with the extraction read over it, so
  that changed nets would be estimated: the repair stopped at once on
  ``[ERROR EST-0104] inconsistent parasitics state``, with or without an
  incremental global route;
- the repair on the placement estimate alone: it found 14 slew violations
  where the extraction had 97 pins over, since the extracted wire of those
  nets was up to 2.4 times the estimate (0.138 pF against 0.057 on one);
- the stage as it stands (commit eedbb39): timing repaired on the
  extraction, and each net over its slew or capacitance limit mended by
  upsizing its driver, which leaves the net's extracted wire valid, or by a
  buf_8 beside a driver already at its largest drive. The ECO runs in two
  rounds, the second on the first's extraction, and the last round is read
  from its own extraction in a fresh session (``flow/sky130/electrical.tcl``),
  which stops the flow on any slew or capacitance miss.

=========================================  ==============  ==============
Figure                                     route-1 ECO     eco-1
=========================================  ==============  ==============
Nets routed again                          every net       10,208
Antenna diodes added in the ECO            581             28
Pins over slew or capacitance, fresh       141             137
extraction at ss
=========================================  ==============  ==============

The trial's setup and hold slack (+0.329 and +0.056 ns in its own session)
are left out for the same reason. Its second round, on the old script, was
stopped.
