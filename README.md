# ssw_engine: spiral timing engine for self-servo-write, sky130hd

`ssw_engine` finds the sync marks and dibit bursts that a head reads as it
crosses the written spirals, and turns them into a crossing time and a radial
position for every spiral. It takes four 6-bit samples per 75 MHz core cycle
from the read channel, never stalls, runs two coupled PI loops after RRO
correction and sends one 48-bit correction per spiral to the servo processor.
Software sets it up and reads the per-spiral records over APB3. It is one flat
block with seven SRAM macros, built for sky130hd and synthesized for IHP
SG13G2 as the reference.

![Routed layout](runs/ssw_engine_layout.png)

The picture is the GDS of release 1.2's run `route-15` (commit 9be6fe0, RTL
5ea8f44), drawn by KLayout (`make picture`): the seven SRAMs in two rows
along the north and south core edges with their pins towards the middle
band, their read-data registers and pin drivers in rows along those edges,
the logic in the middle band, samples entering on the west edge and the
servo link leaving on the east edge.

**Status: release 1.2 is signed off.** Release 1.2 rebuilds the
`core_clk` tree without an RTL change. Its release run, `route-15`, one
uninterrupted `make signoff` from a clean clone of 9be6fe0, gave `SIGNOFF
PASS ssw_engine: 29 passed` in `signoff-15`, with `check-ihp`,
`check-reset-x`, `check-layout-final`, `check-scan` and `check-records`
passing in the same run, and every target of release 1.2 met: `core_clk`
skew 0.354 ns at ss (target 0.40; release 1.1: 1.19), mean insertion
3.44 ns (4.0; 5.19), the fit's designed-late registers 0.301 to 0.339 ns
after the mean (0.3 to 0.5; 0.24 to 0.64), 50 hold cells (100; 233), hold
+0.078 ns at ff (0.05; +0.024), clock network Liberty power 7.66 mW (8.5;
9.40) and the sign-off's power 65.86 mW (67.57). With the pending list
emptied (683e2f4), `signoff run --release` on the same layout gave
`SIGNOFF PASS ssw_engine: 30 passed`. Main's layout flow is release 1.2's:
a tuning of the fit branch tried after it missed once routed and was
taken out again (Release 1.2). The frozen RTL has an open functional miss, found by a
test case and kept as a failing case (Open items). Release 1.1 (`route-8`)
and release 1.0 (`route-4`) stay buildable from their commits (see their
sections).

## Targets and results

Release 1.0 figures are from `route-4` and `signoff-4` (layout 4c0db7c and
d9e631b, sign-off 54143e3); release 1.1 figures from `route-8` and
`signoff-8` (a clean clone of f465600, ECO and sign-off at 4e87434 and
2439005; runs/route-8.rst); release 1.2 figures from `route-15` and
`signoff-15` (one run from a clean clone of 9be6fe0; runs/route-15.rst),
with the earlier release runs' figures (`route-10`, `route-13`, `route-14`)
given beside the tree's targets.
The state is release 1.2's. The last seven rows are the clock tree targets
of release 1.2, measured by `check-layout-final` (skew, insertion, fit
offset, hold cells and hold slack) and by the sign-off's power run; release
1.0 had no hold cell or power target of this kind, and its figures there
are given for comparison.

