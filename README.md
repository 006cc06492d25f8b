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

**Status: SIGNOFF PASS.** The closing run, `make signoff` from a clean clone
into an empty build folder (`route-4` and its sign-off `signoff-4`: synthesis
to detailed route at commit 4c0db7c, ECO, final stage and GDS at d9e631b,
sign-off and the project's checks at 54143e3), passed all 29 checks of the
sign-off command in both modes at every corner, with nothing pending
(`signoff/pending` is empty). In the same run `check-ihp`, `check-reset-x`,
`check-scan` and `check-records` passed; `check-layout-final` stopped on a
constraint query that matched a diode, was fixed in the shift constraints
alone (e3544b5, no change to any path's timing) and passed when run again
on the same layout. The run was split in two steps and is recorded in
runs/route-4.rst.

## Targets and results

| Target (specification) | Result | Run, commit | State |
|---|---|---|---|
| 4 samples per core cycle, sustained | 4.000, also on the final netlist | `signoff-4`, 54143e3 | met |
| Latency at most 16 core cycles | 16 in every run | `signoff-4`, 54143e3 | met |
| Bench, coverage (90% lines and branches), mutants | all pass; 3 mutants survive, each argued equivalent (see below) | `signoff-4`, 54143e3 | met |
| About 37,000 cells | 45,717 synthesized cells and 7 SRAMs (16 sync taps); by unit in the specification's Size section | `route-4`, 4c0db7c | planned size corrected |
| 1.6:1 outline at 44% starting utilization, die at most 5,420,000 um2 | 2941.95 x 1838.72 um (5,409,422 um2), 44.0% | `route-4`, 4c0db7c | met |
| Placed setup within 5% of the period (WNS >= -0.67 ns) | +0.201 ns | `route-4`, 4c0db7c | met |
| Setup at ss, 13.333 ns, extracted, 5% OCV, 0.4 ns uncertainty, both modes | +0.211 ns worst | `signoff-4`, 54143e3 | met |
| Hold at every corner, both modes | +0.074 ns worst | `signoff-4`, 54143e3 | met |
| Port budgets and port-register skew | pass (worst offset 0.25 ns) | `signoff-4`; `check-layout-final` | met |
| Clock trees: insertion, skew, clock-pin slew | core_clk 3.45 / 3.67 / 3.94 ns at ss, skew 0.49 ns over registers and SRAM clock pins (1.02 in route-1); clock pins at most 0.61 ns at ss | `check-layout-final`, route-4 | met; the skew misses the flow's own 0.4 ns aim by 0.09 ns |
| Slew, capacitance, fanout | no pin over its limit; SRAM input pins at most 0.64 ns at ss | `signoff-4`; `check-layout-final` | met |
| Static IR drop at most 3%, fed at the met5 strap ends west and east | 0.34% (6.1 mV) | `signoff-4`, 54143e3 | met |
| Power on the workload | 92.9 mW as signed off, which adds the limits' 5 mW to each of the 7 SRAMs (35.0 mW); 57.9 mW from the Liberty views (clock 12.5 mW, SRAMs 14.0 mW) | `signoff-4`, 54143e3 | measured |
| Antennas, routing DRC, opens and shorts | pass | `signoff-4`, 54143e3 | met |
| DRC and LVS on the GDS | pass (SRAMs as the kit's black boxes; no metal fill, density left to the chip) | `signoff-4`, 54143e3 | met |
| Scan: 8 chains, one domain change through a lockup latch | shift simulation passes through every chain; lockup latch hold +0.289 ns at ff in shift | `check-scan`, `check-layout-final`, route-4 | met |
| No control output unknown after reset | pass (synthesized netlist, Icarus) | `check-reset-x`, route-4 | met |
| IHP reference maps every instance | 71,338 instances, 7 IHP SRAMs | `check-ihp`, route-4 | met |
| Records bit-identical on the IHP netlist and the sky130 routed netlist | 92 lines identical, 14 records and 14 corrections | `check-records`, route-4 | met |

Figures from the RTL rest on the project's SRAM models and bench.
Every timing figure rests on the SRAMs' only Liberty view (typical, 1.8 V,
25 C, with a 10% derate), so paths through the SRAMs are estimates. That
view gives a 512x32 macro 2.09 mW on the workload and the 256x32 1.45 mW,
nearly all of it clock-pin energy on every `core_clk` edge, selected or not.
The sign-off adds the 5 mW per SRAM that the limits set for static IR drop,
so its power figure and its IR analysis take each SRAM at about 7 mW, and
the 0.34% drop is on the safe side of the specification's 5 mW.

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
took 1,140 s and wrote a database identical to the one written at 8.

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
| Utilization, clock insertion and skew (with the SRAM clock pins against the 0.4 ns aim), port-register offsets, clock-pin slew, SRAM input slew by pin group, lockup-latch setup and hold in shift | `check-layout-final` | `check-layout-final-negative` |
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

- Three mutants survive (the bars are met). Each is equivalent as far as the
  bench can show: the peak's Booth-digit register and the fit reciprocal's
  exponent register without reset (each loads a value held at its reset
  value during reset, on every edge, before any reader uses it), and the
  first-mark condition of the burst's spiral number stuck true (it only
  reloads the value already held unless a burst's first window is passed,
  which needs a spacing outside the specification's limits).
- Paths through the SRAMs rest on their only, typical Liberty view with a
  10% derate, and are estimates. The SRAM input pins are held to the
  design-wide 0.75 ns, and their setup at those slews is extrapolated from
  tables that stop near 0.04 ns.
- The block carries no metal fill by decision (specification, Layout), and
  density is left to the chip's fill and DRC.
- The ECO mends slew and capacitance by upsizing drivers on the extraction,
  because the repair command could not be run on extracted and estimated
  parasitics together (runs/eco-1.rst); a net that upsizing cannot mend
  gets a buffer whose wire no extraction sees until the next round. An
  incremental ECO route that stops on a pin without access point
  (DRT-1231, seen on route-3's database) is run again with every net routed
  afresh; route-4 did not need it.
- The core_clk skew is 0.49 ns at ss, 0.09 ns over the flow's 0.4 ns aim:
  the balancing works on the placement estimate (runs/route-4.rst).
- The stitcher fixes the chain ends (every chain ends on core_clk, and
  chain 5 starts with the APB flops), and the shift constraints and the
  sign-off configuration name those fixed ports. Route-4 was stitched
  before that, with chain 5 ending on an APB flop, so these constraints
  hold for a layout stitched again from global placement onwards, not for
  route-4's database.
