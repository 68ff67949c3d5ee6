#!/usr/bin/env python3
"""Power of one workload window by level, unit, cell class and clock gate."""

import argparse
import collections
import json
import re
import sys

PROGRAM = "power_breakdown"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|olt_tile)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
TILE = re.compile(r"^(g_tile\\?\[(\d+)\\?\]\.u_tile)/")


class BreakdownError(Exception):
    pass


def report(message):
    print(f"{PROGRAM}: {message}", flush=True)


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


# Netlist

def read_netlist(path):
    with open(path) as file:
        text = file.read()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        raise BreakdownError(f"{path} holds no module")
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        cells[clean(name)] = (master, pins)
    if not cells:
        raise BreakdownError(f"{path} holds no cell")
    report(f"{path}: module {module.group(1)}, {len(cells)} cells")
    return cells


def cell_class(master):
    if master.startswith("sg13g2_sdfrbp") or master.startswith("sg13g2_dfrbp"):
        return "flop"
    if "gcp" in master:
        return "clock gate"
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if master == "olt_tile":
        return "tile"
    if re.match(r"sg13g2_(fill|decap|tie|antenna)", master):
        return "physical"
    return "logic"


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}


def clock_trees(cells, roots):
    """Walk each clock root through buffers and inverters to its sinks."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    owner = {}
    for root_name, root_net in roots:
        stack = [root_net]
        while stack:
            net = stack.pop()
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                kind = cell_class(master)
                if kind == "logic" and re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)", master) and pin == "A":
                    if name not in owner:
                        owner[name] = (root_name, "clock buffer")
                        stack.extend(net for pin, net in pins.items() if pin in OUTPUT_PINS)
                elif kind == "flop" and pin == "CLK":
                    owner.setdefault(name, (root_name, "sink"))
                elif kind == "clock gate" and pin == "CLK":
                    owner.setdefault(name, (root_name, "sink"))
    return owner


# Units

def unit_of(name):
    """Name the unit of a register from its hierarchical name."""
    if name.startswith("u_correlators."):
        register = re.sub(r"\[\d+\]", "", name.split(".")[-1].split("$")[0])
        return "correlators." + ("rotation" if register.startswith(("rotated", "negated")) else "accumulators")
    if name.startswith("u_smp_feeder.g_broadcast"):
        return "u_smp_feeder.broadcast"
    parts = name.split(".")
    if len(parts) > 1 and re.match(r"u_\w+", parts[0]):
        return parts[0]
    match = re.match(r"(g_\w+)", name)
    if match:
        return match.group(1)
    return "(level)"


def logic_units(cells, unit_of_flop):
    """Give each logic cell the unit of the registers that it feeds."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    units = {}
    memo = {}

    def walk(start):
        seen = {start}
        frontier = [start]
        found = collections.Counter()
        depth = 0
        while frontier and depth < 40 and not found:
            following = []
            for name in frontier:
                master, pins = cells[name]
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in unit_of_flop:
                            found[unit_of_flop[load]] += 1
                        elif cell_class(cells[load][0]) == "logic":
                            following.append(load)
                        elif cell_class(cells[load][0]) in ("macro", "tile"):
                            found["(macro inputs)"] += 1
            frontier = following
            depth += 1
        return found.most_common(1)[0][0] if found else "(ports)"

    for name, (master, pins) in cells.items():
        if cell_class(master) == "logic":
            units[name] = memo.setdefault(name, walk(name))
    return units


# Power

def read_power(path):
    with open(path) as file:
        rows = json.load(file)
    power = {}
    for row in rows:
        power[clean(row["name"])] = (row["internal"], row["switching"], row["leakage"])
    report(f"{path}: {len(power)} cells")
    return power


def describe(cells, clock_port):
    """Class and unit of every cell of one level, with its clock tree."""
    flops = {name for name, (master, _) in cells.items() if cell_class(master) == "flop"}
    unit_of_flop = {name: unit_of(name) for name in flops}
    gates = {name: pins for name, (master, pins) in cells.items() if cell_class(master) == "clock gate"}
    roots = [("(root)", clock_port)] + [(name, pins["GCLK"]) for name, pins in gates.items()]
    owner = clock_trees(cells, roots)
    logic = logic_units(cells, unit_of_flop)
    rows = {}
    for name, (master, pins) in cells.items():
        kind = cell_class(master)
        if name in owner and owner[name][1] == "clock buffer":
            rows[name] = ("clock buffer", owner[name][0])
        elif kind == "flop":
            rows[name] = ("flop", unit_of_flop[name])
        elif kind == "clock gate":
            rows[name] = ("clock gate", unit_of(name))
        elif kind == "logic":
            rows[name] = ("logic", logic[name])
        else:
            rows[name] = (kind, unit_of(name))
    return rows, owner, gates