| Target (specification) | Release 1.0 | Release 1.1 (route-8) | Release 1.2 (route-15) | State in 1.2 |
|---|---|---|---|---|
| 4 samples per core cycle, sustained | 4.000, also on the final netlist | 4.000, also on the final netlist | 4.000, also on the final netlist | met |
| Latency at most 16 core cycles | 16 in every run | 16 in every run | 16 in every run | met |
| Bench, coverage (90% lines and branches), mutants | all pass | all pass (locked bench); 98.2% lines, 95.6% branches; mutants 29 of 30, 19 of 20 | all pass (locked bench, twelfth run on `tests/cases/limits`); 98.4% lines, 95.8% branches; mutants 29 of 30, 19 of 20 | met |
| Power on the workload, sign-off `power_mw` at most 75 mW | 92.87 mW | 67.57 mW | 65.86 mW | met |
| Power, the cells' and SRAMs' own Liberty power (the rest is 5 mW per SRAM from the limits) | 57.87 mW: clock network 12.6, sequential 13.5, combinational 17.8, SRAMs 14.0 | 32.57 mW: clock network 9.4, sequential 9.5, combinational 13.4, SRAMs 0.2 | 30.86 mW: clock network 7.7, sequential 9.5, combinational 13.5, SRAMs 0.2 | measured |
| About 37,000 cells | 45,717 synthesized cells and 7 SRAMs | 45,862 and 7 SRAMs, 16 clock gates | 45,869 and 7 SRAMs, 16 clock gates | planned size corrected |
| 1.6:1 outline at 44% starting utilization, die at most 5,420,000 um2 | 2941.95 x 1838.72 um (5,409,422 um2), 44.0% | the same | the same | met |
| Placed setup within 5% of the period (WNS >= -0.67 ns) | +0.201 ns | +0.290 ns | +0.320 ns | met |
| Setup at ss, 13.333 ns, extracted, 5% OCV, 0.4 ns uncertainty, both modes | +0.211 ns | +0.335 ns | +0.396 ns | met |
| Hold at every corner, both modes | +0.074 ns | +0.024 ns (ff); +0.050 tt, +0.090 ss | +0.078 ns (ff, a removal check; +0.093 hold); +0.133 tt, +0.278 ss | met |
| Port budgets and port-register skew | pass (worst offset 0.25 ns) | pass (worst offset 0.29 ns) | pass (worst offset 0.10 ns) | met |
| Clock trees: insertion, skew, clock-pin slew | core_clk 3.45 / 3.67 / 3.94 ns at ss, skew 0.49 ns; clock pins pass | core_clk 4.84 / 5.19 / 6.03 ns at ss, skew 1.19 ns (0.4 ns aim missed); clock pins at most 141.6 ps at tt (limit 150) | core_clk 3.26 / 3.44 / 3.77 ns at ss, skew 0.35 ns; clock pins at most 117.1 ps at tt | met (see the tree rows below) |
| Slew, capacitance, fanout | no pin over its limit | no pin over its limit (worst slew 0.57 ns at ss) | no pin over its limit (worst slew 0.59 ns at ss) | met |
| Static IR drop at most 3%, fed at the met5 strap ends west and east | 0.34% (6.1 mV) | 0.25% (4.4 mV) | 0.24% (4.4 mV) | met |
| Antennas, routing DRC, opens and shorts | pass | pass | pass | met |
| DRC and LVS on the GDS | pass (SRAMs as the kit's black boxes; no metal fill) | pass | pass | met |
| Scan: 8 chains, one domain change through a lockup latch | shift simulation passes | shift simulation passes, 799 cycles; every chain ends on core_clk | shift simulation passes, 799 cycles; every chain ends on core_clk | met |
| No control output unknown after reset | pass | pass | pass | met |
| IHP reference maps every instance | 71,338 instances, 7 IHP SRAMs | 71,812 instances, 7 IHP SRAMs | 71,812 instances, 7 IHP SRAMs | met |
| Records bit-identical on the IHP netlist and the sky130 routed netlist | 92 lines identical | 92 lines identical, 14 records and 14 corrections | 92 lines identical, 14 records and 14 corrections | met |
| `core_clk` skew at ss, every register and latch clock pin but the designed-late fit registers, at most 0.40 ns | 0.49 ns | 1.19 ns | 0.354 ns (route-10 0.737, route-13 0.501, route-14 0.370) | met |
| `core_clk` mean insertion at ss at most 4.0 ns | 3.67 ns | 5.19 ns | 3.44 ns | met |
| Fit registers within 0.1 ns of their planned 0.4 ns after the mean, at ss | about 0.4 ns | 0.24 to 0.64 ns | 0.301 to 0.339 ns (route-13 0.516 to 0.555, route-14 0.496 to 0.536) | met |
| Hold cells in the final database at most 100 | 51 | 233 | 50 | met |
| Hold slack at least +0.05 ns at every corner and mode | +0.074 ns | +0.024 ns | +0.078 ns (ff, a removal check; +0.093 hold) | met |
| Clock network Liberty power on the workload at most 8.5 mW | 12.62 mW | 9.40 mW | 7.66 mW by cell name, 7.63 in the sign-off's clock group (route-10 8.53, route-13 8.69, route-14 8.74) | met |
| Sign-off `power_mw` not above release 1.1 | 92.87 mW | 67.57 mW | 65.86 mW | met |

Figures from the RTL rest on the project's SRAM models and bench.
Every timing figure rests on the SRAMs' only Liberty view (typical, 1.8 V,
25 C, with a 10% derate), so paths through the SRAMs are estimates, and so
are the SRAMs' power figures. In release 1.0 that view gave a 512x32 macro
2.09 mW on the workload and the 256x32 1.45 mW, nearly all of it clock-pin
energy on every `core_clk` edge, selected or not. In release 1.1 a macro's
clock passes its gate only for an access and the edge after it, and the
seven draw 0.17 mW together. The sign-off adds the 5 mW per SRAM that the
limits set for static IR drop, so its IR analysis took each SRAM at about
7 mW in release 1.0 (0.34%, on the safe side) and at about 5 mW in
release 1.1 (0.25%).

