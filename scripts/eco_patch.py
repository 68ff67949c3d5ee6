#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist"""

import argparse
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbpq?|sdfrbpq?|dfrbp|dllr|dlhq|dlhr|slgcp|lgcp)_")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")

# Register pins of the checker's points
POINT_PINS = {"data": "D", "clear": "RESET_B"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{},;:.=]")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    """One flat module: ports, instances and their pin connections"""

    def __init__(self, path, top):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.widths = {}
        self.parse(list(tokens(path)), top)
        self.drivers = {}
        self.loads = defaultdict(list)

    def parse(self, words, top):
        position = 0
        while position < len(words):
            if words[position] == "module" and words[position + 1] == top:
                break
            position += 1
        else:
            sys.exit(f"eco_patch: module {top} not found")
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if words[position] == "[":
                    high, low = int(words[position + 1]), int(words[position + 3])
                    width = (high, low)
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        name = words[position]
                        if width:
                            self.widths[name] = width
                        bits = [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)] if width else [name]
                        if word == "input":
                            self.inputs.update(bits)
                        elif word == "output":
                            self.outputs.update(bits)
                    position += 1
                position += 1
                continue
            if word == "assign":
                sys.exit("eco_patch: assign statements are not handled")
            master, name = word, words[position + 1]
            position += 2
            if words[position] != "(":
                sys.exit(f"eco_patch: cannot read instance {name} of {master}")
            position += 1
            pins = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    position += 3
                    depth = 1
                    bits = []
                    while depth:
                        if words[position] == "(":
                            depth += 1
                        elif words[position] == ")":
                            depth -= 1
                            if not depth:
                                break
                        bits.append(words[position])
                        position += 1
                    pins[pin] = self.expand(bits)
                    position += 1
                else:
                    position += 1
            position += 2
            self.instances[name] = (master, pins)

    def expand(self, bits):
        """Return the bit nets of one connection, most significant first"""
        if not bits:
            return []
        if bits[0] == "{":
            nets = []
            index = 1
            while bits[index] != "}":
                if bits[index] == ",":
                    index += 1
                    continue
                piece = [bits[index]]
                if index + 1 < len(bits) and bits[index + 1] == "[":
                    close = bits.index("]", index)
                    piece = bits[index:close + 1]
                    index = close + 1
                else:
                    index += 1
                nets += self.expand(piece)
            return nets
        name = bits[0]
        if len(bits) == 1:
            if name in self.widths:
                high, low = self.widths[name]
                return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
            return [name]
        if bits[1] == "[" and bits[3] == "]":
            return [f"{name}[{bits[2]}]"]
        if bits[1] == "[" and bits[3] == ":":
            high, low = int(bits[2]), int(bits[4])
            return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
        sys.exit(f"eco_patch: cannot read connection {' '.join(bits)}")


def pin_directions(paths):
    """Map each cell to its output pins, from Liberty files"""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        group = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match and cell:
                group = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and group and match.group(1) == "output":
                outputs[cell].add(group)
    return outputs


def cell_functions(paths):
    """Map each cell's output pin to its Liberty function, as Python"""
    functions = defaultdict(dict)
    expressions = defaultdict(dict)
    for path in paths:
        cell = None
        group = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match and cell:
                group = match.group(2)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and group:
                text = match.group(1)
                if "IQ" in text:
                    continue
                expressions[cell][group] = text
                text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
                functions[cell][group] = compile(text.strip(), f"{cell}/{group}", "eval")
    cell_functions.expressions = expressions
    return functions


def simulate(netlist, outputs, functions, leaf_values):
    """Evaluate every net over the vectors that leaf_values gives each leaf"""
    values = {}
    width_mask = leaf_values("mask")

    def value_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                values[current] = leaf_values(("open", current))
                stack.pop()
                continue
            instance, pin = driver
            if instance is None:
                values[current] = leaf_values(("port", pin))
                stack.pop()
                continue
            master, pins = netlist.instances[instance]
            if SEQUENTIAL.match(master) or pin not in functions.get(master, {}):
                values[current] = leaf_values(("leaf", instance, pin))
                stack.pop()
                continue
            inputs = {name: nets[0] for name, nets in pins.items() if name not in outputs[master]}
            waiting = [net_bit for net_bit in inputs.values() if net_bit not in values]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {name: values[net_bit] for name, net_bit in inputs.items()}
            scope.update(ZERO=0, ONE=width_mask)
            values[current] = eval(functions[master][pin], {}, scope) & width_mask
            stack.pop()
        return values[net]

    return value_of


