#!/usr/bin/env python3
"""Top floorplan check"""

import argparse
import fnmatch
import sys
import tomllib

import check_floorplan as common
from check_floorplan import CheckError, report

TOLERANCE = 1e-3


def polygon_area(points):
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2.0


def overlaps(box, other):
    return (box[0] < other[2] - TOLERANCE and box[2] > other[0] + TOLERANCE and
            box[1] < other[3] - TOLERANCE and box[3] > other[1] + TOLERANCE)


def read_outline(design):
    """Return the die's edges, each named by its side, and the notch with its inner corner."""
    points = design["outline"]
    x0, y0, x1, y1 = design["die"]
    inner = [(x, y) for x, y in points if x not in (x0, x1) and y not in (y0, y1)]
    if len(inner) != 1:
        raise CheckError(f"the die is not an L: {len(inner)} inner corners in {points}")
    corner = inner[0]
    outer = [(x, y) for x in (x0, x1) for y in (y0, y1) if (x, y) not in points]
    if len(outer) != 1:
        raise CheckError(f"the die is not an L: no single corner is cut away in {points}")
    notch = (min(outer[0][0], corner[0]), min(outer[0][1], corner[1]),
             max(outer[0][0], corner[0]), max(outer[0][1], corner[1]))

    edges = []
    for start, end in zip(points, points[1:] + points[:1]):
        if start[1] == end[1]:
            name = "north" if start[1] == y1 else "south" if start[1] == y0 else "notch"
        elif start[0] == end[0]:
            name = "east" if start[0] == x1 else "west" if start[0] == x0 else "notch"
        else:
            raise CheckError(f"the die's edge {start} to {end} is not rectilinear")
        edges.append((name, start, end))
    report(f"outline: {x1 - x0:.2f} x {y1 - y0:.2f} um, notch {notch[2] - notch[0]:.2f} x "
           f"{notch[3] - notch[1]:.2f} um, inner corner at ({corner[0]:.2f}, {corner[1]:.2f})")
    return edges, notch, corner


def component_box(component, cell):
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def sort_components(design, cells, tile_master, failures):
    """Split the placed components into tiles, other macros and standard cells."""
    tiles, srams, standard = {}, {}, {}
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            raise CheckError(f"no LEF size for {component['master']} of {name}")
        if not component["placed"]:
            failures.append(f"{name} is not placed")
            continue
        box = component_box(component, cell)
        if component["master"] == tile_master:
            tiles[name] = box
        elif cell["class"] == "BLOCK":
            srams[name] = box
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            standard[name] = box
    if len(tiles) < 2:
        raise CheckError(f"the DEF holds {len(tiles)} instances of {tile_master}")
    report(f"components: {len(tiles)} tiles, {len(srams)} other macros, {len(standard)} standard cells")
    return tiles, srams, standard


def check_utilization(design, tiles, srams, standard, target, floor, final_band, failures):
    share = polygon_area(design["outline"]) - sum((b[2] - b[0]) * (b[3] - b[1]) for b in tiles.values())
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in standard.values())
    sram_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in srams.values())
    utilization = 100.0 * (cell_area + sram_area) / share
    report(f"utilization {utilization:.1f}%: cells {cell_area:,.0f} um2 and macros {sram_area:,.0f} um2 "
           f"in {share:,.0f} um2, the die less the tile footprints")

    # Judge a final layout against the target itself, since the clock tree
    # and repair are in it
    if final_band is not None:
        if abs(utilization - target) > final_band:
            failures.append(f"utilization {utilization:.1f}% of the final layout is more than {final_band:g} points "
                            f"from the {target:g}% target")
        return
    if utilization < target:
        report(f"utilization misses the {target:g}% target; the check fails only outside {floor:g} to {target:g}%")
    if utilization < floor:
        failures.append(f"utilization {utilization:.1f}% is under {floor:g}%, so the outline no longer fits the "
                        f"netlist or the tile")
    if utilization > target:
        failures.append(f"utilization {utilization:.1f}% is over the {target:g}% target before the clock tree "
                        f"and repair")


