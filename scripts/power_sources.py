#!/usr/bin/env python3
"""Supply source points for sign-off's IR-drop analysis, from the grid in a DEF."""

import argparse
import re
import sys


def report(message):
    print(f"power_sources: {message}", flush=True)


def read_stripes(path):
    """Return {net: [(layer, x1, y1, x2, y2)]} of the stripes in SPECIALNETS, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"power_sources: {path} has no SPECIALNETS")
    stripes = {}
    net = None
    for statement in section.group(0).split(";"):
        header = re.match(r"\s*-\s+(\S+)", statement)
        if header:
            net = header.group(1)
        for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", statement):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", body)
            if len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes.setdefault(net, []).append((layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    return stripes


def read_component(path, name):
    """Return the location and orientation of a placed component, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"-\s+" + re.escape(name) + r"\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    match = re.search(pattern, text, re.S)
    if not match:
        raise SystemExit(f"power_sources: {path} has no placed component {name}")
    return int(match.group(1)) / units, int(match.group(2)) / units, match.group(3)


def top_sources(stripes, layer, inset):
    """Each stripe of the top's supply layer is fed at both ends, inset from its ends."""
    sources = {}
    for net in ("VDD", "VSS"):
        points = []
        for stripe_layer, x1, y1, x2, y2 in stripes.get(net, []):
            if stripe_layer != layer:
                continue
            if y1 == y2:
                low, high = sorted((x1, x2))
                points += [(low + inset, y1), (high - inset, y1)]
            else:
                low, high = sorted((y1, y2))
                points += [(x1, low + inset), (x1, high - inset)]
        sources[net] = sorted(points, key=lambda point: (point[1], point[0]))
    return sources


def tile_sources(tile_stripes, top_stripes, location, height, strap_layer, stripe_layer):
    """The tile's stripes are fed where the top's straps over one placed tile cross them."""
    x0, y0, orient = location
    sources = {}
    for net in ("VDD", "VSS"):
        columns = sorted({x1 for layer, x1, y1, x2, y2 in tile_stripes.get(net, []) if layer == stripe_layer and x1 == x2})
        rows = []
        for layer, x1, y1, x2, y2 in top_stripes.get(net, []):
            if layer != strap_layer or y1 != y2 or not (y0 <= y1 <= y0 + height):
                continue
            local_y = y1 - y0 if orient == "N" else y0 + height - y1
            local_low, local_high = sorted((x1 - x0, x2 - x0))
            rows.append((round(local_y, 3), local_low, local_high))
        points = [(x, y) for y, low, high in sorted(set(rows)) for x in columns if low <= x <= high]
        sources[net] = points
    return sources


def toml_block(sources, layer):
    lines = []
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        entries = [f'["{layer}", {x:.2f}, {y:.2f}]' for x, y in points]
        for start in range(0, len(entries), 6):
            lines.append("  " + ", ".join(entries[start:start + 6]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def write_block(path, block):
    """Replace the sources.VDD and sources.VSS lists of a sign-off configuration."""
    text = open(path).read()
    pattern = r"sources\.VDD = \[.*?\n\]\nsources\.VSS = \[.*?\n\]\n"
    if not re.search(pattern, text, re.S):
        raise SystemExit(f"power_sources: {path} has no sources.VDD and sources.VSS lists")
    open(path, "w").write(re.sub(pattern, lambda match: block, text, count=1, flags=re.S))


def main():
    parser = argparse.ArgumentParser(description="Writes the supply source points of a sign-off configuration from the power grid of a DEF.")
    parser.add_argument("--level", choices=["top", "tile"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF with its power grid")
    parser.add_argument("--tile-def", help="the tile's DEF, for --level tile")
    parser.add_argument("--tile-instance", default="g_tile\\[0\\].u_tile", help="the placed tile whose straps are taken")
    parser.add_argument("--tile-height", type=float, help="the tile's height in um, for --level tile")
    parser.add_argument("--inset", type=float, default=3.0, help="distance of a feed point from a stripe's end, um")
    parser.add_argument("--write", help="sign-off configuration whose source lists are replaced")
    parser.add_argument("--check", help="sign-off configuration whose source lists must equal these")
    args = parser.parse_args()

    top = read_stripes(args.def_file)
    if args.level == "top":
        report(f"feeding the TopMetal2 stripes of {args.def_file} at both ends, {args.inset} um inside")
        sources = top_sources(top, "TopMetal2", args.inset)
        layer = "TopMetal2"
    else:
        if not args.tile_def or not args.tile_height:
            raise SystemExit("power_sources: --level tile needs --tile-def and --tile-height")
        location = read_component(args.def_file, args.tile_instance)
        report(f"feeding the Metal4 stripes of {args.tile_def} where the Metal5 straps over {args.tile_instance} "
               f"({location[2]} at {location[0]:.2f}, {location[1]:.2f}) cross them")
        sources = tile_sources(read_stripes(args.tile_def), top, location, args.tile_height, "Metal5", "Metal4")
        layer = "Metal4"
    for net, points in sources.items():
        report(f"{net}: {len(points)} points")
        if not points:
            raise SystemExit(f"power_sources: no source point found for {net}")
    block = toml_block(sources, layer)
    if args.check:
        if block not in open(args.check).read():
            raise SystemExit(f"power_sources: FAIL: the source lists of {args.check} are not those of this grid; "
                             f"make power-sources writes them")
        report(f"the source lists of {args.check} are those of this grid")
    elif args.write:
        write_block(args.write, block)
        report(f"wrote the source lists of {args.write}")
    else:
        sys.stdout.write(block)


if __name__ == "__main__":
    main()