def leaf_vectors(seed, segments=64, segment_bits=512):
    """Give each leaf the same random vectors in both netlists. Most segments
    draw the bits of each bus with a bias of its own, so that wide decodes,
    counters' carries and an address of 0 are reached."""
    import random
    width = segments * segment_bits
    cache = {}

    def draw(generator, bias):
        if bias == 0:
            return generator.getrandbits(segment_bits)
        words = [generator.getrandbits(segment_bits) for _ in range(abs(bias))]
        value = words[0]
        for word in words[1:]:
            value = value & word if bias > 0 else value | word
        return value

    def values(leaf):
        if leaf == "mask":
            return (1 << width) - 1
        if leaf not in cache:
            bus = re.sub(r"\[\d+\]", "", str(leaf))
            generator = random.Random(f"{seed}:{leaf}")
            value = 0
            for segment in range(segments):
                if segment < 4:
                    bias = 0
                elif segment < 24:
                    bias = random.Random(f"{seed}:{segment}:{leaf}").choice([6, 3, 0, -3, -6])
                else:
                    bias = random.Random(f"{seed}:{segment}:{bus}").choice([6, 3, 0, -3, -6])
                value |= draw(generator, bias) << (segment * segment_bits)
            cache[leaf] = value
        return cache[leaf]

    return values


