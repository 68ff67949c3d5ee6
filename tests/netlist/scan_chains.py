#!/usr/bin/env python3
"""Traces the scan chains of a layout netlist and writes their lengths as plusargs."""

import argparse
import re
import sys

PROGRAM = "scan_chains"
STATEMENT = re.compile(r"^\s*(\\?\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", re.S)
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")


class TraceError(Exception):
    pass


def report(message):
    print(f"{PROGRAM}: {message}", flush=True)


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# Netlist

def bits(text):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [name(part) for part in text[1:-1].split(",")]
    return [name(text)]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"//[^\n]*", "", file.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            header, _, rest = body.partition(";")
            module = {"name": name(header.split("(")[0]), "ports": {}, "cells": [], "assigns": []}
            for statement in rest.split(";"):
                statement = statement.strip()
                word = statement.split(None, 1)[0] if statement else ""
                if word in ("input", "output"):
                    match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 0
                    for port in match.group(5).split(","):
                        module["ports"][name(port)] = (match.group(1), width)
                elif word == "assign":
                    left, right = statement[len("assign"):].split("=")
                    module["assigns"].append((name(left), name(right)))
                elif word and word not in ("wire", "inout", "supply0", "supply1"):
                    match = STATEMENT.match(statement)
                    if match:
                        pins = {pin: bits(net) for pin, net in CONNECTION.findall(match.group(3))}
                        module["cells"].append((name(match.group(1)), name(match.group(2)), pins))
            modules[module["name"]] = module
    return modules


def port_bits(module, port):
    direction, width = module["ports"][port]
    return [f"{port}[{index}]" for index in reversed(range(width))] if width else [port]


class Level:
    """Loads of every net of one module, and the chains through it."""

    def __init__(self, modules, top):
        self.modules = modules
        self.module = modules[top]
        self.loads = {}
        self.outputs = {}
        for cell, instance, pins in self.module["cells"]:
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((cell, instance, pin, len(nets) - 1 - index, pins))
        for left, right in self.module["assigns"]:
            self.loads.setdefault(right, []).append(("assign", left, "A", 0, {"A": [right], "X": [left]}))
        for port, (direction, _) in self.module["ports"].items():
            if direction == "output":
                for bit in port_bits(self.module, port):
                    self.outputs[bit] = port
        self.inner = {}

    def successors(self, net):
        """Chain elements that a net reaches through buffers and inverters, with their inversion."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and self.outputs[net].startswith("scan_out"):
                found.append(("port", net, inverted))
            for cell, instance, pin, index, pins in self.loads.get(net, []):
                if pin == "SCD":
                    found.append(("flop", pins["Q"][0], inverted))
                elif cell == "assign" or (BUFFER.fullmatch(cell) and pin == "A"):
                    output = pins.get("X") or pins.get("Y")
                    pending.append((output[0], inverted ^ cell.startswith("sg13g2_inv")))
                elif cell in self.modules and pin.startswith("scan_in"):
                    length, flip, out_port, out_index = self.inner_chain(cell, f"{pin}[{index}]")
                    width = len(pins[out_port])
                    found.append(("block", pins[out_port][width - 1 - out_index], inverted ^ flip, length))
        return found

    def inner_chain(self, cell, port):
        key = (cell, port)
        if key not in self.inner:
            level = Level(self.modules, cell)
            length, inverted, end = level.trace(port)
            port_name, _, rest = end.partition("[")
            self.inner[key] = (length, inverted, port_name, int(rest.rstrip("]") or 0))
        return self.inner[key]

    def trace(self, start):
        """Length, inversion and end port of the chain that starts at an input port."""
        net, length, inverted = start, 0, 0
        for _ in range(1_000_000):
            found = self.successors(net)
            if len(found) != 1:
                raise TraceError(f"{self.module['name']}: the chain from {start} leads to {len(found)} "
                                 f"elements after {length} flops, at net {net}: {found[:4]}")
            kind, net, flip = found[0][:3]
            inverted ^= flip
            if kind == "port":
                return length, inverted, net
            length += found[0][3] if kind == "block" else 1
        raise TraceError(f"{self.module['name']}: the chain from {start} does not end")

    def scan_flops(self):
        count = sum(1 for cell, _, pins in self.module["cells"] if "SCD" in pins)
        for cell, _, _ in self.module["cells"]:
            if cell in self.modules:
                count += Level(self.modules, cell).scan_flops()
        return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlists of the level and its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains planned")
    parser.add_argument("--out", required=True, help="file of plusargs for the shift testbench")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise TraceError(f"no module {args.top} in {', '.join(args.netlist)}")
        level = Level(modules, args.top)
        inputs = port_bits(level.module, "scan_in")[::-1]
        if len(inputs) != args.chains:
            raise TraceError(f"{args.top} has {len(inputs)} scan inputs, {args.chains} chains are planned")
        plusargs = [f"+chains={args.chains}"]
        total = 0
        for index, start in enumerate(inputs):
            length, inverted, end = level.trace(start)
            if end != f"scan_out[{index}]":
                raise TraceError(f"the chain from {start} ends at {end}")
            report(f"{args.top} chain {index}: {start} -> {end}, {length} flops"
                   f"{', inverting' if inverted else ''}")
            plusargs += [f"+length{index}={length}", f"+invert{index}={inverted}"]
            total += length
        flops = level.scan_flops()
        report(f"{args.top}: {total} of {flops} scan flops lie on the {args.chains} chains")
        if total != flops:
            raise TraceError(f"{flops - total} scan flops lie on no chain")
    except (TraceError, OSError, KeyError, ValueError) as error:
        report(f"FAIL: {error}")
        sys.exit(1)

    with open(args.out, "w") as file:
        file.write(" ".join(plusargs) + "\n")
    report(f"wrote {args.out}")


if __name__ == "__main__":
    main()
