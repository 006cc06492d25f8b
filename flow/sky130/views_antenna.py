# Antenna areas of the abstract's pins, from the final database
import os
import re
import sys

import odb
from openroad import Design, Tech

database_path = os.environ["DATABASE"]
lef_path = os.path.join(os.environ["VIEWS"], "ssw_engine.lef")
check_only = os.environ.get("CHECK_ONLY", "") == "1"
tolerance = 1e-6


def layerless_sum(entries, where):
    # The kit's cells give areas without a layer. A layered entry would need
    # a per-layer model in the abstract, which it does not have.
    layered = [layer.getName() for area, layer in entries if layer is not None]
    if layered:
        sys.exit(f"ANTENNA ERROR: {where} has areas on layers {layered}")
    return sum(area for area, layer in entries)


# Figures from the database
# The masters hold the cell LEFs' antenna values, and the SRAMs' input
# pins the gate area that the global-route stage gives them.
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()

expected = {}
sources = {}
problems = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if bterm.getSigType() in ("POWER", "GROUND") or bterm.getIoType() == "INOUT":
        continue
    net = bterm.getNet()
    gate = diff = 0.0
    loads = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        name = f"{iterm.getInst().getName()}/{mterm.getName()}"
        where = f"{mterm.getMaster().getName()}/{mterm.getName()}"
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_gate = 0.0
        if mterm.hasDefaultAntennaModel():
            pin_gate = layerless_sum(mterm.getDefaultAntennaModel().getGateArea(), where)
        pin_diff = layerless_sum(mterm.getDiffArea(), where)
        if pin_gate == 0.0 and pin_diff == 0.0:
            problems.append(f"{bterm.getName()}: {name} ({where}) has no antenna area")
        gate += pin_gate
        diff += pin_diff
        loads.append(f"{name} {mterm.getMaster().getName()} gate {pin_gate:g} diff {pin_diff:g}")
    if bterm.getIoType() == "OUTPUT" and diff == 0.0:
        problems.append(f"{bterm.getName()}: output without a driver's diffusion")
    expected[bterm.getName()] = (gate, diff)
    sources[bterm.getName()] = loads

if problems:
    print("\n".join(problems))
    sys.exit(f"ANTENNA ERROR: {len(problems)} pins without antenna data")

# Pin statements
# LEF lists the antenna statements after the pin's ports. Areas without a
# layer hold for every layer, as in the kit's cell LEFs.
if not check_only:
    with open(lef_path) as lef:
        text = lef.read()
    missing = set(expected)

    def add_areas(match):
        name = match.group(2)
        if name not in expected:
            return match.group(0)
        missing.discard(name)
        gate, diff = expected[name]
        lines = ""
        if diff > 0.0:
            lines += f"    ANTENNADIFFAREA {diff:.6f} ;\n"
        if gate > 0.0:
            lines += f"    ANTENNAGATEAREA {gate:.6f} ;\n"
        return lines + match.group(0)

    text = re.sub(r"^(  END (\S+)\n)", add_areas, text, flags=re.MULTILINE)
    if missing:
        sys.exit(f"ANTENNA ERROR: pins not in the abstract: {sorted(missing)[:10]}")
    with open(lef_path + ".tmp", "w") as lef:
        lef.write(text)
    os.replace(lef_path + ".tmp", lef_path)

# Read back
# A fresh database reads the technology LEF and the abstract, and every
# pin's areas must equal the figures above.
readback = odb.dbDatabase.create()
readback_tech = odb.read_lef(readback, os.environ["LAYOUT_TECH_LEF"])
abstract_lib = odb.read_lef(readback, lef_path)
if readback_tech is None or abstract_lib is None:
    sys.exit("ANTENNA ERROR: the abstract does not read back")
master = None
for lib in readback.getLibs():
    master = lib.findMaster(block.getName()) or master
if master is None:
    sys.exit("ANTENNA ERROR: no macro in the abstract")

mismatches = []
counts = {"INPUT": 0, "OUTPUT": 0}
for mterm in master.getMTerms():
    name = mterm.getName()
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = layerless_sum(mterm.getDefaultAntennaModel().getGateArea(), name)
    diff = layerless_sum(mterm.getDiffArea(), name)
    if name not in expected:
        if gate or diff:
            mismatches.append(f"{name}: gate {gate:g} diff {diff:g}, expected none")
        continue
    want_gate, want_diff = expected[name]
    if abs(gate - want_gate) > tolerance or abs(diff - want_diff) > tolerance:
        mismatches.append(f"{name}: gate {gate:g} diff {diff:g}, expected gate {want_gate:g} diff {want_diff:g}")
    counts[mterm.getIoType()] += 1

# Report
print(f"{'pin':<20} {'dir':<6} {'gate um2':>9} {'diff um2':>9}  cells on the net")
for name, (gate, diff) in expected.items():
    direction = block.findBTerm(name).getIoType()
    print(f"{name:<20} {direction:<6} {gate:9.4f} {diff:9.4f}  {'; '.join(sources[name]) or 'none'}")
if mismatches:
    print("\n".join(mismatches))
    sys.exit(f"ANTENNA ERROR: {len(mismatches)} pins of {lef_path} differ from the database")
print(f"Antenna areas: {counts['INPUT']} input and {counts['OUTPUT']} output pins of {lef_path} agree with the database")
