#!/usr/bin/env python3
"""The ECO's clock tree figures against its start database's, from two check-layout-final logs."""

import argparse
import re
import sys

# Figures at ss, each a regular expression on the measurement line and the
# values it gives
FIGURES = [
    ("core_clk mean insertion, ns",
     r"^Insertion delay min / mean / max, ns\s+core_clk\s+slow\s+\S+\s+\S+\s+[-0-9.]+ / ([-0-9.]+) / [-0-9.]+$"),
    ("core_clk skew, designed late registers apart, ns",
     r"^Skew over \d+ registers, designed late apart, ns core_clk\s+slow\s+\S+\s+\S+\s+([-0-9.]+)\b"),
    ("fit registers after the mean, earliest, ns",
     r"^Designed late registers, \d+, min / max after the mean, ns core_clk\s+slow\s+\S+\s+\S+\s+([-0-9.]+) / [-0-9.]+$"),
    ("fit registers after the mean, latest, ns",
     r"^Designed late registers, \d+, min / max after the mean, ns core_clk\s+slow\s+\S+\s+\S+\s+[-0-9.]+ / ([-0-9.]+)$"),
]


def read(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"TREE COMPARISON FAIL: {error}")
    values = {}
    for name, pattern in FIGURES:
        found = [m.group(1) for m in map(re.compile(pattern).match, lines) if m]
        if len(found) != 1:
            sys.exit(f"TREE COMPARISON FAIL: {path} gives {len(found)} lines for '{name}'")
        values[name] = float(found[0])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--within", type=float, required=True, help="ns")
    args = parser.parse_args()

    start = read(args.start)
    eco = read(args.eco)
    failed = False
    print(f"{'Figure at ss':50} {'start':>8} {'ECO':>8} {'change':>8}")
    for name, _ in FIGURES:
        change = eco[name] - start[name]
        verdict = "pass" if abs(change) <= args.within + 1e-9 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{name:50} {start[name]:8.3f} {eco[name]:8.3f} {change:+8.3f} {verdict}")
    if failed:
        print(f"TREE COMPARISON FAIL: a figure moved by more than {args.within:.3f} ns")
        return 1
    print(f"TREE COMPARISON PASS: every figure within {args.within:.3f} ns of the start database's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