## Release 1.2

Release 1.2 rebuilds the `core_clk` tree, without an RTL change (RTL
5ea8f44). In release 1.1 the tree builder joined the 16 clock gates by a
tree of its own and delayed the whole register tree by 1.35 ns to meet
them, so insertion was 5.19 ns and skew 1.19 ns at ss. The tree of release
1.2 keeps the builder's register tree, builds each gate's branch itself (a
`clkbuf_16` root beside the gate over one level of `clkbuf_16` leaves, with
a middle level where the leaves are many or far apart), hangs each branch
on the register tree where its sinks meet the registers' mean, builds the
fit's designed-late registers a branch of their own, estimates clock wires
as met4, and has each ECO round size the leaves to their loads, mend a
branch that routing made late and balance the leaves again on the
extracted parasitics (specification, Clock tree). The plan was reviewed before the first release run
(doc/design_review.rst, CR1 to CR10); the trials on route-8's placement are
in runs/route-9.rst and those on route-10's in runs/route-12.rst.

The findings on release 1.1 were fixed first, each in its own commit: the
integration notes describe the release that they ship with (2924c25 for
release 1.1, da7611b for route-10), the release figures come from one
uninterrupted run (below), synthesis repeats (5b68c19, see Building and
testing), and a split leaf's buffer stands at its registers (809337b).
`check-layout-final` now fails over the tree's bounds: skew 0.40 ns and
mean insertion 4.0 ns at ss, the fit's offset within 0.1 ns of 0.4 ns, at
most 100 hold cells and hold slack of at least 0.05 ns at each corner
(a81338f).

Every release run is a clean clone into an empty build folder, one
uninterrupted `make signoff THREADS=8 SIGNOFF_ARGS=--record`, then `make`
for the views in the same build. A fix found in a release run is tried by
running its stage again on that build or on a copy, and the release run
then starts again from a clean clone. Five release runs were made:

| Run | Commit | What changed | Skew (0.40) | Fit after the mean (0.3 to 0.5) | Hold at ff (0.05) | Clock power (8.5 mW) |
|---|---|---|---|---|---|---|
| route-10 | ee939b2 | the rebuilt tree | 0.737 ns | 0.553 to 0.594 ns | +0.023 ns | 8.53 mW |
| route-11 | ed4ad9f | the ECO's fit correction both ways, hold margin 0.06 ns (8b535cb) | 0.645 ns | 0.356 to 0.393 ns | +0.080 ns | 8.63 mW |
| route-13 | 4452fcd | each gate's branch built by the flow, late branches mended in the ECO | 0.501 ns | 0.516 to 0.555 ns | +0.081 ns | 8.69 mW |
| route-14 | b094bc2 | a third ECO round within 0.1 ns (d73a3ad), a faster cell for a late fit (391b4e6) | 0.370 ns | 0.496 to 0.536 ns | +0.076 ns | 8.74 mW |
| route-15 | 9be6fe0 | the ECO sizes the clock leaves to their loads | 0.354 ns | 0.301 to 0.339 ns | +0.078 ns | 7.66 mW |

All five passed the sign-off (29 checks) and the project's other checks,
and met the insertion, hold cell and sign-off power targets. In route-10
and route-11 the `u_coefficients` registers set the skew: the builder's
subtree over them came 0.3 to 0.4 ns after the rest once routed, which the
ECO's balancing cannot mend, because it only delays (runs/route-10.rst,
runs/route-11.rst). Route-13 builds every gate's branch itself and mends a
late one in the ECO (runs/route-13.rst), and route-14's third round,
balancing within 0.1 ns, met the skew; its fit came late after a delay
cell swap chosen by the table (runs/route-14.rst). Every leaf is built as a
`clkbuf_16`, and route-13's 406 leaves drew 7.9 of its 8.69 mW of clock
power. Route-15's ECO sized 293 of 391 register leaves down to `clkbuf_4`
or `clkbuf_8` on the extraction, within 0.17 ns of slew at ss and no later
than the latest leaf, and the clock power fell to 7.66 mW; the smaller
leaves also moved the registers' mean earlier, and the second round's
removal of the fit's delay cell brought the fit into its bound, 1 ps inside
at its earliest register (runs/route-15.rst).

