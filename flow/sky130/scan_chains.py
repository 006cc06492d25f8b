#!/usr/bin/env python3
"""Scan chain lengths of a flat sky130hd netlist, traced from each scan_in port."""

import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()]*?)\s*\)")

# Cells that may sit on a link between two scan flops: buffers and delay
# cells from repair, inverters, and the lockup latch
LINK_CELLS = {kind: ("A", "X") for kind in (
    "buf", "bufbuf", "clkbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
    "dlymetal6s4s", "dlymetal6s6s", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25",
    "clkdlybuf4s50")}
LINK_CELLS.update({kind: ("A", "Y") for kind in ("inv", "clkinv", "clkinvlp", "bufinv")})
LINK_CELLS["dlxtn"] = ("D", "Q")
INVERTING = {"inv", "clkinv", "clkinvlp", "bufinv"}


def net_name(text):
    return text.strip().lstrip("\\")


def cell_kind(master):
    match = re.match(r"sky130_fd_sc_hd__(\w+?)_\d+$", master)
    return match.group(1) if match else master


def read_netlist(path):
    text = open(path).read()
    top = text[text.index("module "):]
    instances = {}
    loads = defaultdict(list)
    for master, name, body in INSTANCE.findall(top):
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        name = net_name(name)
        instances[name] = (master, pins)
        kind = cell_kind(master)
        if "SCD" in pins:
            loads[pins["SCD"]].append((name, "SCD"))
        elif kind in LINK_CELLS and LINK_CELLS[kind][0] in pins:
            loads[pins[LINK_CELLS[kind][0]]].append((name, LINK_CELLS[kind][0]))
    return instances, loads


def next_element(net, instances, loads):
    """The scan flops and scan_out ports that a net reaches through link cells."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, inversions))
        for name, pin in loads[net]:
            master, pins = instances[name]
            if pin == "SCD":
                found.append((name, inversions))
                continue
            kind = cell_kind(master)
            output = LINK_CELLS[kind][1]
            if output in pins:
                pending.append((pins[output], inversions + (kind in INVERTING)))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST CHAIN_COUNT")
    instances, loads = read_netlist(sys.argv[1])
    chain_count = int(sys.argv[2])
    scan_flops = {name for name, (master, pins) in instances.items() if "SCD" in pins}
    seen = set()
    errors = []
    lengths = []

    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        flops = []
        while True:
            found = next_element(net, instances, loads)
            where = flops[-1] if flops else net
            if len(found) != 1:
                targets = ", ".join(name for name, _ in found) or "nothing"
                errors.append(f"chain {chain}: after {where} the chain reaches {targets}")
                break
            name, inversions = found[0]
            if inversions % 2:
                print(f"note: chain {chain}: an odd number of inverters after {where}")
            if name.startswith("scan_out"):
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends at {name}")
                break
            if name in seen:
                errors.append(f"chain {chain}: {name} is reached twice")
                break
            seen.add(name)
            flops.append(name)
            net = instances[name][1].get("Q", "")
        lengths.append(len(flops))
        print(f"Chain {chain}: {len(flops)} flops, first {flops[0] if flops else '-'}, "
              f"last {flops[-1] if flops else '-'}")

    for name in sorted(scan_flops - seen)[:10]:
        errors.append(f"scan flop on no chain: {name}")
    if len(scan_flops - seen) > 10:
        errors.append(f"{len(scan_flops - seen)} scan flops on no chain in all")
    for error in errors:
        print(f"SCAN CHAIN ERROR {error}")
    if errors:
        sys.exit(1)
    print(f"Scan flops: {len(scan_flops)} in {chain_count} chains")
    print("LENGTHS " + ",".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
