#!/usr/bin/env python3
"""Register names of a patched netlist, matched to the frozen one"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)\\(\S+)(\s+\()", re.M)
REGISTER = re.compile(r"sg13g2_(s?dfrbpq?|dllr|dlhq|dlhr)_")
SUFFIX = re.compile(r"\$_\w*_$")


def registers(text):
    names = {}
    for match in INSTANCE.finditer(text):
        if REGISTER.match(match.group(2)):
            name = match.group(4)
            names.setdefault(SUFFIX.sub("", name), []).append(name)
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Renames each register of the patched netlist whose name differs from the frozen "
                    "netlist's only in the cell suffix that synthesis appends, such as a flop that lost its reset.")
    parser.add_argument("--base", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--out", required=True, help="patched netlist with the frozen names")
    parser.add_argument("--report", required=True, help="list of renamed registers")
    args = parser.parse_args()

    base = registers(open(args.base).read())
    text = open(args.patched).read()
    patched = registers(text)
    print(f"eco_register_names: {sum(map(len, base.values()))} registers in {args.base}, "
          f"{sum(map(len, patched.values()))} in {args.patched}")

    # Pair by the name without its suffix, one register a side
    renames = {}
    for key, names in sorted(patched.items()):
        old = base.get(key, [])
        if sorted(names) == sorted(old):
            continue
        if len(names) != 1 or len(old) != 1:
            sys.exit(f"eco_register_names: FAIL, {key} is {names} in the patched netlist and {old} in the frozen one")
        renames[names[0]] = old[0]

    def rename(match):
        name = renames.get(match.group(4), match.group(4))
        return f"{match.group(1)}{match.group(2)}{match.group(3)}\\{name}{match.group(5)}"

    text = INSTANCE.sub(rename, text)
    with open(args.out, "w") as out:
        out.write(text)
    with open(args.report, "w") as out:
        for new, old in sorted(renames.items()):
            out.write(f"{new} {old}\n")
    print(f"eco_register_names: {len(renames)} registers take their frozen names, listed in {args.report}")


if __name__ == "__main__":
    main()
