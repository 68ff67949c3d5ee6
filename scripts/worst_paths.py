#!/usr/bin/env python3
"""Worst path of a sign-off timing report, shortened for a run record"""

import argparse
import re
import sys


def paths(text):
    """Split a report into its paths, each with its slack"""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            sys.exit("worst_paths: FAIL, a path without a slack line")
        found.append((float(match.group(1)), block[:match.end()]))
    return found


def shorten(block):
    """Fold each run of clock tree lines into one line"""
    lines = []
    folded = 0
    for line in block.splitlines():
        if re.search(r"\sclkbuf\S*/|\sclkload\S*/", line):
            folded += 1
            continue
        if folded:
            lines.append(f"{'':>40}({folded} clock tree stages)")
            folded = 0
        lines.append(line.rstrip())
    return "\n".join(lines)


def brief(block):
    """Keep the end points, the data path and the slack"""
    lines = block.splitlines()
    kept = [line for line in lines[:6] if line.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type"))]
    start = next((index for index, line in enumerate(lines) if re.search(r"/(CLK|CLK_N|GATE)\s|\(in\)$", line)
                  and index > 8), None)
    end = next((index for index, line in enumerate(lines) if "data arrival time" in line), None)
    if start is None or end is None:
        sys.exit("worst_paths: FAIL, a path without a launch point or an arrival")
    launch = start
    for index in range(start, end):
        if re.search(r"/(CLK|CLK_N)\s", lines[index]) or lines[index].rstrip().endswith("(in)"):
            launch = index
    kept.append("")
    kept += [line.rstrip() for line in lines[launch:end + 1]]
    kept.append("   ...")
    kept.append(lines[-1].rstrip())
    return "\n".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+", help="setup.rpt or hold.rpt of sign-off's timing check")
    parser.add_argument("--group", help="only paths of this path group, such as path delay or clk_core")
    parser.add_argument("--brief", action="store_true", help="the data path alone")
    args = parser.parse_args()
    best = None
    for path in args.report:
        for slack, block in paths(open(path).read()):
            if args.group and f"Path Group: {args.group}\n" not in block:
                continue
            if best is None or slack < best[0]:
                best = (slack, block, path)
    if best is None:
        sys.exit("worst_paths: FAIL, no path found")
    print(f"# {best[2]}, worst slack {best[0]:.4f} ns")
    print(brief(best[1]) if args.brief else shorten(best[1]))


if __name__ == "__main__":
    main()
