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

The picture is the GDS of run `route-1` as signed off in `signoff-2` (flow
at commit 29b7cfb, RTL cf1488c), drawn by KLayout (`make picture`): the seven SRAMs in two rows along the north and
south core edges with their read/write pins towards the middle band, the
timing-driven placement of the logic in the middle of that band, samples
entering on the west edge and the servo link leaving on the east edge.

**Status: not signed off.** The design has been taken to GDS and through the
whole sign-off in both modes at every corner. The last run (`signoff-2`,
route-1's layout with the flow at commit 29b7cfb) passes 28 checks, among
them setup and hold slack, clocks, crossings, equivalence with the RTL, the
gate-level bench, power, IR drop, routing, antennas, DRC and LVS. One fails
and stands in `signoff/pending`: `electrical`, for slew on nets that gained
antenna diodes after the ECO's last repair and one SRAM output's
capacitance.

## Targets and results

| Target (specification) | Result | Run, commit | State |
|---|---|---|---|
| 4 samples per core cycle, sustained | 4.000 (`FIGURE samples_per_cycle`), also on the final netlist | `signoff-2`, 29b7cfb | met |
| Latency at most 16 core cycles | 16 in every run | `signoff-2`, 29b7cfb | met |
| Bench, coverage (90% lines and branches), mutants | all pass; 3 mutants survive, each argued equivalent (see below) | `signoff-2`, 29b7cfb | met |
| About 37,000 cells | 45,724 synthesized (16 sync taps) | `place-6`, cf1488c | planned size corrected, see runs/synthesis-recipe.rst |
| 1.6:1 outline at 44% starting utilization | 2941.95 x 1838.72 um die, 44.0% | `place-6`, cf1488c | met |
| Placed setup within 5% of the period (WNS >= -0.67 ns) | +0.461 ns | `place-6`, cf1488c | met |
| Setup at ss, 13.333 ns, extracted, 5% OCV, 0.4 ns uncertainty, both modes | +0.404 ns worst | `signoff-2`, 29b7cfb | met |
| Hold at every corner, both modes | +0.059 ns worst | `signoff-2`, 29b7cfb | met |
| Port budgets and port-register skew | pass (worst offset 0.24 ns of 0.5 at ss, func) | `signoff-2`; `check-layout-final` | met |
| Clock trees: insertion, skew, clock-pin slew | core_clk 2.82 / 3.38 / 3.83 ns at ss, skew 1.02 ns; clock pins at most 0.62 ns at ss | `check-layout-final`, route-1 | measured; the requirements set no bound on insertion or skew |
| Static IR drop at most 3%, fed at the met5 strap ends west and east | pass | `signoff-2`, 29b7cfb | met |
| Power on the workload | 91.2 mW (SRAMs at 5 mW each) | `signoff-2`, 29b7cfb | measured |
| Slew, capacitance, fanout | 138 pins over 0.75 ns slew at ss, 3 over capacitance | `signoff-2`, 29b7cfb | open (pending) |
| Antennas, routing DRC, opens and shorts | pass | `signoff-2`, 29b7cfb | met |
| DRC and LVS on the GDS | pass (SRAMs as the kit's black boxes; density not checked) | `signoff-2`, 29b7cfb | met; in `signoff-1` both failed only on metal fill missing from the GDS |
| Scan: 8 chains, one domain change through a lockup latch | shift simulation passes through every chain | `check-scan`, route-1 | met |
| No control output unknown after reset | pass (synthesized netlist, Icarus) | `check-reset-x`, cf1488c | met |
| IHP reference maps every instance | 71,338 instances, 7 IHP SRAMs | `check-ihp`, cf1488c | met |
| Records bit-identical on the IHP netlist and the sky130 routed netlist | 92 lines identical, 14 records and 14 corrections | `check-records`, route-1 | met |

The project's checks marked route-1 ran on route-1's first final database
and GDS, which still held metal fill; the final stage run again for
`signoff-2` removed only the fill, so cells, nets and wires are the same.
`check-reset-x` and `check-ihp` read the synthesized netlists of the frozen
RTL.

Figures from the RTL rest on the kit's SRAM model and the project's bench.
Every timing figure rests on the SRAMs' only Liberty view (typical, 1.8 V,
25 C, with a 10% derate), so paths through the SRAMs are estimates.

## RTL freeze

The RTL is frozen at commit cf1488c (the peak's offset product over edges 8
and 9). The later commits change the flow, the constraints' configuration,
the bench and the documents, not `rtl/`. From here an RTL change needs a
reason from a report, a review finding or a failing test.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, `signoff run signoff/ssw_engine.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through global
placement and scan stitching (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan and scan check `flow/sky130/check_layout.tcl`, and `signoff run
--early` on the stitched database.

`make` builds the hand-off views in `build/ssw_engine/views/` from a clean
checkout: the GDS, the LEF abstract, a Liberty timing model and a SPEF for
the slow and the fast corner, the netlist (with and without supply pins),
the SDC of each mode, and the IHP reference netlist. `make signoff` builds
the layout to GDS and runs the project's own checks on it and then the
sign-off command in both modes at every corner; it fails if any of them
fails.

The layout stages are the project's own Tcl in `flow/sky130/`, each saving a
database in `build/ssw_engine/`: `2_floorplan`, `3_power_grid`, `4_scan`
(scan flops), `5_global_place`, `6_scan_chains` (eight chains stitched by
placement), `7_placed`, `8_cts` (clock trees and repair at both corners),
`9_global_route` (port buffers, routing, repair, antennas), `10_routed`
(detailed routing on met1 to met4, filler), `11_eco` (repair on the
extracted parasitics of each corner, routed again if anything changed),
`final` (metal fill), then `final.gds` by KLayout. Every stage follows the
checksums of its own inputs, so a fresh checkout with an old `build/` redoes
only what changed. Run them with `make gds THREADS=8 PIN="taskset -c 0-7"`;
results repeat at a fixed thread count.

The project's own checks, each with a target that feeds it a bad input and
expects it to fail:

| Check | Target | Failing-input target |
|---|---|---|
| Scan shift through every chain (Icarus, cell models) | `check-scan` | `check-scan-negative` |
| No control output unknown after reset (Icarus, four-state, synthesized netlist) | `check-reset-x` | `check-reset-x-negative` |
| Utilization, clock insertion and skew, port-register offsets, clock-pin slew | `check-layout-final` | `check-layout-final-negative` |
| IHP reference maps every instance | `check-ihp` | `check-ihp-negative` |
| Workload records identical on the IHP netlist and the sky130 layout netlist | `check-records` | `check-records-negative` |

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

- `electrical` (pending): at ss 138 pins over the 0.75 ns slew limit and 3
  over capacitance, all on nets that gained antenna diodes in the ECO's
  detailed-route rounds after its last electrical repair (worst: an output
  port's net, 3.04 ns and 165 fF), and one SRAM output (`dout0[24]` of the
  amplitude/position bank 0) at 31.9 fF against its Liberty's 27.6 fF. A
  trial that repairs antennas on the ECO's global route first and then slew
  and capacitance with the diodes in place needed 22 diodes instead of 581,
  but its detailed route held at 4 violations and was stopped
  (runs/route-2.rst); that change is not in the flow.
- No metal fill: in `signoff-1` the fill shapes did not reach the GDS (the
  stream-out has no GDS layer for the fill datatype) and `drc` and `lvs`
  failed on that alone, so the final stage adds none (commit 29b7cfb). The
  kit's density rules are not among the checks run; fill is left open.
- Three mutants survive (the bars are met). Each is equivalent as far as the
  bench can show: the peak's Booth-digit register and the fit reciprocal's
  exponent register without reset (each loads a value held at its reset
  value during reset, on every edge, before any reader uses it), and the
  first-mark condition of the burst's spiral number stuck true (it only
  reloads the value already held unless a burst's first window is passed,
  which needs a spacing outside the specification's limits).
- The locked planned size (74,000 cells) is twice the specification's
  37,000; the row `lock_cells` in signoff/pending records it.
- The scan stitching can end a chain's core_clk part on a synchronizer's
  first stage ahead of the lockup latch; the ECO stage swaps the two stages
  (it did so in route-1), but the stitcher itself does not avoid it yet,
  and the stitched-database check in CI does not look for it.
- The sign-off and the project's checks of route-1 were run stage by stage
  on a build folder (`make ... BUILD_DIR`), not as one `make signoff` from a
  clean checkout; `make signoff` runs the same targets in one go.
- Paths through the SRAMs rest on their only, typical Liberty view with a
  10% derate, and are estimates.
