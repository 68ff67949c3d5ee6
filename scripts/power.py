#!/usr/bin/env python3
"""Standard-cell power of the block at idle, with two channels and at full load."""

import argparse
import json
import re
import sys
import tomllib

PROGRAM = "power"
MARK = re.compile(r"^window: (traffic_start|traffic_end|boundary (\d+)) (\d+) ps")


class PowerError(Exception):
    pass


def report(message):
    print(f"{PROGRAM}: {message}", flush=True)


# Window

def read_marks(log):
    marks = {}
    with open(log) as file:
        for line in file:
            match = MARK.match(line)
            if match:
                name = f"boundary{match.group(2)}" if match.group(2) else match.group(1)
                marks[name] = int(match.group(3))
    return marks


def window(args):
    marks = read_marks(args.log)
    for mark in (args.start, args.end):
        if mark not in marks:
            raise PowerError(f"{args.log} has no mark {mark}; it has {', '.join(marks) or 'none'}")
    start, end = marks[args.start], marks[args.end]
    if end <= start:
        raise PowerError(f"window {args.start} to {args.end} is empty ({start} to {end} ps)")
    report(f"window {args.start} to {args.end}: {start} to {end} ps, {(end - start) / 1e3:.1f} ns")
    with open(args.out, "w") as file:
        file.write(f"{start} {end}\n")


# Summary

def group_power(path):
    with open(path) as file:
        text = file.read()
    data = json.loads(text[text.index("{"):])
    groups = {}
    for key, value in data.items():
        if isinstance(value, dict) and "total" in value:
            groups[key.lower()] = value["total"]
    return groups


def instance_rows(path):
    with open(path) as file:
        text = file.read()
    start = min(index for index in (text.find("["), text.find("{")) if index >= 0)
    data = json.loads(text[start:])
    return data.get("instances", data) if isinstance(data, dict) else data


def level_power(path, macros):
    """Power of the top's own cells and of each tile, SRAMs left out."""
    levels = {}
    for row in instance_rows(path):
        if row["name"] in macros:
            continue
        level = row["name"].split("/")[0].replace("\\", "") if "/" in row["name"] else "top"
        levels[level] = levels.get(level, 0.0) + row["total"]
    return levels