Release 1.2 is therefore route-15 at 9be6fe0 (`git checkout 9be6fe0` and
`make signoff` rebuild its layout), with the pending list emptied in 683e2f4 and
`signoff run signoff/ssw_engine.toml --release` on its layout:
`SIGNOFF PASS ssw_engine: 30 passed`, its record check passing against
`runs/signoff.csv`, which holds signoff-15's figures. The views are in `build/ssw_engine/views/`,
and doc/integration.rst describes them. The leaf sizing made the ECO's
incremental routes meet DRT-1231 more often: route-15's first round fell
back to routing every net, and the whole run took 3 h 4 min beside other
runs (route-14: 2 h 35 min).

After route-15, a tuning of the fit branch that times every arrangement
of it in place on the extraction was tried (6e7c485, 1c7a893) and taken
out again (37ae540), so main's layout flow is that of 9be6fe0. Moved up
the register tree, the fit came 0.411 ns after the mean in place and
0.751 ns once routed (three rounds from route-14's routed database), and
with a `clkbuf_16` added ahead of its root and `clkbuf_8` leaves, 0.453 ns
in place and 0.515 to 0.568 ns once routed (route-15's third round run
again). Both changed the branch's wires, which no extraction held when they
were timed (runs/route-14.rst, runs/route-15.rst).

## Release 1.1

Release 1.1 cuts the workload power, on the evidence of signoff-4's power
run (specification, Power). Its RTL (5ea8f44) puts a clock gate in front of
each SRAM, open only for an access and the edge after it; gates the delay
line, the two correlators and the peak in `TRACK` around each crossing
window, each with its own lead and drain from the sequencer; and gates the
configuration and coefficient registers on their writes. Every gate's test
enable is `scan_enable`. The plan was reviewed before the RTL was written
(doc/design_review.rst, PR1 to PR6). The clock tree keeps clkbuf_16
leaves, mends clock nets whose slew the tree builder left too high, puts
balancing delay once ahead of each early branch, and delays the fit's
product registers on purpose (specification, Clock trees).

The findings on release 1.0 were fixed first: the sky130 SRAM models are
the project's own (c7041b3), the stitcher fixes every chain's end
(25163e4, fce954a), the LEF abstract carries antenna areas (250dbc5), CI
runs its independent steps side by side (a8603a2; still over its aim, see
Building and testing), and the power figures name both the sign-off's and
the Liberty views' totals (3f4e66e).

Release 1.1 is the layout of `route-8`, signed off in `signoff-8` (SIGNOFF
PASS, 29 checks, nothing pending) with the flow at commit 4e87434 and the
pending list emptied at 2439005; the README and run records that describe
it follow. It is a clean clone of f465600 into an empty build folder,
`make signoff THREADS=8 SIGNOFF_ARGS=--record`, which stopped twice after
routing on ECO results (four `scan_enable` pins over the slew limit, then
18 register clock pins over 150 ps at tt) and was started again in the
same folder after each ECO fix; the stages up to detailed routing ran once
(runs/route-8.rst). `check-ihp`, `check-reset-x`, `check-layout-final` (both
modes), `check-scan` and `check-records` passed in the final `make signoff`.
`make` then wrote the views into `build/ssw_engine/views/`, and
`signoff run signoff/ssw_engine.toml --release` on the same layout (commit
2439005) gave `SIGNOFF PASS ssw_engine: 30 passed`, its record check
passing against `runs/signoff.csv`, which holds signoff-8's figures.

The first layout of the gated RTL, `route-5`, met the power target but
failed hold at the SRAM inputs and clock slew; the causes (the tree
builder's long nets to the SRAM gates, and a buffer that the ECO put on one
of them after its hold repair) and the fixes, judged to global route on its
placement as route-6 and route-7, are in runs/route-5.rst.

## Release 1.0

Release 1.0 is the layout of the closing run `route-4`, signed off in
`signoff-4` (SIGNOFF PASS, 29 checks, nothing pending) at commit 54143e3,
with the flow and documents as of commit 4fb220b. `git checkout 4fb220b`
and `make signoff` rebuild it, within the netlist differences that
synthesis leaves from run to run (see Building and testing). Its views predate the antenna areas in the
LEF abstract and the fixed chain ends. `signoff run
signoff/ssw_engine.toml --release` on the same layout (commit e3544b5) gave
`SIGNOFF PASS ssw_engine: 30 passed`, its figures within 2% of
runs/signoff.csv.
The hand-off views come from `make` on the same build
(`build/ssw_engine/views/`): GDS, LEF abstract, Liberty and SPEF at ss and
ff, netlists with and without supply pins, SDC per mode and the IHP
reference netlist. doc/integration.rst is written for the integrator; the
points to read first:

- The block has no metal fill, and its abstract obstructs every layer over
  the outline, so the chip routes around it and fills it with the die.
- `core_clk` and `apb_pclk` must reach their pins in phase in shift, where
  the tester drives both from one source at 50 ns; in functional operation
  they are asynchronous.
- SRAM timing and power rest on the kit's only, typical Liberty view (10%
  derate), and must be checked again when corner views exist.
