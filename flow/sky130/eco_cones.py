#!/usr/bin/env python3
"""Changed registers and their new fan-in cones, from two synthesized netlists.

Both netlists come flat from eco_flatten.tcl. Synthesis maps a changed
module afresh, so cones are compared by function, not by structure: every net
is simulated on the same random patterns, with each register output, port
and constant given the same values in both netlists. A register, clock gate
or macro whose inputs simulate differently has changed. Its new cone is
copied from the patched netlist down to the nets that simulate exactly as a
frozen net whose driver still stands in the layout's database; those nets are
reused. The sign-off's equivalence check then proves the result.
"""

import argparse
import collections
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"__(s?e?df|s?dlclkp|dlx|dlr)")
MACRO = re.compile(r"^sky130_sram_")
TIE = re.compile(r"__conb_")
# Pattern blocks: words combined, and whether by OR (else AND)
BIASES = [(1, False), (1, False), (2, False), (2, True), (4, False), (4, True), (6, False), (6, True)]


def load(path):
    with open(path) as handle:
        module = json.load(handle)["modules"]["ssw_engine"]
    return module


def is_boundary(cell_type):
    return bool(SEQUENTIAL.search(cell_type) or MACRO.match(cell_type))


def liberty_functions(paths):
    """Output functions of each cell, as Python expressions over its pins."""
    functions = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
                    functions[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


class Netlist:
    """A flat netlist with every net simulated on the same random patterns."""

    def __init__(self, module, functions, patterns):
        self.cells = module["cells"]
        self.functions = functions
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.drivers = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for bit in cell["connections"][pin]:
                    self.drivers[bit] = ("cell", name, pin)
        self.values = {}

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, bits[0]) for pin, bits in sorted(cell["connections"].items())
                if cell["port_directions"][pin] == "input" and len(bits) == 1]

    def uniform(self, label, width):
        seed = hashlib.sha256(label.encode()).digest()
        total = int.from_bytes(seed, "big")
        bits = 256
        while bits < width:
            seed = hashlib.sha256(seed).digest()
            total = (total << 256) | int.from_bytes(seed, "big")
            bits += 256
        return total & ((1 << width) - 1)

    def random(self, label):
        # Biased blocks
        # Uniform patterns almost never carry through a long counter or meet a
        # wide AND, so each block gives every leaf one probability of a 1, from
        # 1/64 to 63/64, and the first two blocks are uniform.
        width = -(-self.patterns // len(BIASES))
        total = 0
        for block, (words, ones) in enumerate(BIASES):
            value = (1 << width) - 1 if not ones else 0
            for word in range(words):
                part = self.uniform(f"{label}:{block}:{word}", width)
                value = value | part if ones else value & part
            total |= value << (block * width)
        return total & self.mask

    def leaf(self, bit):
        """Value of a bit that ends a cone, or None inside one."""
        if isinstance(bit, str):
            return self.mask if bit == "1" else 0
        driver = self.drivers.get(bit)
        if driver is None:
            return self.random("undriven")
        if driver[0] == "port":
            return self.random("port:" + driver[1])
        cell_type = self.cells[driver[1]]["type"]
        if TIE.search(cell_type):
            return self.mask if driver[2] == "HI" else 0
        if is_boundary(cell_type):
            if driver[2] == "Q_N":
                return self.random(f"out:{driver[1]}:Q") ^ self.mask
            return self.random(f"out:{driver[1]}:{driver[2]}")
        return None

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            end = self.leaf(current)
            if end is not None:
                self.values[current] = end
                stack.pop()
                continue
            _, name, out_pin = self.drivers[current]
            pending = [b for _, b in self.inputs(name) if b not in self.values]
            if pending:
                stack.extend(pending)
                continue
            cell_type = self.cells[name]["type"]
            function = self.functions.get(cell_type, {}).get(out_pin)
            if function is None:
                raise SystemExit(f"ECO CONES FAIL: no Liberty function for {cell_type} {out_pin}")
            pins = {pin: self.values[b] for pin, b in self.inputs(name)}
            self.values[current] = eval(function, {}, pins) & self.mask
            stack.pop()
        return self.values[bit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="flat JSON of the frozen synthesis")
    parser.add_argument("--patched", required=True, help="flat JSON of the patched synthesis")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its instance names")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--cut", choices=["nets", "registers"], default="nets",
                        help="reuse frozen nets of equal value anywhere, or only register and port outputs")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    frozen = Netlist(load(args.frozen), functions, args.patterns)
    patched = Netlist(load(args.patched), functions, args.patterns)
    placed = set()
    with open(args.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                placed.add(line.split()[1].replace("\\", ""))

    # Boundary cells of both netlists
    frozen_boundary = {n for n, c in frozen.cells.items() if is_boundary(c["type"])}
    patched_boundary = {n for n, c in patched.cells.items() if is_boundary(c["type"])}
    if frozen_boundary != patched_boundary:
        added = sorted(patched_boundary - frozen_boundary)
        removed = sorted(frozen_boundary - patched_boundary)
        print(f"ECO CONES FAIL: registers differ, added {added[:10]}, removed {removed[:10]}")
        return 1

    # Changed register inputs
    changed = []
    for name in sorted(patched_boundary):
        for pin, bit in patched.inputs(name):
            old = dict(frozen.inputs(name)).get(pin)
            if old is None or frozen.value(old) != patched.value(bit):
                changed.append((name, pin, bit))
    for name, _, _ in changed:
        if name not in placed:
            print(f"ECO CONES FAIL: changed register {name} is not in the database")
            return 1

    # Frozen nets by value, with a driver that the database still has
    # A net that reads constant on every pattern is never reused, since a
    # rare condition can look constant.
    reusable = {}
    for bit, driver in frozen.drivers.items():
        if driver[0] == "cell" and driver[1] not in placed:
            continue
        if args.cut == "registers" and driver[0] == "cell" and not is_boundary(frozen.cells[driver[1]]["type"]):
            continue
        value = frozen.value(bit)
        if value in (0, frozen.mask):
            continue
        reusable.setdefault(value, driver)

    # New cones, copied down to reusable nets
    cells = {}
    nets = {}

    def reference(bit):
        value = patched.value(bit)
        if value in reusable:
            driver = reusable[value]
            if driver[0] == "port":
                return ["port", driver[1]]
            return ["pin", driver[1], driver[2]]
        if isinstance(bit, str):
            return ["const", bit]
        if patched.leaf(bit) is not None:
            raise SystemExit(f"ECO CONES FAIL: cone leaf {patched.drivers.get(bit)} has no driver in the database")
        if bit not in nets:
            nets[bit] = f"{args.prefix}_net_{len(nets)}"
            _, name, _ = patched.drivers[bit]
            if name not in cells:
                cells[name] = {"name": f"{args.prefix}_{len(cells)}"}
                cell = patched.cells[name]
                pins = {}
                for pin, direction in sorted(cell["port_directions"].items()):
                    for out_bit in cell["connections"][pin]:
                        if direction == "output":
                            if out_bit not in nets:
                                nets[out_bit] = f"{args.prefix}_net_{len(nets)}"
                            pins[pin] = ["net", nets[out_bit]]
                        else:
                            pins[pin] = reference(out_bit)
                cells[name].update({"source": name, "master": cell["type"], "pins": pins})
        return ["net", nets[bit]]

    sys.setrecursionlimit(100000)
    loads = [{"register": name, "pin": pin, "input": reference(bit)} for name, pin, bit in changed]

    names = [cell["name"] for cell in cells.values()]
    if len(set(names)) != len(names):
        raise SystemExit("ECO CONES FAIL: two new cells share a name")

    # Outputs that nothing in the cone reads stay unconnected
    used = {tuple(ref) for cell in cells.values() for ref in cell["pins"].values()}
    used |= {tuple(entry["input"]) for entry in loads}
    for cell in cells.values():
        for pin, ref in list(cell["pins"].items()):
            if cell["master"] and patched.cells[cell["source"]]["port_directions"][pin] == "output" \
                    and tuple(ref) not in used:
                del cell["pins"][pin]

    cone = sorted(cells.values(), key=lambda c: int(c["name"].rsplit("_", 1)[1]))
    registers = sorted({name for name, _, _ in changed})
    reused = sorted({tuple(ref) for cell in cone for ref in cell["pins"].values() if ref[0] in ("pin", "port")})
    summary = {
        "changed_registers": registers,
        "changed_pins": [f"{name}/{pin}" for name, pin, _ in changed],
        "cone_cells": len(cone),
        "cone_masters": dict(collections.Counter(c["master"] for c in cone).most_common()),
        "reused_nets": len(reused),
    }
    with open(args.out, "w") as handle:
        json.dump({"summary": summary, "loads": loads, "cells": cone}, handle, indent=1)
    print(f"ECO cones: {len(registers)} changed registers ({len(changed)} pins), "
          f"{len(cone)} cells in their new cones, {len(reused)} frozen nets reused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