def summary(args):
    figures = {}
    tile_power = {}
    for entry in args.run:
        name, _, stem = entry.partition("=")
        groups = group_power(stem + ".json")
        if "total" not in groups or "macro" not in groups:
            raise PowerError(f"{stem}.json gives no total or macro group: {sorted(groups)}")
        macro_rows = instance_rows(stem + "_macros.json")
        macros = sum(row["total"] for row in macro_rows)
        if abs(macros - groups["macro"]) > 1e-6 + 0.01 * groups["macro"]:
            raise PowerError(f"{name}: the macros add up to {macros:.4e} W, the macro group to {groups['macro']:.4e} W")
        cells = groups["total"] - groups["macro"] - groups.get("pad", 0.0)
        figures[name] = cells
        levels = level_power(stem + "_cells.json", {row["name"] for row in macro_rows})
        tiles = sorted(level for level in levels if level != "top")
        tile_power[name] = {tile: 1e3 * levels[tile] for tile in tiles}
        if abs(sum(levels.values()) - cells) > 0.02 * cells:
            raise PowerError(f"{name}: the cells add up to {1e3 * sum(levels.values()):.3f} mW, "
                             f"the groups to {1e3 * cells:.3f} mW")
        report(f"{name}: standard cells {1e3 * cells:.3f} mW, SRAMs {1e3 * macros:.3f} mW")
        report(f"{name}: top {1e3 * levels.get('top', 0.0):.3f} mW, tiles "
               + ", ".join(f"{1e3 * levels[tile]:.3f}" for tile in tiles) + " mW")
        print(f"FIGURE power_{name}_top_mw {1e3 * levels.get('top', 0.0):.3f}")
        print(f"FIGURE power_{name}_mw {1e3 * cells:.3f}")
        print(f"FIGURE power_{name}_sram_mw {1e3 * macros:.3f}")

    failures = []
    full = figures[args.full]
    if full <= 0:
        raise PowerError(f"full load {args.full} gives no power")

    # Full load against its limit and the earlier release
    change = 100.0 * (1e3 * full - args.reference_mw) / args.reference_mw
    verdict = "within" if 1e3 * full <= args.full_limit_mw else "over"
    report(f"{args.full} is {1e3 * full:.2f} mW, {change:+.1f}% against {args.reference_mw:g} mW in "
           f"{args.reference}, {verdict} the limit of {args.full_limit_mw:g} mW")
    if 1e3 * full > args.full_limit_mw:
        failures.append(f"{args.full} at {1e3 * full:.2f} mW is over {args.full_limit_mw:g} mW")

    # Supply current at each corner, SRAMs included
    for entry in args.corner:
        corner, _, rest = entry.partition("=")
        volts, _, runs = rest.partition(":")
        for name in runs.split(","):
            stem = dict(run.partition("=")[::2] for run in args.run)[name] + ("" if corner == "typ" else f"_{corner}")
            watts = group_power(stem + ".json")["total"]
            print(f"FIGURE power_{name}_{corner}_mw {1e3 * watts:.3f}")
            print(f"FIGURE current_{name}_{corner}_ma {1e3 * watts / float(volts):.2f}")
            report(f"{name} at the {corner} corner: {1e3 * watts:.2f} mW with the SRAMs, "
                   f"{1e3 * watts / float(volts):.2f} mA at {float(volts):g} V")

    # The tile's sign-off figure must cover the tile that draws the most
    if args.tile_signoff:
        with open(args.tile_signoff) as file:
            signed = json.load(file)["figures"]["power_mw"]
        drawn = max(tile_power[args.full].values())
        verdict = "covers" if signed >= drawn else "is below"
        report(f"the tile's sign-off figure {signed:.3f} mW {verdict} the most that a tile draws, {drawn:.3f} mW")
        if signed < drawn:
            failures.append(f"the tile's sign-off power {signed:.3f} mW is below {drawn:.3f} mW")

    # Sign-off's power window must be this measurement's
    if args.signoff_config and not args.window:
        raise PowerError("a sign-off configuration is given without the run's window")
    for config in args.signoff_config:
        with open(config, "rb") as file:
            window_ns = tomllib.load(file)["power"]
        with open(args.window) as file:
            start, end = (int(value) / 1e3 for value in file.read().split())
        if abs(window_ns["from_ns"] - start) > 1.0 or abs(window_ns["to_ns"] - end) > 1.0:
            failures.append(f"{config} takes power from {window_ns['from_ns']} to {window_ns['to_ns']} ns, "
                            f"this run's window is {start:.3f} to {end:.3f} ns")
        else:
            report(f"{config} takes power over this run's window, {start:.3f} to {end:.3f} ns")
    for name, limit in ((args.idle, args.idle_limit), (args.two, args.two_limit)):
        ratio = 100.0 * figures[name] / full
        print(f"FIGURE power_{name}_share {ratio:.1f}")
        verdict = "within" if ratio <= limit else "over"
        report(f"{name} is {ratio:.1f}% of full load, {verdict} the limit of {limit:g}%")
        if ratio > limit:
            failures.append(f"{name} at {ratio:.1f}% of full load is over {limit:g}%")
    for failure in failures:
        report("FAIL: " + failure)
    if failures:
        sys.exit(1)
    report("PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window", help="write the times of two marks of a run's log")
    command.add_argument("--log", required=True)
    command.add_argument("--start", required=True, help="traffic_start, traffic_end or boundaryN")
    command.add_argument("--end", required=True)
    command.add_argument("--out", required=True, help="file of the two times in ps")

    command = commands.add_parser("summary", help="figures and ratios of the runs' reports")
    command.add_argument("--run", action="append", required=True, help="NAME=REPORT_STEM")
    command.add_argument("--full", default="workload")
    command.add_argument("--idle", default="idle")
    command.add_argument("--two", default="two_channel")
    command.add_argument("--idle-limit", type=float, required=True, help="percent of full load")
    command.add_argument("--two-limit", type=float, required=True, help="percent of full load")
    command.add_argument("--full-limit-mw", type=float, required=True, help="most power at full load, mW")
    command.add_argument("--reference", required=True, help="release whose full-load figure is shown beside")
    command.add_argument("--reference-mw", type=float, required=True, help="that release's full-load power, mW")
    command.add_argument("--corner", action="append", default=[],
                         help="CORNER=VOLTS:RUN,RUN for the supply current of those runs at that corner")
    command.add_argument("--tile-signoff", help="the tile's sign-off report, whose power must cover every tile")
    command.add_argument("--signoff-config", action="append", default=[],
                         help="sign-off configuration whose power window must be this run's")
    command.add_argument("--window", help="the full-load run's window file")

    args = parser.parse_args()
    try:
        {"window": window, "summary": summary}[args.command](args)
    except (PowerError, OSError, ValueError, KeyError) as error:
        report(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