- The Liberty models cover the port paths at ss and ff in the functional
  mode only; shift timing and anything inside the block need the netlist,
  the SPEF and the SDC of the mode.

## RTL freeze

Release 1.0 froze the RTL at commit cf1488c. Release 1.1 changes it for
power, on the evidence of signoff-4's power run (specification, Power): clock
gates on the seven SRAMs, on the delay line, the correlators and the peak
around the crossing windows in `TRACK`, and on the configuration and
coefficient registers. The plan was reviewed before the RTL was written
(doc/design_review.rst, PR1 to PR6). The RTL is frozen again at commit
5ea8f44; later commits change the flow, the checks and the documents, not
`rtl/`. From here an RTL change needs a reason from a report, a review
finding or a failing test.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make -j3 ci THREADS=8

It runs the model's unit tests, `signoff run signoff/ssw_engine.toml --only
lock,design,bench,coverage,mutants`, the known-miss check
`check-known-misses` (Open items), the flow from synthesis through global
placement and scan stitching (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan and scan check `flow/sky130/check_layout.tcl`, and `signoff run
--early` on the stitched database. The function checks and the known-miss
check need only the sources and the SRAM abstracts, so `-j3` runs them
beside synthesis, and the stitched check beside the early sign-off. The
known-miss check builds its bench with Verilator on 2 threads
(`KNOWN_MISS_THREADS`) and then runs it in under a second. On commit
ed10d42 the target took 133 s in all, beside other runs at a load average
of about 17. CI pins 8 threads, the count of
the release runs, because a layout repeats exactly only at a fixed thread
count. A plain `make ci` runs the same checks one after the other.

CI aims at 20 minutes and takes about 26 (a clean clone with an empty HOME
on commit a8603a2, beside other runs at a load average of 2 to 11 on 15
cores: 1,543 s). Global placement alone takes about 22 of them, and for all
but about 2 minutes it runs on one thread, in the resizer's repair within
its two timing-driven passes. More threads or more steps side by side
cannot bring CI within the aim. The timing-driven passes and the SRAM
pin-edge rows are what keep the placed design within the setup target.

| Step | `make ci`, commit 4fb220b | `make -j3 ci`, commit a8603a2 |
|---|---|---|
| Model unit tests | 1 s | 1 s, beside synthesis |
| Function checks | 147 s | 140 s, beside synthesis |
| Synthesis | 136 s | 133 s |
| Floorplan, power grid, scan flops | 18 s | 16 s |
| Global placement | 1,422 s | 1,298 s |
| Scan stitching | 7 s | 6 s |
| Stitched check | 2 s | 3 s, beside the early sign-off |
| Early sign-off | 88 s | 88 s |
| Whole run | 1,821 s | 1,543 s |
| Load average during the run | 2 to 13 | 2 to 11 |

Both runs were at 8 threads. Global placement follows the load of the
other runs on the machine more than the thread count. Run again at 4 threads
from the first run's scan-flop database, at a load average of 2 to 7, it
took 1,140 s and wrote a database identical to the one written at 8. The
same `.ci/run` from clean clones with an empty HOME took 1,665 s on commit
ed5a818 and 1,606 s on fe33e5d, beside other runs, and passed both times;
on 2439005, beside the release sign-off, it took 1,324 s and passed, on
ee939b2, beside release 1.2's run, 1,513 s, and on c575189, beside a trial
run, 1,630 s, passing both times, and on 84e7134, beside route-13's run and
a trial, 1,806 s, and on 391b4e6, beside route-13's sign-off and a trial,
1,719 s, passing both times, and on 683e2f4, beside route-15's release
sign-off and a trial at a load average of up to 23, 1,750 s, and on
85bde4f, with no other run on the machine, 1,826 s, passing both times.

Synthesis repeats. Up to release 1.1 it did not: Yosys's `splitnets` made
its new single-bit wires in the order of the old wires' memory addresses,
which change from run to run, so the `insbuf` buffers after it (the 32 on
the peak's numerator digits among them) came out in a different order in
each run. Dumps after every step of the synthesis script of two runs were
identical up to `abc` and first differed after `splitnets`.
`flow/sky130/synth.tcl` now sorts the design after `splitnets` (5b68c19),
and synthesis takes `THREADS` threads rather than one per core. Four clean
syntheses in one checkout at 1 and 2 threads gave the same netlist (md5
b7ef9c34597ef24f49835cebd1042379); without the fix two gave 43efe5df and
73f6c82e. The netlist's source attributes hold the checkout's path, so `make
synth-checksum` leaves them out: those four runs and release 1.2's runs
`route-10`, `route-11`, `route-13`, `route-14` and `route-15`, each in
another checkout at 8 threads, all give
8366ecc364f10854ff5e1a398e4ef0f6, with 45,869 cells. The layout stages,
which repeat from one netlist at a fixed thread count, therefore start from
the same netlist in every clean checkout.

`make` builds the hand-off views in `build/ssw_engine/views/` from a clean
checkout: the GDS, the LEF abstract, a Liberty timing model and a SPEF for
the slow and the fast corner, the netlist (with and without supply pins),
the SDC of each mode, and the IHP reference netlist. `make signoff` builds
the layout to GDS and runs the project's own checks on it and then the
sign-off command in both modes at every corner; it fails if any of them
fails.

The layout stages are the project's own Tcl in `flow/sky130/`, each saving a
database in `build/ssw_engine/`: `2_floorplan`, `3_power_grid`, `4_scan`
(scan flops), `5_global_place` (the SRAMs' read-data registers and pin
drivers held at the pin edges), `6_scan_chains` (eight chains stitched by
placement), `6_fanout` (buffer trees for `scan_enable` and the two large
resets), `7_placed`, `8_cts` (clock trees, each gate's branch rebuilt below the
gate, the gates' and the fit's branches hung on the register tree, clock
slew repair, leaf balancing, repair at both corners), `9_global_route` (port buffers, routing, repair,
antennas), `10_routed` (detailed routing on met1 to met4, antenna rounds,
filler), `11_eco`, `12_eco` and `13_eco` (a gate's branch that came late
as a whole mended, the clock leaves balanced again, within 0.2 ns and in
the last round within 0.1 ns, slew, capacitance and register clock-pin
slew mended first, then setup and hold, on the extracted parasitics of each
corner, routing again only the changed nets; the last round stops on any
slew or capacitance over its limit at ss), `final` (no metal fill, see the
specification's Layout section), then `final.gds` by KLayout. Every stage
follows the checksums of its own inputs, so a fresh checkout with an old
`build/` redoes only what changed. Run them with `make gds THREADS=8`;
results repeat from the same netlist at a fixed thread count.

The project's own checks, each with a target that feeds it a bad input and
expects it to fail:

| Check | Target | Failing-input target |
|---|---|---|
| Floorplan, keep-outs, pin sides, chains and synchronizer order on the stitched database (in CI) | `check-stitched` | `check-stitched-negative` |
| Scan shift through every chain (Icarus, cell models) | `check-scan` | `check-scan-negative` |
| No control output unknown after reset (Icarus, four-state, synthesized netlist) | `check-reset-x` | `check-reset-x-negative` |
| Utilization, `core_clk` skew (at most 0.40 ns at ss, designed-late registers apart) and mean insertion (at most 4.0 ns), the fit registers' offset (0.3 to 0.5 ns), hold cells (at most 100) and hold slack (at least 0.05 ns at each corner), port-register offsets, clock-pin slew, each SRAM's clock pin and read-data registers below one gate, SRAM input slew by pin group, lockup-latch setup and hold in shift | `check-layout-final` | `check-layout-final-negative` |
| Gated RTL against the release 1.0 RTL, every output and crossing in every cycle of every bench run and the `sparse` case | `check-gating` | `check-gating-negative` |
| The carried-`Sia` miss of the frozen RTL still fails exactly as documented, and nothing else fails (Verilator, `tests/cases/known_miss`, in CI) | `check-known-misses` | `check-known-misses-negative` |
| IHP reference maps every instance | `check-ihp` | `check-ihp-negative` |
| Workload records identical on the IHP netlist and the sky130 layout netlist | `check-records` | `check-records-negative` |

The sky130 SRAMs simulate on the project's own cycle models in `tb/models/`,
written from the macros' pins and Liberty timing. Every simulation uses them:
the sign-off's bench, coverage, mutant and gate runs through `[[macro]]
model`, and `check-records`, `check-reset-x` and `check-scan`. A model also
prints BENCH FAIL when a port 0 pin changes within 0.5 ns of a rising clock
edge, which in a zero-delay run only an asynchronous path can do. The kit's
OpenRAM models print a line at every access unless their `VERBOSE` parameter
is 0, and nothing can set it in the Verilator runs of `check-records`: the
layout netlist from OpenROAD carries no parameters, and Verilator takes no
hierarchical defparam.

Tools, all used where they are installed: the `signoff` command (the
project's sign-off; only SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3 with NumPy, and the sky130A and IHP SG13G2 kits in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, power grid |
| `rtl/` | SystemVerilog, one module per file; `rtl/kit/sky130` and `rtl/kit/ihp` hold the SRAM and clock-gate wrappers |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model unit tests and the failing-input tests; `tests/cases` are generated by `model/gen_cases.py` |
| `tb/` | top-level testbench, SRAM models, and the benches of the scan, reset and record checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the shared interface file |
| `flow/` | ORFS synthesis settings (sky130hd, IHP), the layout stages and the checks in Tcl |
| `signoff/` | sign-off configuration, the locked limits, the grid's feed points and the pending list |
| `runs/` | run table, run records, `signoff.csv` and the layout picture |

## Open items

- Release 1.2's fit registers are 0.301 ns after the mean at the earliest,
  1 ps inside their bound (route-15): the ECO corrected the fit by whole
  delay cells, and the third round had none short enough. A tuning that
  timed the fit's arrangements in place was tried and missed once routed
  (Release 1.2), so another layout of this flow may miss the bound; a
  correction that holds once routed needs the new wires extracted, for
  example a fourth round that only measures and mends the fit.
- The review of the tree's plan (doc/design_review.rst, CR1 to CR10) came
  before route-10. The gate branches built by the flow (40ec5aa, 7737549),
  the ECO's mending of late branches (7737549, 4452fcd), the third ECO
  round (d73a3ad), the fit's delay swap (391b4e6) and the leaf sizing
  (9be6fe0) came after it and have not been reviewed by it; they rest on
  the trials of runs/route-12.rst and on the release runs route-13 to
  route-15.
- No non-default rule and no early routing of the clock nets was tried; the
  tree nets route with the router's default rules on met1 to met4.
- The clock tree stage's slew repair reads slews once (a second pass in the
  same session read stale slews in route-6's trial).
- Mutants: in signoff-8, signoff-10 and signoff-13 two survive, 29 of 30 and 19 of 20
  caught (the bars are met): the fit reciprocal's exponent register
  without reset (it loads a value held at its reset value during reset,
  before any reader uses it), and the first-mark condition of the burst's
  spiral number stuck true (it only reloads the value already held unless
  a burst's first window is passed, which needs a spacing outside the
  specification's limits). Both were argued equivalent in release 1.0.
  Seeds 2 and 3 drew nine other survivors in existing logic
  (doc/design_review.rst, PR4). The two cases of `tests/cases/limits`,
  with the smallest and the largest half width, run as the bench's twelfth
  run (`+test=missed +cases=tests/cases/limits`) and catch five of them:
  the sequencer's `window_open` inverted, the peak's held offset loaded in
  every cycle but the close, the negative `Sa` saturation constant, a
  select of the sync correlator's tap 1 and a bit of row 3 of the offset
  product. The bench now has the twelve runs that the sign-off allows. No
  case of the locked bench can show the other four. `u_access_reset`'s
  bypass input stuck at 0 acts only with `test_mode` high, which the bench
  never sets (in shift it would hold the access-reset flops in reset, but
  the scan check runs on the netlist, not on mutants). The other three
  change no output in any use that the interface allows: the bank 1
  amplitude-position macro kept selected only repeats its last access at
  idle edges, because its arbiter's access registers change only with a
  request, so it writes the same word again or reads a word that nothing
  takes; `apb_pslverr` set in the slave's idle cycles never reaches the
  last cycle of an access, the only cycle in which the interface gives it
  a meaning; and the bridge's write data loaded in every cycle but the
  setup edge equals `apb_pwdata` from the edge at which the request rises,
  since APB3 holds the data through the transfer. With the new run, the
  sign-off's mutant check on 090c9e1 caught 29 of 30 and 19 of 20 at the
  default seed (as before), 28 and 20 at seed 2 (before: 28 and 18) and 29
  and 19 at seed 3 (before: 26 and 19). Writing the narrow case showed the
  RTL fault of the next item, which the case avoids.
- The frozen RTL has an open functional miss. With a half width `H` of 1,
  a burst whose first window has its inner positions and its right guard
  in one core cycle (`E(j, 0)` = 1 mod 4) gets the previous burst's `Sia`
  added to its own. Its position is then wrong, and with it its ampos
  record, its correction and the learned RRO entry written from it. Its
  time is right. The cause is the register
  `weighted_amplitude_total <= crossing_accept ? amplitude_sum : sum_ia;`
  in `rtl/ssw_fit.sv`: at that window's close it takes `sum_ia`, directly
  or as row 6 of the amplitude tree, as it stood before `burst_start`
  cleared it. The narrow case of `tests/cases/limits` showed it with a
  spiral spacing of 3,157 instead of 3,158, and keeps every burst off that
  alignment. The RTL is frozen for this release, so the fault is not
  fixed. The sign-off's bench does not carry a case of it, because with the
  RTL frozen such a run could only fail, and the bench already has the
  twelve runs that the sign-off allows.
  `tests/cases/known_miss/missed` holds the alignment (spacing 1,109, the
  third spiral at `E(j, 0)` = 1 mod 4), and `make check-known-misses`,
  part of `make ci`, shows it: the target passes while the bench fails on
  that burst alone (correction 2, the ampos record of spiral 0 and learned
  entry 0) and prints `KNOWN MISS PRESENT`. It fails if the bench passes,
  and the case must then move into the bench's runs.
- Paths through the SRAMs rest on their only, typical Liberty view with a
  10% derate, and are estimates. The SRAM input pins are held to the
  design-wide 0.75 ns, and their setup at those slews is extrapolated from
  tables that stop near 0.04 ns.
- The block carries no metal fill by decision (specification, Layout), and
  density is left to the chip's fill and DRC.
- The ECO mends slew and capacitance by upsizing drivers on the extraction,
  because the repair command could not be run on extracted and estimated
  parasitics together (runs/eco-1.rst); a net that upsizing cannot mend
  gets buffers midway to its loads or at the centres of their halves, whose
  wire no extraction sees until the next round or the electrical check. An
  incremental ECO route that stops on a pin without access point (DRT-1231,
  on reset pins of nets it was not given in route-3 and route-5) is run
  again with those pins' nets routed afresh, up to three times, and then
  with every net routed afresh; route-8 did not meet it, each of
  route-10's and route-11's rounds met it once and passed on the second
  try, and so did route-13's first round and route-14's first and third.
  With the leaf sizing, route-15's first round met it three times and
  routed every net afresh (43 minutes), its second passed on the third try
  and its third on the second. The pins are reset pins of flops that no
  resized cell abuts (read on route-12's trial database); why the router
  finds no access to them after an ECO was not found.
- The stitcher fixes the chain ends (every chain ends on core_clk, and
  chain 5 starts with the APB flops), and the shift constraints and the
  sign-off configuration name those fixed ports. Route-4 was stitched
  before that, with chain 5 ending on an APB flop, so these constraints
  hold for route-5 and later layouts, not for route-4's database or the
  release 1.0 views.
- CI takes 22 to 30 minutes against its 20-minute aim (1,513 s on
  ee939b2, 1,630 s on c575189, 1,806 s on 84e7134, 1,719 s on 391b4e6 and 1,750 s on 683e2f4 beside other runs, 1,826 s on 85bde4f alone), most of it in global placement's single-threaded repair
  (Building and testing).
