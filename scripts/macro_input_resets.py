#!/usr/bin/env python3
# Resets of the registers behind macro inputs

import argparse
import os
import re
import sys

LIBERTY = os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PINS = ("A_ADDR", "A_BM", "A_DIN")
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "tri", "reg", "supply0", "supply1", "wand", "wor")


class Unreadable(Exception):
    pass


def say(text):
    print(f"macro_input_resets: {text}", flush=True)


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\'&|^*<>\[\]$]+|[(){}:;,]',
                           re.S)


def liberty_tokens(text):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"liberty line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token
    if position != len(text):
        raise Unreadable("liberty ends in an unreadable token")


def parse_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    root = Group("root", [])
    stack = [root]
    n = 0
    while n < len(tokens):
        token = tokens[n]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable("liberty closes more groups than it opens")
            n += 1
            continue
        if n + 1 >= len(tokens):
            raise Unreadable(f"liberty ends after {token!r}")
        if tokens[n + 1] == ":":
            end = tokens.index(";", n + 2)
            stack[-1].attrs.setdefault(token, []).append(" ".join(tokens[n + 2:end]).strip('"'))
            n = end + 1
        elif tokens[n + 1] == "(":
            end = tokens.index(")", n + 2)
            args = [t.strip('"') for t in tokens[n + 2:end] if t != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                n = end + 2
            else:
                stack[-1].attrs.setdefault(token, []).append(" ".join(args))
                n = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            raise Unreadable(f"liberty: unexpected {token!r} {tokens[n + 1]!r}")
    if len(stack) != 1:
        raise Unreadable("liberty leaves a group open")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.constants = {}
        self.sequential = False
        self.asynchronous = {}


def async_pin(expression, cell):
    """Pin and inactive level of a clear or preset expression such as RESET_B'."""
    text = expression.replace(" ", "")
    match = re.fullmatch(r"!?([A-Za-z_]\w*)('?)", text)
    if not match:
        raise Unreadable(f"cell {cell}: cannot read the asynchronous control {expression!r}")
    low_active = text.startswith("!") or match.group(2) == "'"
    return match.group(1), 1 if low_active else 0


def read_cells(path):
    library = parse_liberty(path)
    libraries = [g for g in library.groups if g.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} library groups, not one")
    cells = {}
    for group in libraries[0].groups:
        if group.kind != "cell":
            continue
        cell = Cell(group.args[0])
        for pin in group.groups:
            if pin.kind == "pin":
                direction = pin.attrs.get("direction", [""])[0]
                if direction == "internal":
                    continue
                if direction not in DIRECTIONS:
                    raise Unreadable(f"cell {cell.name} pin {pin.args[0]}: direction {direction!r}")
                cell.directions[pin.args[0]] = direction
                function = pin.attrs.get("function", [""])[0].replace(" ", "")
                if direction == "output" and function in ("0", "1"):
                    cell.constants[pin.args[0]] = int(function)
            elif pin.kind in ("bus", "bundle"):
                raise Unreadable(f"cell {cell.name} has a {pin.kind}, which this check does not read")
            elif pin.kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell.sequential = True
                for key in ("clear", "preset"):
                    for expression in pin.attrs.get(key, []):
                        name, inactive = async_pin(expression, cell.name)
                        cell.asynchronous[name] = inactive
        if "clock_gating_integrated_cell" in group.attrs:
            cell.sequential = True
        cells[cell.name] = cell
    return cells


# Netlist

NETLIST_TOKEN = re.compile(r"\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                           r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|[()\[\]{},;:.=#]", re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {"module", "endmodule", "assign"} | set(DECLARATIONS)


class Token:
    def __init__(self, text, line):
        self.text = text
        self.line = line


def netlist_tokens(text):
    tokens = []
    position = 0
    line = 1
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"line {line}: cannot read {text[position:position + 30]!r}")
        token = match.group()
        if not (token[0].isspace() or token.startswith(("/*", "//", "(*"))):
            if token.startswith("\\"):
                name = token[1:]
                token = name if SIMPLE.fullmatch(name) and name not in KEYWORDS else "\\" + name
            tokens.append(Token(token, line))
        line += token.count("\n") if token[0].isspace() or token.startswith(("/*", "(*")) else 0
        position = match.end()
    if position != len(text):
        raise Unreadable(f"line {line}: cannot read {text[position:position + 30]!r}")
    return tokens


def constant_bits(text, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        width, value = 32, int(text)
        return [("const", (value >> n) & 1) for n in range(width - 1, -1, -1)]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise Unreadable(f"line {line}: decimal constant {text} with unknown digits")
        value = int(digits)
        bits = [str((value >> n) & 1) for n in range(width - 1, -1, -1)]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit] * step
            else:
                bits += list(format(int(digit, 16), f"0{step}b"))
        bits = (["0"] * width + bits)[-width:]
    return [("const", int(b)) if b in "01" else ("const", None) for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.supplies = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.n = 0

    def peek(self, offset=0):
        index = self.n + offset
        return self.tokens[index].text if index < len(self.tokens) else None

    def line(self):
        return self.tokens[min(self.n, len(self.tokens) - 1)].line if self.tokens else 0

    def take(self, expected=None):
        if self.n >= len(self.tokens):
            raise Unreadable(f"the netlist ends early{f', {expected!r} expected' if expected else ''}")
        token = self.tokens[self.n]
        if expected is not None and token.text != expected:
            raise Unreadable(f"line {token.line}: {expected!r} expected, found {token.text!r}")
        self.n += 1
        return token.text

    def name(self):
        token = self.take()
        if not (SIMPLE.fullmatch(token) or token.startswith("\\")) or token in KEYWORDS:
            raise Unreadable(f"line {self.line()}: a name expected, found {token!r}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise Unreadable(f"line {self.line()}: a number expected, found {token!r}")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.n < len(self.tokens):
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            raise Unreadable(f"line {self.line()}: module parameters are not read")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    self.declaration(module, ",)")
                else:
                    self.name()
                    if self.peek() == ",":
                        self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word is None:
                raise Unreadable(f"module {module.name} has no endmodule")
            if word in DECLARATIONS:
                self.declaration(module, ";")
                self.take(";")
            elif word == "assign":
                self.take()
                while True:
                    lhs_line = self.line()
                    lhs = self.expression()
                    self.take("=")
                    rhs = self.expression()
                    module.assigns.append((lhs, rhs, lhs_line))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module, stops):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        if self.peek() == "signed":
            self.take()
        bits = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if self.peek() == "[":
                raise Unreadable(f"line {self.line()}: arrays are not read ({name})")
            if bits is not None:
                module.ranges[name] = bits
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if kind in ("supply0", "supply1"):
                module.supplies[name] = int(kind[-1])
            if self.peek() == "=":
                raise Unreadable(f"line {self.line()}: net declaration assignments are not read ({name})")
            following = self.peek()
            if following == "," and self.peek(1) not in DIRECTIONS:
                self.take(",")
                continue
            if following == "," and ")" in stops:
                self.take(",")
                return
            if following is not None and following in stops:
                return
            raise Unreadable(f"line {self.line()}: unexpected {following!r} in a declaration")

    def instance(self, module):
        line = self.line()
        master = self.name()
        if self.peek() == "#":
            raise Unreadable(f"line {line}: instance parameters are not read ({master})")
        instance = Instance(master, self.name(), line)
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                raise Unreadable(f"line {self.line()}: {instance.name} connects its pins by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            instance.pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self):
        """Expression as a tree: ('net', name, index or range or None), ('const', text), ('concat', parts)."""
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek(1) == "{" and self.peek().isdigit():
                count = self.number()
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                self.take("}")
                return ("concat", inner * count)
            parts = self.expression_list("}")
            self.take("}")
            return ("concat", parts)
        if token is not None and (token[0].isdigit() or token[0] == "'"):
            return ("const", self.take(), self.line())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                return ("net", name, (first, last))
            self.take("]")
            return ("net", name, first)
        return ("net", name, None)

    def expression_list(self, stop):
        parts = [self.expression()]
        while self.peek() == ",":
            self.take(",")
            parts.append(self.expression())
        if self.peek() != stop:
            raise Unreadable(f"line {self.line()}: {stop!r} expected, found {self.peek()!r}")
        return parts


def span(first, last):
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def bits_of(module, expression):
    """Bits of an expression, most significant first."""
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(module, part)]
    if kind == "const":
        return constant_bits(expression[1], expression[2])
    name, select = expression[1], expression[2]
    declared = module.ranges.get(name)
    if name in module.supplies:
        width = 1 if declared is None else abs(declared[0] - declared[1]) + 1
        return [("const", module.supplies[name])] * width
    if select is None:
        return [(name, None)] if declared is None else [(name, n) for n in span(*declared)]
    if declared is None:
        raise Unreadable(f"{name} is selected but declared without a range")
    low, high = min(declared), max(declared)
    indices = span(*select) if isinstance(select, tuple) else [select]
    for n in indices:
        if not low <= n <= high:
            raise Unreadable(f"{name}[{n}] lies outside the declared range [{declared[0]}:{declared[1]}]")
    return [(name, n) for n in indices]


def bit_name(bit):
    if bit[0] == "const":
        return "1'b" + ("x" if bit[1] is None else str(bit[1]))
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# Connectivity

class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.others = {}
        self.connections = {}
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in bits_of(module, ("net", name, None)):
                    self.drive(bit, ("port", name))
        for lhs, rhs, line in module.assigns:
            left, right = bits_of(module, lhs), bits_of(module, rhs)
            if len(left) != len(right):
                raise Unreadable(f"line {line}: assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                if target[0] == "const":
                    raise Unreadable(f"line {line}: assign to a constant")
                self.drive(target, ("assign", source))
        for instance in module.instances:
            cell = cells.get(instance.master)
            for pin, expression in instance.pins.items():
                bits = bits_of(module, expression) if expression is not None else []
                self.connections[(instance.name, pin)] = bits
                if cell is None:
                    for bit in bits:
                        self.others.setdefault(bit, []).append((instance, pin))
                    continue
                direction = cell.directions.get(pin)
                if direction is None:
                    raise Unreadable(f"line {instance.line}: cell {instance.master} has no pin {pin}")
                if len(bits) > 1:
                    raise Unreadable(f"line {instance.line}: {len(bits)} bits on pin {pin} of {instance.name}")
                if direction == "output" and bits:
                    self.drive(bits[0], ("cell", instance, pin))

    def drive(self, bit, driver):
        if bit[0] == "const":
            return
        if bit in self.drivers:
            raise Unreadable(f"{bit_name(bit)} has two drivers")
        self.drivers[bit] = driver

    def describe_driver(self, bit):
        if bit[0] == "const":
            return f"the constant {bit_name(bit)}"
        driver = self.drivers.get(bit)
        if driver is None:
            others = self.others.get(bit, [])
            if others:
                instance, pin = others[0]
                return f"no kit cell, only pin {pin} of {instance.name} ({instance.master})"
            return "nothing"
        if driver[0] == "port":
            return f"input port {driver[1]}"
        if driver[0] == "assign":
            return f"an assign from {bit_name(driver[1])}"
        return f"pin {driver[2]} of {driver[1].name} ({driver[1].master})"

    def constant(self, bit):
        """Value of a bit that is tied to a constant, or None.

        Only literal constants, tie cells and assigns count. A tie cell behind a buffer reads as not tied, which
        fails the check rather than letting a live net pass.
        """
        seen = set()
        while bit[0] != "const":
            if bit in seen:
                return None
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None or driver[0] == "port":
                return None
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell = self.cells[driver[1].master]
            return cell.constants.get(driver[2])
        return bit[1]

    def cone(self, start):
        """Registers and cells behind a bit; raises Unreadable where the trace cannot go on."""
        registers = {}
        cells = set()
        stack = [start]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit[0] == "const" or bit in seen:
                continue
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None or driver[0] == "port":
                raise Unreadable(f"{bit_name(bit)} is driven by {self.describe_driver(bit)}")
            if driver[0] == "assign":
                stack.append(driver[1])
                continue
            instance = driver[1]
            cell = self.cells[instance.master]
            if cell.sequential:
                registers[instance.name] = instance
                continue
            if driver[2] in cell.constants:
                continue
            cells.add(instance.name)
            for pin, direction in cell.directions.items():
                if direction == "output":
                    continue
                bits = self.connections.get((instance.name, pin))
                if not bits:
                    raise Unreadable(f"pin {pin} of {instance.name} ({instance.master}) is not connected")
                stack.extend(bits)
        return registers, cells


def main():
    parser = argparse.ArgumentParser(description="Check that no register behind a macro's address, mask and "
                                                 "data pins has a live asynchronous reset or set.")
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    parser.add_argument("--master", default=MASTER, help=f"macro master (default {MASTER})")
    parser.add_argument("--pins", default=",".join(PINS), help=f"macro pins to trace (default {','.join(PINS)})")
    parser.add_argument("--top", default="olt_top", help="module to check (default olt_top)")
    parser.add_argument("--liberty", default=LIBERTY, help="kit cell library, for pin directions and registers")
    args = parser.parse_args()
    pins = [pin for pin in args.pins.split(",") if pin]

    try:
        for path in (args.liberty, args.netlist):
            if not os.path.isfile(path):
                raise Unreadable(f"{path} does not exist")
        say(f"reading {args.liberty}")
        cells = read_cells(args.liberty)
        sequential = sum(cell.sequential for cell in cells.values())
        say(f"  {len(cells)} cells, {sequential} of them sequential")

        say(f"reading {args.netlist}")
        with open(args.netlist) as handle:
            modules = Parser(netlist_tokens(handle.read())).modules()
        if args.top not in modules:
            names = ", ".join(sorted(modules)) or "none"
            raise Unreadable(f"the netlist holds no module {args.top} (modules: {names})")
        module = modules[args.top]
        design = Design(module, cells)
        kit = sum(instance.master in cells for instance in module.instances)
        say(f"  module {args.top}: {len(module.instances)} instances, {kit} of them kit cells, "
            f"{len(module.assigns)} assigns")

        macros = [instance for instance in module.instances if instance.master == args.master]
        if not macros:
            raise Unreadable(f"{args.top} holds no instance of {args.master}")
        say(f"  {len(macros)} instances of {args.master}")

        # trace every bit of every pin back to its registers
        found = {}
        for macro in macros:
            for pin in pins:
                if pin not in macro.pins or macro.pins[pin] is None:
                    raise Unreadable(f"pin {pin} of {macro.name} is not connected")
                bits = design.connections[(macro.name, pin)]
                cells_seen = set()
                registers_seen = set()
                width = len(bits)
                for position, bit in enumerate(bits):
                    label = f"{pin}[{width - 1 - position}] of {macro.name}"
                    try:
                        registers, through = design.cone(bit)
                    except Unreadable as reason:
                        raise Unreadable(f"{label}: {reason}") from None
                    if not registers:
                        raise Unreadable(f"{label}: no driving register found ({bit_name(bit)} is driven by "
                                         f"{design.describe_driver(bit)})")
                    for name, instance in registers.items():
                        found.setdefault(name, (instance, set()))[1].add(f"{pin} of {macro.name}")
                    registers_seen |= set(registers)
                    cells_seen |= through
                say(f"  {macro.name} {pin}: {width} bits from {len(registers_seen)} registers through "
                    f"{len(cells_seen)} cells")

        # every asynchronous control of those registers must sit at its inactive level
        live = []
        for name in sorted(found):
            instance, feeds = found[name]
            cell = cells[instance.master]
            for pin, inactive in sorted(cell.asynchronous.items()):
                bits = design.connections.get((name, pin))
                if not bits:
                    live.append((name, instance, pin, "is not connected", feeds))
                    continue
                value = design.constant(bits[0])
                if value != inactive:
                    live.append((name, instance, pin, f"is driven by {design.describe_driver(bits[0])}, not tied "
                                 f"to {inactive}", feeds))
        say(f"  {len(found)} registers behind {', '.join(pins)}")
        for name, instance, pin, what, feeds in live:
            say(f"  {name} ({instance.master}): {pin} {what}; it feeds {', '.join(sorted(feeds))}")
    except Unreadable as reason:
        say(f"FAIL, cannot check: {reason}")
        return 2
    except (OSError, UnicodeDecodeError) as reason:
        say(f"FAIL, cannot check: {reason}")
        return 2

    registers = len({name for name, *_ in live})
    if live:
        say(f"FAIL, {registers} of {len(found)} registers behind {', '.join(pins)} of {args.master} have a live "
            f"asynchronous reset or set")
        return 1
    say(f"PASS, none of the {len(found)} registers behind {', '.join(pins)} of {len(macros)} {args.master} "
        f"instances has a live asynchronous reset or set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