def smt_expression(text, pins):
    """Turn a Liberty function into an SMT-LIB term over the given pin terms"""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|]", text)
    position = 0

    def primary():
        nonlocal position
        word = words[position]
        position += 1
        if word == "!":
            return f"(not {primary()})"
        if word == "(":
            value = disjunction()
            position += 1
            return value
        if word == "0":
            return "false"
        if word == "1":
            return "true"
        return pins[word]

    def conjunction():
        nonlocal position
        terms = [primary()]
        while position < len(words) and words[position] in ("*", "&"):
            position += 1
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        nonlocal position
        terms = [conjunction()]
        while position < len(words) and words[position] == "^":
            position += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def disjunction():
        nonlocal position
        terms = [exclusive()]
        while position < len(words) and words[position] in ("+", "|"):
            position += 1
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Prover:
    """Proves nets of two netlists equal over their shared leaves with an SMT
    solver"""

    def __init__(self, netlists, outputs, solver):
        self.netlists = netlists
        self.outputs = outputs
        self.solver = solver
        self.lines = ["(set-logic QF_UF)"]
        self.defined = {}
        self.leaves = set()

    def leaf(self, key):
        symbol = "|" + "/".join(str(part) for part in key).replace("|", "_") + "|"
        if symbol not in self.leaves:
            self.leaves.add(symbol)
            self.lines.append(f"(declare-const {symbol} Bool)")
        return symbol

    def term(self, tag, net):
        netlist = self.netlists[tag]
        expressions = cell_functions.expressions
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.defined:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                self.defined[(tag, current)] = self.leaf((tag, "open", current))
                stack.pop()
                continue
            instance, pin = driver
            if instance is None:
                self.defined[(tag, current)] = self.leaf(("port", pin))
                stack.pop()
                continue
            master, pins = netlist.instances[instance]
            if SEQUENTIAL.match(master) or pin not in expressions.get(master, {}):
                self.defined[(tag, current)] = self.leaf(("leaf", instance, pin))
                stack.pop()
                continue
            inputs = {name: nets[0] for name, nets in pins.items() if name not in self.outputs[master]}
            waiting = [bit for bit in inputs.values() if (tag, bit) not in self.defined]
            if waiting:
                stack.extend(waiting)
                continue
            symbol = "|" + f"{tag}/{current}".replace("|", "_") + "|"
            body = smt_expression(expressions[master][pin], {name: self.defined[(tag, bit)] for name, bit in inputs.items()})
            self.lines.append(f"(define-fun {symbol} () Bool {body})")
            self.defined[(tag, current)] = symbol
            stack.pop()
        return self.defined[(tag, net)]

    def prove(self, pairs, work):
        """Return the pairs (net of one, net of the other, inverted) that are
        not proved equal"""
        import subprocess
        checks = []
        for first, second, inverted in pairs:
            left = self.term("patched", first)
            right = self.term("layout", second)
            right = f"(not {right})" if inverted else right
            checks.append(f"(push 1)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop 1)")
        with open(work, "w") as out:
            out.write("\n".join(self.lines) + "\n" + "\n".join(checks) + "\n")
        result = subprocess.run([self.solver, "-smt2", work], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            sys.exit(f"eco_patch: FAIL, the solver gave {len(answers)} answers for {len(pairs)} checks: "
                     f"{result.stderr.strip()[:200]}")
        return [pair for pair, answer in zip(pairs, answers) if answer == "sat"]


def connect_maps(netlist, outputs):
    """Find each net's driver and loads"""
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            width = len(nets)
            for position, net in enumerate(nets):
                bit = f"{pin}[{width - 1 - position}]" if width > 1 else pin
                if pin in outputs.get(master, ()):
                    netlist.drivers[net] = (name, bit)
                else:
                    netlist.loads[net].append((name, bit))
    for port in netlist.inputs:
        netlist.drivers[port] = (None, port)


def read_changed(path):
    """Read the registers whose next state differs, one a line as name:pin"""
    changed = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            changed.append(line)
    return changed


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def copy_cones(netlist, outputs, changed, prefix, reuse=None, used=None):
    """Collect the fan-in cones of the changed registers' pins, back to
    registers, macros and ports, or to a net that the database already
    carries with the same function"""
    cells = {}
    masters = {}
    leaves = {}
    endpoints = []

    def reference(net):
        if net in leaves:
            return leaves[net]
        if reuse:
            kept = reuse(net)
            if kept and used is not None:
                used.append((net, kept[1], True) if isinstance(kept, tuple) else (net, kept, False))
            if isinstance(kept, tuple):
                name = f"{prefix}_inv_{sanitize(kept[1])}"
                new_net = f"{prefix}_{sanitize(net)}"
                cells[name] = [("A", ("net", kept[1])), ("Y", ("new", new_net))]
                masters[name] = "sg13g2_inv_1"
                leaves[net] = ("new", new_net)
                return leaves[net]
            if kept:
                leaves[net] = ("net", kept)
                return leaves[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_patch: net {net} has no driver")
        instance, pin = driver
        if instance is None:
            leaves[net] = ("port", pin)
            return leaves[net]
        master = netlist.instances[instance][0]
        if SEQUENTIAL.match(master) or not master.startswith("sg13g2_"):
            leaves[net] = ("leaf", instance, pin)
            return leaves[net]
        new_net = f"{prefix}_{sanitize(net)}"
        leaves[net] = ("new", new_net)
        stack = [instance]
        while stack:
            name = stack.pop()
            if name in cells:
                continue
            master, pins = netlist.instances[name]
            masters[name] = master
            cells[name] = []
            for pin, nets in pins.items():
                for net_bit in nets:
                    if pin in outputs[master]:
                        leaves.setdefault(net_bit, ("new", f"{prefix}_{sanitize(net_bit)}"))
                        cells[name].append((pin, leaves[net_bit]))
                    else:
                        cells[name].append((pin, reference(net_bit)))
        return leaves[net]

    for point in changed:
        instance, _, pin = point.rpartition(":")
        pin = POINT_PINS.get(pin, pin)
        if instance not in netlist.instances:
            sys.exit(f"eco_patch: changed register {instance} is not in the new netlist")
        master, pins = netlist.instances[instance]
        if pin not in pins or len(pins[pin]) != 1:
            sys.exit(f"eco_patch: {instance} has no single pin {pin}")

        # Give each pin that a tie cell drives a tie cell of its own, as the
        # layout flow does, so that no tie cell drives pins across the block
        driver = netlist.drivers.get(pins[pin][0])
        if driver and driver[0] and TIE.match(netlist.instances[driver[0]][0]):
            tie = f"{prefix}_tie_{sanitize(instance)}"
            tie_net = f"{prefix}_{sanitize(instance)}_{pin}"
            cells[tie] = [(driver[1], ("new", tie_net))]
            masters[tie] = netlist.instances[driver[0]][0]
            endpoints.append((instance, pin, ("new", tie_net)))
            continue
        endpoints.append((instance, pin, reference(pins[pin][0])))
    return cells, masters, endpoints


def cell_name(name, prefix):
    return name if name.startswith(prefix + "_") else f"{prefix}_{sanitize(name)}"


def tcl_word(text):
    return "{" + text + "}"


def write_patch(path, masters, cells, endpoints, prefix):
    """Write the patch as Tcl lists that the ECO stage reads"""
    with open(path, "w") as out:
        out.write(f"# Functional patch, written by scripts/eco_patch.py; {len(cells)} cells\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            out.write(f"  {{{cell_name(name, prefix)} {masters[name]}}}\n")
        out.write("}\n")
        out.write("set eco_pins {\n")
        for name in sorted(cells):
            for pin, ref in cells[name]:
                out.write(f"  {{{cell_name(name, prefix)} {pin} {{{' '.join(tcl_word(part) for part in ref)}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for instance, pin, ref in endpoints:
            out.write(f"  {{{tcl_word(instance)} {pin} {{{' '.join(tcl_word(part) for part in ref)}}}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the resynthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--changed", required=True, help="changed register pins, one a line")
    parser.add_argument("--layout", help="netlist of the routed database, whose nets the cones may reuse")
    parser.add_argument("--seed", default="eco1", help="seed of the vectors that match nets")
    parser.add_argument("--solver", default="z3", help="SMT solver that proves reused nets equal")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    print(f"eco_patch: reading {args.netlist}")
    outputs = pin_directions(args.lib)
    netlist = Netlist(args.netlist, args.top)
    connect_maps(netlist, outputs)
    changed = read_changed(args.changed)
    if not changed:
        sys.exit("eco_patch: the list of changed registers is empty")
    print(f"eco_patch: {len(changed)} changed register pins")
    reuse = None
    if args.layout:
        print(f"eco_patch: matching nets with {args.layout}")
        layout = Netlist(args.layout, args.top)
        connect_maps(layout, outputs)
        functions = cell_functions(args.lib)
        vectors = leaf_vectors(args.seed)
        value_layout = simulate(layout, outputs, functions, vectors)
        value_new = simulate(netlist, outputs, functions, vectors)
        mask = vectors("mask")
        by_value = defaultdict(list)
        for net in sorted(layout.drivers):
            if layout.drivers[net][0] is not None:
                value = value_layout(net)
                if value not in (0, mask):
                    by_value[value].append(net)
        print(f"eco_patch: {len(by_value)} distinct functions among the layout's nets")
        rejected = set()

        def reuse(net):
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] is None:
                return None
            value = value_new(net)
            for kept in by_value.get(value, ()):
                if (net, kept, False) not in rejected:
                    return kept
            for kept in by_value.get(value ^ mask, ()):
                if (net, kept, True) not in rejected:
                    return ("inverted", kept)
            return None

    # Prove every reused net equal to the cone that it stands for, and copy
    # further back past each one that the proof refuses
    proved = set()
    rounds = 0
    while True:
        used = []
        cells, cell_masters, endpoints = copy_cones(netlist, outputs, changed, args.prefix, reuse, used)
        if not reuse:
            break
        prover = Prover({"patched": netlist, "layout": layout}, outputs, args.solver)
        waiting = sorted(set(used) - proved)
        if not waiting:
            break
        rounds += 1
        failed = prover.prove(waiting, args.tcl + ".smt2")
        proved.update(pair for pair in waiting if pair not in failed)
        rejected.update(failed)
        print(f"eco_patch: round {rounds}, {len(waiting) - len(failed)} reused nets proved equal, {len(failed)} refused")
        if not failed:
            break
    masters = defaultdict(int)
    for name in cells:
        masters[cell_masters[name]] += 1
    kinds = defaultdict(int)
    for pins in cells.values():
        for _, ref in pins:
            kinds[ref[0]] += 1
    write_patch(args.tcl, cell_masters, cells, endpoints, args.prefix)
    summary = {"changed": len(changed), "cells": len(cells), "masters": dict(sorted(masters.items())),
               "pin_kinds": dict(kinds)}
    json.dump(summary, open(args.summary, "w"), indent=2)
    print(f"eco_patch: {len(cells)} cells in the cones of {len(endpoints)} pins, written to {args.tcl}")


if __name__ == "__main__":
    main()