def check_orientation(tiles, srams, design, allowed, failures):
    for name in list(tiles) + list(srams):
        orient = design["components"][name]["orient"]
        if orient not in allowed:
            failures.append(f"macro {name} is placed {orient}, not {' or '.join(allowed)}")
    report(f"orientation: {len(tiles) + len(srams)} macros checked for {' or '.join(allowed)}")


def on_edge(box, start, end):
    """Return 1 if a pin box lies on the edge from start to end."""
    if start[1] == end[1]:
        low, high = sorted((start[0], end[0]))
        touches = abs(box[2] - start[1]) < TOLERANCE or abs(box[4] - start[1]) < TOLERANCE
        return touches and box[1] >= low - TOLERANCE and box[3] <= high + TOLERANCE
    low, high = sorted((start[1], end[1]))
    touches = abs(box[1] - start[0]) < TOLERANCE or abs(box[3] - start[0]) < TOLERANCE
    return touches and box[2] >= low - TOLERANCE and box[4] <= high + TOLERANCE


def check_pins(design, edges, corner, rules, reach, failures):
    counts = {}
    farthest = 0.0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        plain = common.unescape(name)
        wanted = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(plain, pattern)), None)
        if wanted is None:
            failures.append(f"pin {plain} has no edge in the rules")
            continue
        if not pin["placed"] or not pin["shapes"]:
            failures.append(f"pin {plain} is not placed")
            continue
        boxes = common.pin_box(pin)
        found = {edge for edge, start, end in edges for box in boxes if on_edge(box, start, end)}
        if wanted not in found:
            failures.append(f"pin {plain} is on {', '.join(sorted(found)) or 'no edge'}, not on the {wanted} edge")
            continue
        if wanted == "notch":
            x = (boxes[0][1] + boxes[0][3]) / 2
            y = (boxes[0][2] + boxes[0][4]) / 2
            distance = abs(x - corner[0]) + abs(y - corner[1])
            farthest = max(farthest, distance)
            if distance > reach:
                failures.append(f"pin {plain} is {distance:.1f} um from the inner corner, over {reach:g} um")
        counts[wanted] = counts.get(wanted, 0) + 1
    report("pins: " + ", ".join(f"{count} on the {edge} edge" for edge, count in sorted(counts.items())) +
           f"; notch pins at most {farthest:.1f} um from the inner corner")


def tile_channels(tiles):
    """Return the channels between tiles that stand side by side in a row, west to east."""
    channels = []
    for name, box in tiles.items():
        row = [(other, other_box) for other, other_box in tiles.items()
               if other != name and other_box[0] >= box[2] - TOLERANCE
               and min(box[3], other_box[3]) - max(box[1], other_box[1]) > TOLERANCE]
        if not row:
            continue
        neighbour, other_box = min(row, key=lambda entry: entry[1][0])
        channels.append((name, neighbour, (box[2], max(box[1], other_box[1]), other_box[0], min(box[3], other_box[3]))))
    return sorted(channels, key=lambda channel: (channel[2][1], channel[2][0]))


def check_channels(tiles, max_width, failures):
    channels = tile_channels(tiles)
    if not channels:
        raise CheckError("no two tiles stand side by side")
    for west, east, box in channels:
        width = box[2] - box[0]
        report(f"channel {common.unescape(west)} to {common.unescape(east)}: {width:.2f} um")
        if width > max_width + TOLERANCE:
            failures.append(f"the channel between {common.unescape(west)} and {common.unescape(east)} is "
                            f"{width:.2f} um wide, over {max_width:g} um")
    overlapping = [(a, b) for a in tiles for b in tiles if a < b and overlaps(tiles[a], tiles[b])]
    for a, b in overlapping:
        failures.append(f"tiles {common.unescape(a)} and {common.unescape(b)} overlap")
    return channels


def check_keepouts(standard, channels, notch, tiles, srams, failures):
    regions = [(f"the channel {common.unescape(west)} to {common.unescape(east)}", box) for west, east, box in channels]
    regions.append(("the notch", notch))
    regions += [(f"macro {common.unescape(name)}", box) for name, box in list(tiles.items()) + list(srams.items())]
    for label, region in regions:
        inside = [name for name, box in standard.items() if overlaps(box, region)]
        if inside:
            failures.append(f"{len(inside)} standard cells lie in {label}, such as {common.unescape(inside[0])}")
    report(f"keep-outs: {len(standard)} cells checked against {len(channels)} channels, the notch and "
           f"{len(tiles) + len(srams)} macros")


