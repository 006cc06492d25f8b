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

The picture is the GDS of `route-15` (release 1.2); release 1.3's, after
the ECO, is [runs/ssw_engine_eco1_layout.png](runs/ssw_engine_eco1_layout.png)
(`route-21`). The seven SRAMs lie
along the north and south edges, samples enter on the west edge, and the
servo link leaves on the east edge.

## Status

**Release 1.2 is signed off.** Its release run `route-15`, one
uninterrupted `make signoff` from a clean clone of 9be6fe0, gave `SIGNOFF
PASS ssw_engine: 29 passed` (`signoff-15`) with every project check
passing, and `signoff run --release` gave 30 passed after the pending list
was emptied (683e2f4). Runs are in [runs/README.rst](runs/README.rst), and
how each release came about in [runs/history.rst](runs/history.rst).

**Release 1.3 is signed off.** It adds three RTL fixes to release 1.2's
final database by functional ECO (specification, Functional ECO): every
burst starts from `Sia` of zero in the fit, clearing `enable` keeps the
active record bank so that the completed bank is never written again, and a
disable finishes or drops a burst's record, learned entry and correction
together. The RTL and bench changes are patches in `eco/`, applied to a
copy by `make eco1-sources`. The patched bench passes on the patched copy
and fails on the frozen RTL exactly where the patches change it
(`check-eco1-bench-frozen`). Its release run `route-21`
([runs/route-21.rst](runs/route-21.rst), 29098dc) added 434 cone cells
for 91 changed registers to route-16's release 1.2 layout (rebuilt from a
clean clone and signed off again). Every stage of the ECO routes in
sessions of its own with every wire that it keeps held, and opens only the
held nets near the violations left ([runs/fix-25.rst](runs/fix-25.rst)).
Every project check of the ECO passed, the tree comparison (+3 ps mean
insertion) and the 30-minute stage time (1,756 s) among them, and the
ECO's sign-off, run again at 72f322b once the pending list was emptied,
gave `SIGNOFF PASS ssw_engine_eco1: 30 passed` (`signoff-21f`), and
`signoff run signoff/ssw_engine_eco1.toml --release` on the same layout gave
31 passed, its record check passing against `runs/signoff.csv`. The
release 1.3 views are in `build/eco1/views/` (integration notes, Release
1.3).

## Targets and results

The figures are from `route-4` and `signoff-4` (release 1.0, sign-off
54143e3), `route-8` and `signoff-8` (release 1.1) and `route-15` and
`signoff-15` (release 1.2, [runs/route-15.rst](runs/route-15.rst)), and
for 1.3 from `route-21` (29098dc) and its sign-off `signoff-21f` (72f322b,
[runs/route-21.rst](runs/route-21.rst)). Releases 1.2 and 1.3 meet every
target. The last seven rows are release 1.2's clock tree targets.

