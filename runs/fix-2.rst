fix-2: the carried-Sia ECO cut at registers
===========================================

fix-2 ran the patch stage on a copy of route-15's final database, at 8
threads, with the cones cut at register and port outputs only, each new
cell started at the centre of the drivers of its inputs and the loads of
its outputs, and the new cells upsized before the electrical repair (run
record fix-1). It was stopped in its first detailed route.

::

    ECO cones: 23 changed registers (23 pins), 733 cells in their new cones, 67 frozen nets reused
    ECO: 733 cells added, 23 register inputs moved to them
    ECO: 758 dead gates swept
    ECO: new cells legalized up to 153.5 um from their pins' centre
    ECO: 183 buffers added by the electrical repair
    ECO: 1053 nets to route, 137 of them routed before

The global route left 694 cells of its grid over capacity, all in the fit's
area (x from 1,100 to 1,400 um, y from 700 to 1,000 um), and the detailed
route's first six passes ended at 13,395, 5,532, 4,973, 3,850, 3,465 and
3,226 violations, against fix-1's 3,558 after the first pass and none after
the eighth. It was stopped there after 32 minutes.

The whole fan-in cone puts 916 cells and 1,053 nets where the frozen tree
stood, and the sweep frees the old cone's cells but not the wires of the
nets that stay, so the fit's area has less room than the frozen layout had
for the same logic. The cut at frozen nets reuses 89 nets of the frozen
tree in place and routes about 600 nets, which fix-1 routed. fix-3 goes back
to that cut, with fix-2's start positions and upsizing, which fix-1 lacked.

Nothing after the first detailed route was run.