def check_settings(layers, max_layer, adjusted, failures):
    order = {layer: index for index, layer in enumerate(layers)}
    for layer in adjusted:
        if layer not in order:
            raise CheckError(f"unknown layer {layer} in the layer adjustments")
        if order[layer] > order[max_layer]:
            failures.append(f"the layer adjustments give {layer} to signals, above {max_layer}")
    report(f"settings: layer adjustments on {' '.join(adjusted) or 'no layer'}")


def main():
    parser = argparse.ArgumentParser(
        description="Holds the placed top's DEF and the flow's settings to the floorplan: utilization, macro "
                    "orientation, pin edges, tile channels, keep-outs and routing layers. Every finding is listed, "
                    "and an input that cannot be read fails the check.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--tile", default="olt_tile", help="master of the hardened tiles")
    parser.add_argument("--utilization", type=float, required=True,
                        help="target at the final layout, percent; a placed top above it fails")
    parser.add_argument("--utilization-floor", type=float, required=True,
                        help="least utilization before the floorplan is to be redone, percent")
    parser.add_argument("--final-band", type=float, default=None,
                        help="judge a final layout, which may lie this many points either side of the target")
    parser.add_argument("--orientation", action="append", default=[],
                        help="allowed orientation of a macro (DEF name); N and FS unless given")
    parser.add_argument("--pin-edge", action="append", required=True,
                        help="PATTERN=EDGE, first match wins; EDGE is north, south, east, west or notch")
    parser.add_argument("--corner-reach", type=float, required=True,
                        help="greatest distance of a notch pin from the inner corner, um")
    parser.add_argument("--max-channel", type=float, required=True, help="widest channel between tiles, um")
    parser.add_argument("--max-layer", required=True, help="the flow's highest signal layer")
    parser.add_argument("--layer-adjustments", default="", help="the flow's global-route adjustments, LAYER SHARE ...")
    parser.add_argument("--limits", required=True, help="the design's limits file")
    args = parser.parse_args()
    common.PROGRAM = "check_floorplan_top"

    failures = []
    try:
        rules = []
        for rule in args.pin_edge:
            pattern, _, edge = rule.rpartition("=")
            if not pattern or edge not in ("north", "south", "east", "west", "notch"):
                raise CheckError(f"unknown pin rule {rule}")
            rules.append((pattern, edge))
        words = args.layer_adjustments.split()
        if len(words) % 2:
            raise CheckError(f"the layer adjustments '{args.layer_adjustments}' are not in pairs")
        with open(args.limits, "rb") as file:
            limits = tomllib.load(file)
        cells, layers = common.read_lef(args.lef)
        if args.tile not in cells:
            raise CheckError(f"no LEF holds {args.tile}")
        report(f"reading {args.def_file}")
        design = common.read_def(args.def_file)
        report(f"{len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

        edges, notch, corner = read_outline(design)
        tiles, srams, standard = sort_components(design, cells, args.tile, failures)
        check_utilization(design, tiles, srams, standard, args.utilization, args.utilization_floor, args.final_band,
                          failures)
        check_orientation(tiles, srams, design, args.orientation or ["N", "FS"], failures)
        check_pins(design, edges, corner, rules, args.corner_reach, failures)
        channels = check_channels(tiles, args.max_channel, failures)
        check_keepouts(standard, channels, notch, tiles, srams, failures)
        common.check_layers(design, layers, args.max_layer, limits, failures)
        check_settings(layers, args.max_layer, words[0::2], failures)
    except (CheckError, OSError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        report(f"FAIL: the check could not run: {error}")
        sys.exit(1)

    for failure in failures:
        report("FAIL: " + failure)
    if failures:
        report(f"FAIL: {len(failures)} findings")
        sys.exit(1)
    report("PASS")


if __name__ == "__main__":
    main()