| Target (specification) | 1.0 (route-4) | 1.1 (route-8) | 1.2 (route-15) | 1.3 (route-21) |
|---|---|---|---|---|
| 4 samples per core cycle, sustained | 4.000, also on the final netlist | 4.000, also on the final netlist | 4.000, also on the final netlist | 4.000, also on the final netlist |
| Latency at most 16 core cycles | 16 in every run | 16 in every run | 16 in every run | 16 in every run |
| Bench, coverage (90% lines and branches), mutants | all pass | all pass (locked bench); 98.2% lines, 95.6% branches; mutants 29 of 30, 19 of 20 | all pass (locked bench, twelfth run on `tests/cases/limits`); 98.4% lines, 95.8% branches; mutants 29 of 30, 19 of 20 | all pass on the patched copy, with the re-enable and disable-sweep tests; 98.4% lines, 95.8% branches; mutants 29 of 30, 19 of 20 |
| Sign-off `power_mw` on the workload at most 75 mW | 92.87 mW | 67.57 mW | 65.86 mW | 65.92 mW |
| Liberty power of the cells and SRAMs (the sign-off adds 5 mW per SRAM) | 57.87 mW: clock network 12.6, sequential 13.5, combinational 17.8, SRAMs 14.0 | 32.57 mW: clock network 9.4, sequential 9.5, combinational 13.4, SRAMs 0.2 | 30.86 mW: clock network 7.7, sequential 9.5, combinational 13.5, SRAMs 0.2 | 30.92 mW: clock network 7.7, sequential 9.5, combinational 13.6, SRAMs 0.2 |
| About 37,000 cells | 45,717 synthesized cells and 7 SRAMs | 45,862 and 7 SRAMs, 16 clock gates | 45,869 and 7 SRAMs, 16 clock gates | 45,941 synthesized (patched RTL) and 7 SRAMs; 552 cells added and 441 swept by the ECO |
| 1.6:1 outline at 44% starting utilization, die at most 5,420,000 um2 | 2941.95 x 1838.72 um (5,409,422 um2), 44.0% | the same | the same | the same (frozen) |
| Placed setup within 5% of the period (WNS >= -0.67 ns) | +0.201 ns | +0.290 ns | +0.320 ns | as 1.2 (the ECO does not place) |
| Setup at ss, 13.333 ns, extracted, 5% OCV, 0.4 ns uncertainty, both modes | +0.211 ns | +0.335 ns | +0.396 ns | +0.116 ns |
| Hold at every corner, both modes | +0.074 ns | +0.024 ns (ff); +0.050 tt, +0.090 ss | +0.078 ns (ff, a removal check; +0.093 hold); +0.133 tt, +0.278 ss | +0.078 ns (ff, a removal check); +0.133 tt, +0.278 ss |
| Port budgets and port-register skew | pass (worst offset 0.25 ns) | pass (worst offset 0.29 ns) | pass (worst offset 0.10 ns) | pass |
| Clock trees: insertion, skew, clock-pin slew | core_clk 3.45 / 3.67 / 3.94 ns at ss, skew 0.49 ns; clock pins pass | core_clk 4.84 / 5.19 / 6.03 ns at ss, skew 1.19 ns (0.4 ns aim missed); clock pins at most 141.6 ps at tt (limit 150) | core_clk 3.26 / 3.44 / 3.77 ns at ss, skew 0.35 ns; clock pins at most 117.1 ps at tt | core_clk 3.26 / 3.44 / 3.77 ns at ss, skew 0.35 ns; clock pins at most 117.1 ps at tt |
| Slew, capacitance, fanout | no pin over its limit | no pin over its limit (worst slew 0.57 ns at ss) | no pin over its limit (worst slew 0.59 ns at ss) | no pin over its limit (worst slew 0.59 ns at ss) |
| Static IR drop at most 3%, fed at the met5 strap ends west and east | 0.34% (6.1 mV) | 0.25% (4.4 mV) | 0.24% (4.4 mV) | 0.24% (4.4 mV) |
| Antennas, routing DRC, opens and shorts | pass | pass | pass | pass |
| DRC and LVS on the GDS | pass (SRAMs as the kit's black boxes; no metal fill) | pass | pass | pass |
| Scan: 8 chains, one domain change through a lockup latch | shift simulation passes | shift simulation passes, 799 cycles; every chain ends on core_clk | shift simulation passes, 799 cycles; every chain ends on core_clk | shift simulation passes, 799 cycles |
| No control output unknown after reset | pass | pass | pass | pass on the patched netlist |
| IHP reference maps every instance | 71,338 instances, 7 IHP SRAMs | 71,812 instances, 7 IHP SRAMs | 71,812 instances, 7 IHP SRAMs | 71,856 instances, 7 IHP SRAMs (patched RTL) |
| Records bit-identical on the IHP netlist and the sky130 routed netlist | 92 lines identical | 92 lines identical, 14 records and 14 corrections | 92 lines identical, 14 records and 14 corrections | identical (patched RTL on both) |
| `core_clk` skew at ss, every register and latch clock pin but the designed-late fit registers, at most 0.40 ns | 0.49 ns | 1.19 ns | 0.354 ns | 0.354 ns |
| `core_clk` mean insertion at ss at most 4.0 ns | 3.67 ns | 5.19 ns | 3.44 ns | 3.440 ns (+3 ps, within the ECO's 5 ps) |
| Fit registers within 0.1 ns of their planned 0.4 ns after the mean, at ss | about 0.4 ns | 0.24 to 0.64 ns | 0.301 to 0.339 ns | 0.300 to 0.338 ns |
| Hold cells in the final database at most 100 | 51 | 233 | 50 | 50 (none added or swept) |
| Hold slack at least +0.05 ns at every corner and mode | +0.074 ns | +0.024 ns | +0.078 ns (ff, a removal check; +0.093 hold) | +0.078 ns |
| Clock network Liberty power on the workload at most 8.5 mW | 12.62 mW | 9.40 mW | 7.66 mW by cell name, 7.63 in the sign-off's clock group | 7.65 mW in the sign-off's clock group |
| Sign-off `power_mw` not above release 1.1 | 92.87 mW | 67.57 mW | 65.86 mW | 65.92 mW |

Figures from the RTL rest on the project's SRAM models. Timing and SRAM
power figures rest on the SRAMs' only Liberty view (typical, 10% derate), so
they are estimates ([doc/specification.rst](doc/specification.rst), Power).

## Building and testing

`make` builds the hand-off views in `build/ssw_engine/views/` from a clean
checkout, as [doc/integration.rst](doc/integration.rst) lists them.
`make signoff` builds the layout to GDS, runs the project's own checks on
it and then the sign-off command in both modes at every corner, and fails
if any of them fails. `make gds THREADS=8` runs the layout stages alone
(specification, Flow).

The test command, which CI runs through `.ci/run`, is

    make -j3 ci THREADS=8

It runs the model's unit tests, `signoff run signoff/ssw_engine.toml --only
lock,design,bench,coverage,mutants`, the same on the ECO's configuration and
patched copy (`check-function-eco1`), `check-known-misses`, the flow from
synthesis through global placement and scan stitching (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the floorplan and scan check `check-stitched`
and `signoff run --early` on the stitched database. A plain `make ci` runs
the same steps one after the other. CI pins the release runs' 8 threads,
because a layout repeats exactly only at a fixed thread count.

The project's own checks are `check-stitched`, `check-scan`,
`check-reset-x`, `check-layout-final` (the tree's bounds among others),
`check-gating`, `check-known-misses`, `check-ihp` and `check-records`, each
with a `-negative` target that feeds it a bad input and expects it to fail
(specification, Checks).

Tools, used where they are installed: the `signoff` command (the
project's sign-off; only SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3 with NumPy, and the sky130A and IHP SG13G2 kits in `$PDK_ROOT`.

## Open items

- The fit registers are 0.301 ns after the mean at the earliest in release
  1.2 (route-15) and 0.300 ns in release 1.3 (route-21), at their bound of
  0.3 ns. The ECO edits no clock cell, but new wires beside the tree's nets
  and the clock nets that it must open (six leaf nets in route-21) move
  the registers by a few ps
  ([runs/route-21.rst](runs/route-21.rst)).
- The tree as built was reviewed after CR1 to CR10 (design review, TR1 to
  TR11): one serious finding (TR1 below) and five minor ones stay open.
- The clock nets route with the default rules on met1 to met4, and neither
  a non-default rule nor early routing was tried. The tree stage's slew
  repair reads slews once (a second pass read stale slews in route-6).
- Two mutants survive in signoff-8, signoff-10 and signoff-13 (29 of 30 and
  19 of 20 caught), both argued equivalent. Seeds 2 and 3 leave four that no
  case of the locked bench can show ([runs/history.rst](runs/history.rst),
  Mutant survivors).
- Release 1.3's ECO holds every wire that a stage keeps as special wiring
  in a route session read from DEF. The router does not check two shapes
  that it cannot move against each other, so the flow opens the held nets
  over the changed cells' own shapes from the start; but release run
  route-20 left one met3 spacing violation between a routed and a held net
  that its route session did not report, and its cause is not known
  ([runs/route-20.rst](runs/route-20.rst)). The sign-off's routing and DRC
  checks catch such a violation; route-21 had none. Route-21's stage time,
  1,756 s against 1,800, was taken beside another run's sign-off, and it
  reuses route-16's release 1.2 layout rather than one `make signoff` from
  a clean clone. The frozen RTL's three faults that the ECO fixes stay in
  release 1.2 (`check-known-misses` shows the carried-`Sia` one).
- A capture cycle that pulses both clocks in phase breaks hold from
  `apb_pclk` to `core_clk` (design review, TR1). The integration notes ask
  for one clock per capture cycle, and no constraint set times capture.
- The SRAM input pins are held to the design-wide 0.75 ns, and their setup
  there is extrapolated from tables that stop near 0.04 ns.
- The block has no metal fill by decision (specification, Layout), and
  density is left to the chip's fill and DRC.
- A buffer that the ECO adds is extracted only in the next round or the
  electrical check ([runs/eco-1.rst](runs/eco-1.rst)). The incremental
  routes lose access to reset pins through a router fault; the functional
  ECO holds every wire that it keeps, so the router rebuilds none, and both
  ECOs keep their retries ([runs/drt-1231.rst](runs/drt-1231.rst)).
- The shift constraints and the sign-off configuration name the fixed chain
  ends, so they do not hold for route-4 (chain 5 ending on an APB flop) and
  the release 1.0 views.
- CI takes 20 to 33 minutes against its 20-minute aim, most of it in global
  placement's single-threaded repair; the last two runs took 1,242 s
  (64a5777) and 1,252 s (cf73b82) ([runs/history.rst](runs/history.rst),
  CI time).
  One CI run (38d29f1) failed because the sign-off's mutant step on the
  patched copy could not start its bench ("Text file busy" inside the
  signoff command's own run). The next run, on 1c6281a, passed. The cause
  was not looked into.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; SRAM and clock-gate wrappers in `rtl/kit/sky130`, `rtl/kit/ihp` |
| `model/` | reference model and case generator (`model/gen_cases.py`) |
| `tests/` | unit and failing-input tests, cases in `tests/cases` |
| `tb/` | testbench, SRAM models, benches of the scan, reset and record checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the shared interface file |
| `flow/` | synthesis settings (sky130hd, IHP), layout stages and checks in Tcl |
| `signoff/` | sign-off configuration, locked limits, grid feed points, pending list |
| `eco/` | RTL and bench patches of release 1.3 |
| `doc/` | specification, interface, design review, integration notes, power grid |
| `runs/` | run table, run records, history, `signoff.csv`, layout picture |
