#!/usr/bin/env python3
"""Picture of an ECO's placement with its new cells marked"""

import argparse
import re
import os
import subprocess
import sys
import tempfile


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text).group(1).replace("(", " ").replace(")", " ").split()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orient = match.groups()
        cells.append((name, master, int(x) / units, int(y) / units, orient))
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start-cells", required=True, help="the start's cell names, one a line")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = read_def(args.def_file)
    start = set(line.strip() for line in open(args.start_cells) if line.strip())
    xs, ys = die[0::2], die[1::2]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray(b"\x10\x10\x10" * (args.width * height))
    colours = {"macro": (90, 90, 140), "old": (120, 120, 120), "new": (255, 60, 40)}
    marked = 0
    layers = {"macro": [], "old": [], "new": []}
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit(f"eco_picture: no LEF size for {master}")
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, depth = sizes[master]
        kind = "macro" if not master.startswith("sg13g2_") else ("old" if name in start else "new")
        layers[kind].append((x, y, width, depth))
    for kind in ("macro", "old", "new"):
        red, green, blue = colours[kind]
        for x, y, width, depth in layers[kind]:
            left = int((x - x0) * scale)
            right = max(left + 1, int((x + width - x0) * scale))
            top = height - 1 - int((y + depth - y0) * scale)
            bottom = max(top + 1, height - 1 - int((y - y0) * scale))
            if kind == "new":
                left, right, top, bottom = left - 1, right + 1, top - 1, bottom + 1
                marked += 1
            for row in range(max(0, top), min(height, bottom)):
                for column in range(max(0, left), min(args.width, right)):
                    offset = 3 * (row * args.width + column)
                    pixels[offset:offset + 3] = bytes((red, green, blue))
    with tempfile.TemporaryDirectory() as folder:
        ppm = os.path.join(folder, "picture.ppm")
        with open(ppm, "wb") as out:
            out.write(f"P6 {args.width} {height} 255\n".encode() + bytes(pixels))
        subprocess.run(["convert", ppm, "-colors", "16", "PNG8:" + args.out], check=True)
    print(f"eco_picture: {marked} new cells marked in {args.out}, {len(layers['old'])} start cells")


if __name__ == "__main__":
    main()
