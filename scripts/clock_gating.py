#!/usr/bin/env python3
"""Share of flip-flops behind a clock gate"""

import argparse
import re
import sys
from pathlib import Path

GATE_CELLS = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP_CELLS = re.compile(r"sg13g2_s?df\w*$")
PASS_CELLS = re.compile(r"sg13g2_(buf|inv)_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_cells(path):
    """Yield (cell, instance, {pin: net}) for every kit cell of a flat netlist."""
    text = Path(path).read_text()
    found = 0
    for match in INSTANCE.finditer(text):
        found += 1
        yield match[1], match[2], dict(PIN.findall(match[3]))
    if not found:
        raise SystemExit(f"clock_gating: no kit cell found in {path}")


def count(path):
    """(flops, gated flops, gates) of one netlist."""
    drivers, flops, gates = {}, [], 0
    for cell, name, pins in read_cells(path):
        if GATE_CELLS.match(cell):
            gates += 1
            drivers[pins.get("GCLK")] = ("gate", None)
        elif PASS_CELLS.match(cell):
            output = pins.get("X") or pins.get("Y")
            drivers[output] = ("pass", pins.get("A"))
        elif FLOP_CELLS.match(cell):
            if "CLK" not in pins:
                raise SystemExit(f"clock_gating: flop {name} ({cell}) has no CLK connection")
            flops.append(pins["CLK"])

    def gated(net):
        # Follow clock buffers and inverters back to a gate
        for _ in range(64):
            kind, source = drivers.get(net, (None, None))
            if kind == "gate":
                return True
            if kind != "pass":
                return False
            net = source
        raise SystemExit(f"clock_gating: clock path through {net} does not end")

    return len(flops), sum(1 for net in flops if gated(net)), gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="flat netlist of olt_tile")
    parser.add_argument("--top", required=True, help="netlist of olt_top with the tiles as boxes")
    parser.add_argument("--tiles", type=int, required=True, help="tile instances in the top")
    parser.add_argument("--least", type=float, default=90.0, help="lowest share that passes, in percent")
    args = parser.parse_args()

    # Count each level, then the block with every tile copy
    rows = []
    for level, path, copies in (("olt_tile", args.tile, 1), ("olt_top", args.top, 1)):
        print(f"clock_gating: reading {path}")
        flops, gated, gates = count(path)
        rows.append((level, flops, gated, gates))
    tile, top = rows
    flops = args.tiles * tile[1] + top[1]
    gated = args.tiles * tile[2] + top[2]
    rows.append((f"block ({args.tiles} tiles)", flops, gated, args.tiles * tile[3] + top[3]))

    print(f"{'level':22} {'flops':>7} {'gated':>7} {'gates':>6} {'share':>7}")
    failed = False
    for level, flops, gated, gates in rows:
        share = 100.0 * gated / flops if flops else 0.0
        print(f"{level:22} {flops:7d} {gated:7d} {gates:6d} {share:6.1f}%")
        failed |= share < args.least
    print(f"FIGURE clock_gated_pct {100.0 * rows[-1][2] / rows[-1][1]:.1f}")
    if failed:
        print(f"clock_gating: FAIL, a share is below {args.least}%")
        sys.exit(1)
    print("clock_gating: PASS")


if __name__ == "__main__":
    main()
