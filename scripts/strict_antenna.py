#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's antenna deck, counting only real diodes."""

import argparse
import pathlib
import re
import subprocess
import sys


def report(message):
    print(f"strict_antenna: {message}", flush=True)


# The kit's deck marks a net as protected when any diode area touches it, and
# evaluates each layer's ratio over the whole net. A hardened block's pins join
# the gates behind them only through higher metal, which the deck can take for
# protection. The strict deck sets the protection flag to 0 and drops the ratio
# of a net only where a real diode (more than 0.16 um2) sits on it.
EDITS = [
    (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)"),
    (r"\{ var => eval\(layer\.to_s\) \}", "{ 'd' => diode, var => eval(layer.to_s) }"),
    (r"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)", "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    (r"^(\s*)script_dir = .*$", None),
]


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = r"\1script_dir = '" + str(kit_deck.parent) + "'"
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            raise SystemExit(f"strict_antenna: the kit's deck has {count} lines matching {pattern!r}, expected 1")
    out.write_text(text)
    report(f"wrote the strict deck {out} from {kit_deck}")


def count_items(lyrdb):
    text = lyrdb.read_text()
    items = re.findall(r"<item>.*?<category>'?([^<']+)'?</category>", text, re.S)
    counts = {}
    for category in items:
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Runs the kit's antenna deck on a GDS with only real diodes counted as protection.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-deck", required=True, help="the kit's antenna.drc")
    parser.add_argument("--work", required=True, help="folder for the strict deck and the report")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "strict_antenna.drc"
    strict_deck(pathlib.Path(args.kit_deck), deck)
    lyrdb = work / "strict_antenna.lyrdb"
    if lyrdb.exists():
        lyrdb.unlink()
    report(f"checking {args.gds} ({args.top}); this takes half an hour or more")
    result = subprocess.run([args.klayout, "-b", "-r", str(deck), "-rd", f"input={pathlib.Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
                             "-rd", f"report={lyrdb}"], stdout=open(work / "strict_antenna.log", "w"), stderr=subprocess.STDOUT)
    if result.returncode != 0 or not lyrdb.exists():
        report(f"FAIL, the deck stopped with code {result.returncode} (log {work / 'strict_antenna.log'})")
        sys.exit(1)
    counts = count_items(lyrdb)
    for category, count in sorted(counts.items()):
        report(f"{category}: {count}")
    total = sum(counts.values())
    print(f"FIGURE strict_antenna_violations {total}")
    if total:
        report(f"FAIL, {total} violations in {lyrdb}")
        sys.exit(1)
    report("PASS, no violation")


if __name__ == "__main__":
    main()
