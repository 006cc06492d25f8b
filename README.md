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

The picture is the GDS of the closing run `route-4` (commit e3544b5, RTL
cf1488c), drawn by KLayout (`make picture`): the seven SRAMs in two rows
along the north and south core edges with their pins towards the middle
band, their read-data registers and pin drivers in rows along those edges,
the logic in the middle band, samples entering on the west edge and the
servo link leaving on the east edge.

**Status: release 1.0 is signed off (SIGNOFF PASS); release 1.1 is not.**
Release 1.0 is the layout of `route-4` (see Release 1.0). Release 1.1 adds
clock gating for workload power, and its first layout, `route-5` (RTL
5ea8f44, flow 44ecd8d), meets the power target: 68.07 mW as signed off
against 75 mW, with the cells' and SRAMs' own Liberty power down from 57.87
to 33.07 mW. Its sign-off `signoff-5` fails three checks, which stand in
`signoff/pending` with their figures: hold at 45 to 60 SRAM input pins
(-0.139 ns at ss), slew on one clock net to three SRAM gates (37 pins,
1.174 ns against 0.75 ns), and clock-pin slew at tt (97 pins over 150 ps).
The causes, and the clock tree's fixes taken to global route in route-6,
are in runs/route-5.rst. The picture above is release 1.0's layout.

## Targets and results

Release 1.0 figures are from `route-4` and `signoff-4` (layout 4c0db7c and
d9e631b, sign-off 54143e3); release 1.1 figures from `route-5` and
`signoff-5` (layout 5ea8f44 and 44ecd8d, sign-off 44ecd8d, with the shift
constraint fix of ed5a818 for hold). The state is release 1.1's.