def milliwatts(values):
    return sum(values) * 1e3


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(widths[index]) if index == 0 else str(cell).rjust(widths[index])
                        for index, cell in enumerate(row)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="per-cell power report (JSON)")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile", type=int, default=0, help="tile whose units are tabled")
    args = parser.parse_args()

    try:
        power = read_power(args.cells)
        tile_cells = read_netlist(args.tile_netlist)
        top_cells = read_netlist(args.top_netlist)
    except (OSError, ValueError, KeyError, BreakdownError) as error:
        print(f"{PROGRAM}: FAIL: {error}")
        return 1

    report("tracing the clock trees and the logic of each level")
    tile_rows, tile_owner, tile_gates = describe(tile_cells, "clk_core")
    top_rows, top_owner, top_gates = describe(top_cells, "clk_core")

    # Sort every reported cell into its level
    levels = collections.defaultdict(dict)
    unmatched = 0
    for name, values in power.items():
        match = TILE.match(name)
        if match:
            local = name[len(match.group(0)):]
            level = f"tile {match.group(2)}"
            row = tile_rows.get(local)
        else:
            level = "top"
            row = top_rows.get(name)
        if row is None:
            unmatched += 1
            continue
        levels[level][name if level == "top" else local] = (row, values)
    if unmatched:
        print(f"{PROGRAM}: FAIL: {unmatched} reported cells are in neither netlist")
        return 1
    total = sum(sum(values) for values in power.values()) * 1e3
    report(f"{len(power)} cells, {total:.3f} mW in all")

    # Levels by class
    classes = ["flop", "clock gate", "clock buffer", "logic", "macro", "physical"]
    rows = []
    for level in sorted(levels, key=lambda name: (name != "top", name)):
        by_class = collections.Counter()
        for (kind, _), values in levels[level].values():
            by_class[kind] += sum(values)
        rows.append([level] + [f"{by_class[kind] * 1e3:.3f}" for kind in classes]
                    + [f"{sum(by_class.values()) * 1e3:.3f}"])
    print_table("Power by level and cell class (mW)", ["level"] + classes + ["total"], rows)

    # Units of one tile and of the top
    for level, rows_of, owner, gates in ((f"tile {args.tile}", tile_rows, tile_owner, tile_gates),
                                          ("top", top_rows, top_owner, top_gates)):
        cells = levels[level]
        units = collections.defaultdict(lambda: collections.Counter())
        for (kind, unit), values in cells.values():
            if kind == "clock buffer":
                continue
            units[unit][kind] += sum(values)
            units[unit]["internal " + kind] += values[0]
            if kind == "flop":
                units[unit]["count"] += 1
        rows = []
        for unit in sorted(units, key=lambda name: -sum(units[name][kind] for kind in classes)):
            counts = units[unit]
            flops = counts["count"]
            rows.append([unit, flops, f"{counts['flop'] * 1e3:.3f}", f"{counts['internal flop'] * 1e3:.3f}",
                         f"{counts['flop'] / flops * 1e6:.2f}" if flops else "-",
                         f"{counts['logic'] * 1e3:.3f}", f"{counts['clock gate'] * 1e3:.3f}"])
        print_table(f"Units of {level} (mW; uW per flop)",
                    ["unit", "flops", "flops mW", "internal", "uW/flop", "logic mW", "gates mW"], rows)

        # Each clock gate's subtree
        rows = []
        for root in ["(root)"] + sorted(gates):
            buffers = [name for name, (owner_root, role) in owner.items() if owner_root == root and role == "clock buffer"]
            sinks = [name for name, (owner_root, role) in owner.items() if owner_root == root and role == "sink"]
            sink_flops = [name for name in sinks if rows_of[name][0] == "flop"]
            buffer_mw = sum(sum(cells[name][1]) for name in buffers if name in cells) * 1e3
            sink_mw = sum(sum(cells[name][1]) for name in sink_flops if name in cells) * 1e3
            gate_mw = sum(cells[root][1]) * 1e3 if root in cells else 0.0
            per_flop = f"{sink_mw / len(sink_flops) * 1e3:.2f}" if sink_flops else "-"
            rows.append([root, len(sinks), len(sink_flops), len(buffers), f"{gate_mw:.3f}", f"{buffer_mw:.3f}",
                         f"{sink_mw:.3f}", per_flop])
        print_table(f"Clock gates of {level}: sinks, buffers below the gate, and power (mW; uW per flop)",
                    ["gate", "sinks", "flops", "buffers", "gate", "buffers", "flops", "uW/flop"], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
