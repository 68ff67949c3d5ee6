#!/usr/bin/env python3
"""Checks that every hand-off view is present, not empty and of its kind."""

import argparse
import os
import re
import sys

PROGRAM = "check_handoff"
NAME = re.compile(r"^(?P<level>[a-z]+_[a-z]+?)(?:_(?P<variant>[a-z]+))?\.(?P<kind>gds|lef|lib|v|spef|sdc)$")


def report(message):
    print(f"{PROGRAM}: {message}", flush=True)


def read_text(path, size=None):
    with open(path, errors="replace") as file:
        return file.read(size) if size else file.read()


# Checks by kind of view, each returning its findings

def check_gds(path, level, variant, corners):
    with open(path, "rb") as file:
        data = file.read()
    findings = []
    if data[:4] != b"\x00\x06\x00\x02":
        findings.append("does not begin with a GDS header record")
    if level.encode() not in data:
        findings.append(f"holds no structure named {level}")
    return findings


def check_lef(path, level, variant, corners):
    text = read_text(path)
    if not re.search(rf"^\s*MACRO\s+{level}\s*$", text, re.M):
        return [f"defines no MACRO {level}"]
    if not re.search(r"^\s*PIN\s+\S+", text, re.M):
        return ["has no pins"]
    return []


def check_lib(path, level, variant, corners):
    text = read_text(path)
    findings = []
    if not re.search(rf"\bcell\s*\(\s*\"?{level}\"?\s*\)", text):
        findings.append(f"has no cell {level}")
    if variant not in corners:
        return findings + [f"is of no known corner ({variant})"]
    voltage, temperature = corners[variant]
    found_voltage = re.search(r"\bnom_voltage\s*:\s*([-0-9.]+)", text)
    found_temperature = re.search(r"\bnom_temperature\s*:\s*([-0-9.]+)", text)
    if not found_voltage or not found_temperature:
        findings.append("gives no nominal voltage or temperature")
    elif abs(float(found_voltage.group(1)) - voltage) > 1e-3 or abs(float(found_temperature.group(1)) - temperature) > 1e-3:
        findings.append(f"is at {found_voltage.group(1)} V and {found_temperature.group(1)} C, "
                        f"not at the {variant} corner's {voltage} V and {temperature} C")
    if not re.search(r"\btiming_type\s*:\s*setup_rising", text):
        findings.append("has no setup arc")
    return findings


def check_verilog(path, level, variant, corners):
    text = read_text(path)
    if not re.search(rf"^\s*module\s+\\?{level}\b", text, re.M):
        return [f"defines no module {level}"]
    if variant == "flat" and re.search(r"^\s*\\?olt_tile\s", text, re.M):
        return ["still instantiates olt_tile"]
    return []


def check_spef(path, level, variant, corners):
    head = read_text(path, 4096)
    if not head.startswith("*SPEF"):
        return ["does not begin with *SPEF"]
    if not re.search(rf"^\*DESIGN\s+\"{level}\"", head, re.M):
        return [f"is not the parasitics of {level}"]
    return []


def check_sdc(path, level, variant, corners):
    text = read_text(path)
    findings = []
    if not re.search(rf"^current_design\s+{level}\s*$", text, re.M):
        findings.append(f"is not written for {level}")
    if not re.search(r"^create_clock\b", text, re.M):
        findings.append("creates no clock")
    if re.search(r"^\s*source\b", text, re.M):
        findings.append("sources another file")
    return findings


SAME_LAYOUT = {}


def layout_body(path):
    """A DEF from its components on, which a re-export leaves unchanged."""
    with open(path, "rb") as file:
        text = file.read()
    start = text.find(b"\nCOMPONENTS ")
    return text[start:].rstrip() if start >= 0 else None


def check_extracted_layout(path, level, layouts):
    """Sign-off must have extracted the level's final layout: the parasitics
    are newer than it, or sign-off's own copy of the layout is the same."""
    if level not in layouts:
        return [f"no layout given for {level}"]
    final, signed = layouts[level]
    if not os.path.isfile(final):
        return [f"the layout {final} is missing"]
    if os.path.getmtime(path) >= os.path.getmtime(final):
        return []
    if not os.path.isfile(signed):
        return [f"is older than {final}, and sign-off's copy {signed} is missing"]
    if (final, signed) not in SAME_LAYOUT:
        body = layout_body(final)
        SAME_LAYOUT[(final, signed)] = body is not None and body == layout_body(signed)
        if SAME_LAYOUT[(final, signed)]:
            report(f"{level}: {final} is newer than the parasitics, and the same as sign-off's copy")
    if not SAME_LAYOUT[(final, signed)]:
        return [f"is older than {final}, which differs from the layout that sign-off extracted ({signed})"]
    return []


CHECKS = {"gds": check_gds, "lef": check_lef, "lib": check_lib, "v": check_verilog, "spef": check_spef, "sdc": check_sdc}


def corner(text):
    """Name, volts and degrees of a corner named as the kit names it (fast_1p32V_m40C)."""
    match = re.fullmatch(r"([a-z]+)_(\d+)p(\d+)V_(m?)(\d+)C", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is no corner name of the kit's form")
    name, units, decimals, minus, degrees = match.groups()
    return name, (float(f"{units}.{decimals}"), -float(degrees) if minus else float(degrees))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--view", action="append", required=True, help="file name of a view expected in the folder")
    parser.add_argument("--corner", action="append", type=corner, default=[], help="corner by the kit's name, such as slow_1p08V_125C")
    parser.add_argument("--layout", action="append", default=[],
                        help="LEVEL=FINAL,SIGNED: the level's final DEF and sign-off's copy of the layout it extracted")
    args = parser.parse_args()
    corners = dict(args.corner)
    layouts = {level: files.split(",") for level, files in (item.split("=", 1) for item in args.layout)}

    failed = []
    for view in args.view:
        path = os.path.join(args.dir, view)
        match = NAME.match(view)
        if not match:
            failed.append(f"{view}: name of no known kind of view")
        elif not os.path.isfile(path):
            failed.append(f"{view}: missing")
        elif os.path.getsize(path) == 0:
            failed.append(f"{view}: empty")
        else:
            level, variant, kind = match.group("level", "variant", "kind")
            findings = CHECKS[kind](path, level, variant, corners)
            if kind == "spef":
                findings += check_extracted_layout(path, level, layouts)
            if findings:
                failed.extend(f"{view}: {finding}" for finding in findings)
                continue
            report(f"{view}: {os.path.getsize(path):,} bytes, checked")

    for line in failed:
        report(f"FAIL {line}")
    checked = len(args.view) - len({line.split(":")[0] for line in failed})
    report(f"{checked} passed, {len(args.view) - checked} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
