#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import re
import sys
import tomllib

# Cells that pass a scan chain's data on unchanged or inverted
BUFFER_PINS = {"sg13g2_buf": ("A", "X", False), "sg13g2_dlygate": ("A", "X", False), "sg13g2_inv": ("A", "Y", True)}
SCAN_FLOP = "sg13g2_sdf*"
PLAIN_FLOP = "sg13g2_df*"


# Name on every line of progress, set by a script that reuses these checks
PROGRAM = "check_floorplan"


class CheckError(Exception):
    pass


def report(message):
    print(PROGRAM + ": " + message, flush=True)


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Return the cells' sizes and classes, and the routing layers in order."""
    cells = {}
    layers = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if not size:
                raise CheckError(f"LEF macro {match.group(1)} has no size")
            outputs = {pin.group(1) for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M)
                       if re.search(r"DIRECTION\s+OUTPUT", pin.group(2))}
            cells[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "outputs": outputs,
            }
    if not cells:
        raise CheckError("the LEF files hold no cells")
    if not layers:
        raise CheckError("the LEF files hold no routing layers")
    return cells, layers


def section(text, name):
    match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+([^;]*);", text)
    if not units or not die:
        raise CheckError("the DEF has no units or die area")
    scale = float(units.group(1))

    # A die of two points is a rectangle, one of four or more a polygon
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        raise CheckError(f"the DEF's die area has {len(points)} points")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    design = {"die": [min(xs), min(ys), max(xs), max(ys)], "outline": points, "rows": [], "components": {},
              "pins": {}, "nets": {}, "special_layers": set()}

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    for entry in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if not match:
            name = entry.split()[1]
            design["components"][name] = {"master": entry.split()[2], "placed": False}
            continue
        name, master, _, x, y, orient = match.groups()
        design["components"][name] = {"master": master, "placed": True, "x": int(x) / scale,
                                      "y": int(y) / scale, "orient": orient}

    for entry in section(text, "PINS"):
        name = entry.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        special = "+ SPECIAL" in entry or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        shapes = [(layer, *(int(value) / scale for value in box)) for layer, *box in
                  re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        design["pins"][name] = {"net": net.group(1) if net else None, "special": bool(special),
                                "direction": direction.group(1) if direction else None,
                                "placed": placed, "shapes": shapes, "scale": scale}

    for entry in section(text, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(\S+)\s+\d+", entry))
    for entry in section(text, "NETS"):
        name = entry.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][name] = pins
        design.setdefault("wire_layers", set()).update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return design


def pin_box(pin):
    """The absolute boxes of a pin's shapes."""
    x0, y0, orient = pin["placed"].groups()
    x0, y0 = int(x0) / pin["scale"], int(y0) / pin["scale"]
    turn = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
            "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}[orient]
    boxes = []
    for layer, xa, ya, xb, yb in pin["shapes"]:
        xs = [x0 + turn[0] * xa + turn[1] * ya, x0 + turn[0] * xb + turn[1] * yb]
        ys = [y0 + turn[2] * xa + turn[3] * ya, y0 + turn[2] * xb + turn[3] * yb]
        boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return boxes


def check_utilization(design, cells, target, growth, failures):
    area = 0.0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            raise CheckError(f"no LEF size for {component['master']} of {name}")
        if cell["class"] == "CORE" and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            area += cell["width"] * cell["height"]
    x0, y0, x1, y1 = design["die"]
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    # The die holds target / (1 + growth) once placed; placement's own buffers
    # may add up to 6 points, and more than 4 points under it means a stale die
    expected = target / (1.0 + growth / 100.0)
    low, high = expected - 4.0, expected + 6.0
    report(f"utilization {utilization:.1f}% of the {x1 - x0:.2f} x {y1 - y0:.2f} um die "
           f"({area:.0f} um2 of cells), band {low:.1f} to {high:.1f}%")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% lies outside {low:.1f} to {high:.1f}%")


def check_keepouts(design, cells, halo, failures):
    if not design["rows"]:
        raise CheckError("the DEF has no rows")
    row_height = min(cells[c["master"]]["height"] for c in design["components"].values()
                     if cells[c["master"]]["class"] == "CORE")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    macros = []
    outside = 0
    for name, component in design["components"].items():
        if not component["placed"]:
            failures.append(f"{name} is not placed")
            continue
        cell = cells[component["master"]]
        width, height = cell["width"], cell["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if cell["class"] == "BLOCK":
            macros.append((name, box))
        elif not (box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and
                  box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6):
            outside += 1
            if outside <= 5:
                failures.append(f"cell {name} lies outside the rows, in the edge keep-out")
    report(f"keep-outs: {outside} cells outside the rows ({core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f})")
    for name, box in macros:
        near = [other for other, component in design["components"].items()
                if cells[component["master"]]["class"] == "CORE" and component["placed"]
                and box[0] - halo < component["x"] < box[2] + halo and box[1] - halo < component["y"] < box[3] + halo]
        if near:
            failures.append(f"{len(near)} cells inside the {halo} um halo of macro {name}, such as {near[0]}")
    report(f"keep-outs: {len(macros)} macros checked against a {halo} um halo")


def check_pins(design, edges, failures):
    x0, y0, x1, y1 = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    if not signal:
        raise CheckError("the DEF has no signal pins")
    counts = {}
    for name, pin in sorted(signal.items()):
        edge = next((edge for pattern, edge in edges if fnmatch.fnmatchcase(unescape(name), pattern)), None)
        if edge is None:
            failures.append(f"pin {name} has no edge in the rules")
            continue
        if not pin["placed"] or not pin["shapes"]:
            failures.append(f"pin {name} is not placed")
            continue
        boxes = pin_box(pin)
        touches = {
            "south": any(abs(box[2] - y0) < 1e-3 for box in boxes),
            "north": any(abs(box[4] - y1) < 1e-3 for box in boxes),
            "west": any(abs(box[1] - x0) < 1e-3 for box in boxes),
            "east": any(abs(box[3] - x1) < 1e-3 for box in boxes),
        }
        if not touches[edge]:
            failures.append(f"pin {name} is not on the {edge} edge")
            continue
        counts[edge] = counts.get(edge, 0) + 1
    report("pins: " + ", ".join(f"{count} on the {edge} edge" for edge, count in sorted(counts.items())))


def check_macros(design, cells, failures):
    count = 0
    for name, component in design["components"].items():
        if cells[component["master"]]["class"] != "BLOCK":
            continue
        count += 1
        # Macros keep their Metal4 supply pins upright
        if component.get("orient") not in ("N", "S", "FN", "FS"):
            failures.append(f"macro {name} is turned by 90 degrees ({component.get('orient')})")
    report(f"macros: {count} checked for orientation")


def check_scan(design, cells, chains, scan_enable, first_stage, max_fanout, failures):
    components = design["components"]
    flops = {name for name, c in components.items() if fnmatch.fnmatchcase(c["master"], SCAN_FLOP)}
    plain = [name for name, c in components.items()
             if fnmatch.fnmatchcase(c["master"], PLAIN_FLOP) and name not in flops]
    if plain:
        failures.append(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    if not flops:
        raise CheckError("the DEF holds no scan flops")

    # Pins on each net, and the net on each pin
    loads = {}
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def follow(net, inverted=False, seen=None):
        """Scan inputs, scan enables and output ports behind a net, through buffers."""
        seen = seen if seen is not None else set()
        found = []
        if net in seen:
            return found
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT" and \
                        fnmatch.fnmatchcase(unescape(pin), "scan_out*"):
                    found.append(("PORT", pin, inverted))
                continue
            master = components[instance]["master"]
            if instance in flops and pin in ("SCD", "SCE"):
                found.append((instance, pin, inverted))
                continue
            for prefix, (input_pin, output_pin, inverts) in BUFFER_PINS.items():
                if master.startswith(prefix) and pin == input_pin:
                    following = net_of.get((instance, output_pin))
                    if following:
                        found += follow(following, inverted ^ inverts, seen)
        return found

    # The enable reaches every flop's SCE through a tree of its own
    enabled = {instance for instance, pin, inverted in follow(port_net.get(scan_enable))
               if pin == "SCE" and not inverted}
    if enabled != flops:
        failures.append(f"{len(flops - enabled)} flops have no scan enable from {scan_enable}")
    tree = [port_net.get(scan_enable)]
    widest = 0
    depth = 0
    while tree:
        following = []
        for net in tree:
            sinks = [(instance, pin) for instance, pin in loads.get(net, [])
                     if instance != "PIN" and pin not in cells[components[instance]["master"]]["outputs"]]
            widest = max(widest, len(sinks))
            for instance, pin in sinks:
                master = components[instance]["master"]
                for prefix, (input_pin, output_pin, _) in BUFFER_PINS.items():
                    if master.startswith(prefix) and pin == input_pin:
                        following.append(net_of.get((instance, output_pin)))
        tree = [net for net in following if net]
        depth += 1
    report(f"scan: {scan_enable} reaches {len(enabled)} flops through {depth} levels, at most {widest} loads a net")
    if widest > max_fanout:
        failures.append(f"a net of the {scan_enable} tree has {widest} loads, over {max_fanout}")

    # Walk each chain from its input port to its output port
    visited = set()
    ports = sorted((name for name in design["pins"] if fnmatch.fnmatchcase(unescape(name), "scan_in*")),
                   key=lambda name: [int(d) for d in re.findall(r"\d+", name)])
    if len(ports) != chains:
        failures.append(f"{len(ports)} scan inputs, where {chains} chains are planned")
    for port in ports:
        net = port_net.get(port)
        length = 0
        last = None
        while True:
            found = [entry for entry in follow(net) if entry[1] in ("SCD",) or entry[0] == "PORT"]
            if len(found) != 1:
                failures.append(f"chain from {port} splits or stops after {length} flops "
                                f"({last or port}: {len(found)} next steps)")
                break
            instance, pin, inverted = found[0]
            if inverted:
                failures.append(f"chain from {port} is inverted ahead of {instance}")
            if instance == "PORT":
                break
            if instance in visited:
                failures.append(f"chain from {port} meets {instance} again")
                break
            visited.add(instance)
            length += 1
            last = instance
            net = net_of.get((instance, "Q"))
        if last and first_stage and fnmatch.fnmatchcase(unescape(last), first_stage):
            failures.append(f"chain from {port} ends on the synchronizer stage {last}")
        report(f"scan: chain from {port} holds {length} flops")
    if visited != flops:
        failures.append(f"{len(flops - visited)} of {len(flops)} scan flops are in no chain")
    report(f"scan: {len(visited)} of {len(flops)} flops in {len(ports)} chains")


def check_layers(design, layers, max_layer, limits, failures):
    if max_layer not in layers:
        raise CheckError(f"unknown layer {max_layer}")
    top = limits.get("routing", {}).get("top_layer")
    supply = limits.get("routing", {}).get("top_supply_layer", top)
    if top is None:
        raise CheckError("the limits give no routing top_layer")
    order = {layer: index for index, layer in enumerate(layers)}
    if order[max_layer] > order[top]:
        failures.append(f"the flow routes signals up to {max_layer}, above {top}")
    for name, pin in design["pins"].items():
        for layer, *_ in pin["shapes"]:
            bound = supply if pin["special"] else top
            if layer in order and order[layer] > order[bound]:
                failures.append(f"pin {name} has a shape on {layer}, above {bound}")
    for layer in design["special_layers"]:
        if layer in order and order[layer] > order[supply]:
            failures.append(f"the supply grid uses {layer}, above {supply}")
    for layer in design.get("wire_layers", set()):
        if layer in order and order[layer] > order[top]:
            failures.append(f"signal wires use {layer}, above {top}")
    report(f"layers: signals up to {max_layer} (limit {top}), supply layers "
           f"{' '.join(sorted(design['special_layers'], key=lambda l: order.get(l, -1)))} (limit {supply})")


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the flow's settings to the floorplan and scan targets: "
                    "utilization, keep-outs, pin edges, macro orientation, scan chains and routing layers. "
                    "Every finding is listed, and an input that cannot be read fails the check.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--utilization", type=float, required=True, help="target at the final layout, percent")
    parser.add_argument("--growth", type=float, default=0.0,
                        help="area still to come after this stage, percent (0 for a final layout)")
    parser.add_argument("--pin-edge", action="append", required=True,
                        help="EDGE for every pin, or PATTERN=EDGE, first match wins")
    parser.add_argument("--halo", type=float, default=0.0, help="keep-out around macros, um")
    parser.add_argument("--chains", type=int, required=True, help="scan chains planned")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit")
    parser.add_argument("--first-stage", default="*.stage[[]0[]]*",
                        help="names of synchronizer first stages, which may not end a chain")
    parser.add_argument("--max-layer", required=True, help="the flow's highest signal layer")
    parser.add_argument("--limits", required=True, help="the design's limits file")
    args = parser.parse_args()

    failures = []
    try:
        edges = []
        for rule in args.pin_edge:
            pattern, _, edge = rule.rpartition("=")
            if edge not in ("north", "south", "east", "west"):
                raise CheckError(f"unknown edge in {rule}")
            edges.append((pattern or "*", edge))
        with open(args.limits, "rb") as file:
            limits = tomllib.load(file)
        cells, layers = read_lef(args.lef)
        report(f"reading {args.def_file}")
        design = read_def(args.def_file)
        report(f"{len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")
        check_utilization(design, cells, args.utilization, args.growth, failures)
        check_keepouts(design, cells, args.halo, failures)
        check_pins(design, edges, failures)
        check_macros(design, cells, failures)
        check_scan(design, cells, args.chains, args.scan_enable, args.first_stage, args.max_fanout, failures)
        check_layers(design, layers, args.max_layer, limits, failures)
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