| Target (specification) | Release 1.0 | Release 1.1 (route-5) | State in 1.1 |
|---|---|---|---|
| 4 samples per core cycle, sustained | 4.000, also on the final netlist | 4.000, also on the final netlist | met |
| Latency at most 16 core cycles | 16 in every run | 16 in every run | met |
| Bench, coverage (90% lines and branches), mutants | all pass | all pass (locked bench) | met |
| Power on the workload, sign-off `power_mw` at most 75 mW | 92.87 mW | 68.07 mW | met |
| Power, the cells' and SRAMs' own Liberty power (the rest is 5 mW per SRAM from the limits) | 57.87 mW: clock network 12.6, sequential 13.5, combinational 17.8, SRAMs 14.0 | 33.07 mW: clock network 9.8, sequential 9.6, combinational 13.6, SRAMs 0.2 | measured |
| About 37,000 cells | 45,717 synthesized cells and 7 SRAMs | 45,862 and 7 SRAMs, 16 clock gates | planned size corrected |
| 1.6:1 outline at 44% starting utilization, die at most 5,420,000 um2 | 2941.95 x 1838.72 um (5,409,422 um2), 44.0% | the same | met |
| Placed setup within 5% of the period (WNS >= -0.67 ns) | +0.201 ns | +0.290 ns | met |
| Setup at ss, 13.333 ns, extracted, 5% OCV, 0.4 ns uncertainty, both modes | +0.211 ns | +0.086 ns | met |
| Hold at every corner, both modes | +0.074 ns | -0.139 ns at ss, 45 to 60 SRAM input pins | open (pending) |
| Port budgets and port-register skew | pass (worst offset 0.25 ns) | pass (worst offset 0.28 ns) | met |
| Clock trees: insertion, skew, clock-pin slew | core_clk 3.45 / 3.67 / 3.94 ns at ss, skew 0.49 ns; clock pins pass | core_clk 5.05 / 5.58 / 6.27 ns at ss, skew 1.22 ns; 97 clock pins over 150 ps at tt | open (pending) |
| Slew, capacitance, fanout | no pin over its limit | 37 pins of one clock net over 0.75 ns (1.174 ns) | open (pending) |
| Static IR drop at most 3%, fed at the met5 strap ends west and east | 0.34% (6.1 mV) | 0.25% (4.4 mV) | met |
| Antennas, routing DRC, opens and shorts | pass | pass | met |
| DRC and LVS on the GDS | pass (SRAMs as the kit's black boxes; no metal fill) | pass | met |
| Scan: 8 chains, one domain change through a lockup latch | shift simulation passes | shift simulation passes, 799 cycles; every chain ends on core_clk | met |
| No control output unknown after reset | pass | pass | met |
| IHP reference maps every instance | 71,338 instances, 7 IHP SRAMs | 71,812 instances, 7 IHP SRAMs | met |
| Records bit-identical on the IHP netlist and the sky130 routed netlist | 92 lines identical | 92 lines identical, 14 records and 14 corrections | met |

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

## Release 1.1

Release 1.1 cuts the workload power, on the evidence of signoff-4's power
run (specification, Power). Its RTL (5ea8f44) puts a clock gate in front of
each SRAM, open only for an access and the edge after it; gates the delay
line, the two correlators and the peak in `TRACK` around each crossing
window, each with its own lead and drain from the sequencer; and gates the
configuration and coefficient registers on their writes. Every gate's test
enable is `scan_enable`. The plan was reviewed before the RTL was written
(doc/design_review.rst, PR1 to PR6), and the clock tree was rebuilt with
clkbuf_8 leaves and designed skew at the fit's products.

The findings on release 1.0 were fixed first: the sky130 SRAM models are
the project's own (c7041b3), the stitcher fixes every chain's end
(25163e4, fce954a), the LEF abstract carries antenna areas (250dbc5), CI
runs its independent steps side by side (a8603a2; still over its aim, see
Building and testing), and the power figures name both the sign-off's and
the Liberty views' totals (3f4e66e).

`route-5` is the release run: a clean clone at 5ea8f44 into an empty build
folder, `make signoff THREADS=8 SIGNOFF_ARGS=--record`. It stopped twice at
the electrical check, the second time after the ECO's DRT-1231 fix
(44ecd8d), and the sign-off then ran on that layout as it stood
(runs/route-5.rst). The workload power, 68.07 mW, meets the 75 mW target,
and the records, scan, reset, IHP, DRC, LVS, IR and power checks pass. Hold
at the SRAM inputs, one clock net's slew and the clock-pin slew at tt do
not, so release 1.1 is not signed off: no views were written from it and
`signoff run --release` was not run. `runs/signoff.csv` still holds
release 1.0's figures.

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
lock,design,bench,coverage,mutants`, the flow from synthesis through global
placement and scan stitching (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan and scan check `flow/sky130/check_layout.tcl`, and `signoff run
--early` on the stitched database. The function checks need only the sources
and the SRAM abstracts, so `-j3` runs them beside synthesis, and the
stitched check beside the early sign-off. CI pins 8 threads, the count of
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
ed5a818 and 1,606 s on fe33e5d, beside other runs, and passed both times.

The two runs' layouts differ, because Yosys does not write exactly the same
netlist every time. Four syntheses in one checkout, with and without `-j3`,
gave the 32 buffers on the peak's numerator digits in three different
orders, with the same cells. A layout therefore repeats exactly only from
the same netlist and at the same thread count.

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
resets), `7_placed`, `8_cts` (clock trees with designed skew, repair at both
corners), `9_global_route` (port buffers, routing, repair, antennas),
`10_routed` (detailed routing on met1 to met4, antenna rounds, filler),
`11_eco` and `12_eco` (repair on the extracted parasitics of each corner,
routing again only the changed nets; the second round stops on any slew or
capacitance over its limit at ss), `final` (no metal fill, see the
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
| Utilization, clock insertion and skew (with the SRAM clock pins against the 0.4 ns aim, designed-late registers apart), port-register offsets, clock-pin slew, each SRAM's clock pin and read-data registers below one gate, SRAM input slew by pin group, lockup-latch setup and hold in shift | `check-layout-final` | `check-layout-final-negative` |
| Gated RTL against the release 1.0 RTL, every output and crossing in every cycle of every bench run and the `sparse` case | `check-gating` | `check-gating-negative` |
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

- Release 1.1 is not signed off. `signoff/pending` lists route-5's misses:
  hold at 45 to 60 SRAM input pins (-0.139 ns at ss), whose gated macro
  clock comes later than the arbiters' pin registers; slew on one clock net
  that the tree builder ran 2.1 mm along the north SRAM row to three SRAM
  gates (it clusters clock gates as macro sinks up to 1,366 um apart); and
  97 register clock pins over the sign-off's 150 ps at tt, most likely from
  the clkbuf_8 leaves. `check-layout-final` fails on the same clock net.
  The clock tree's fixes (gates clustered within 200 um, clkbuf_16 leaves)
  are in commit 1f798d5 and were taken to global route on route-5's
  placement (route-6: hold +0.028 ns there instead of -0.256, 245 clock
  delay cells instead of 465); hold margin at the SRAM input pins is not
  written yet. The next step is a whole `make signoff` of 1f798d5 or later
  from a clean clone (runs/route-5.rst).
- The core_clk tree of route-5 has 5.6 ns of mean insertion and 1.22 ns of
  skew at ss (release 1.0: 3.7 and 0.49), 491 clock delay cells and 590
  hold buffers; the tree builder's delay buffers that match the register
  tree to the gates' branch add about 0.9 ns.
- Mutants: in signoff-5 two survive, 29 of 30 and 19 of 20 caught (the bars
  are met): the fit reciprocal's exponent register without reset (it loads
  a value held at its reset value during reset, before any reader uses it),
  and the first-mark condition of the burst's spiral number stuck true (it
  only reloads the value already held unless a burst's first window is
  passed, which needs a spacing outside the specification's limits). Both
  were argued equivalent in release 1.0. Seeds 2 and 3 drew other
  survivors in existing logic (doc/design_review.rst, PR4); the better tests
  proposed for them are not written yet.
- Paths through the SRAMs rest on their only, typical Liberty view with a
  10% derate, and are estimates. The SRAM input pins are held to the
  design-wide 0.75 ns, and their setup at those slews is extrapolated from
  tables that stop near 0.04 ns.
- The block carries no metal fill by decision (specification, Layout), and
  density is left to the chip's fill and DRC.
- The ECO mends slew and capacitance by upsizing drivers on the extraction,
  because the repair command could not be run on extracted and estimated
  parasitics together (runs/eco-1.rst); a net that upsizing cannot mend
  gets a buffer whose wire no extraction sees until the next round, and on
  a clock net (route-5) that buffer is a buf_8 rather than a clock buffer.
  An incremental ECO route that stops on a pin without access point
  (DRT-1231, on reset pins of nets it was not given in route-3 and in both
  of route-5's rounds) is run again with those pins' nets routed afresh, up
  to three times, and then with every net routed afresh.
- The stitcher fixes the chain ends (every chain ends on core_clk, and
  chain 5 starts with the APB flops), and the shift constraints and the
  sign-off configuration name those fixed ports. Route-4 was stitched
  before that, with chain 5 ending on an APB flop, so these constraints
  hold for route-5 and later layouts, not for route-4's database or the
  release 1.0 views.
- CI takes about 26 minutes against its 20-minute aim, 22 of them in global
  placement's single-threaded repair (Building and testing).
- Synthesis does not write exactly the same netlist every time (the order
  of 32 buffers in the peak), so a layout repeats exactly only from the
  same netlist at the same thread count.
