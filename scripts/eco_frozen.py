#!/usr/bin/env python3
"""Frozen table of an ECO level's sign-off configuration"""

import argparse
import re
import sys

BEGIN = "# Cells that the patch removes, written by scripts/eco_frozen.py"
END = "# End of the removed cells"


def block(names):
    lines = [BEGIN, "except = ["]
    row = []
    for name in names:
        row.append('"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"')
        if len(row) == 6:
            lines.append("  " + ", ".join(row) + ",")
            row = []
    if row:
        lines.append("  " + ", ".join(row) + ",")
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the removed cells in a [frozen] table.")
    parser.add_argument("--removed", required=True, help="the ECO's list of removed cells, one a line")
    parser.add_argument("--config", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true")
    mode.add_argument("--check", action="store_true")
    args = parser.parse_args()

    names = sorted(line.strip() for line in open(args.removed) if line.strip())
    if not names:
        sys.exit(f"eco_frozen: FAIL, {args.removed} lists no cell")
    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"eco_frozen: FAIL, {args.config} has no block of removed cells")
    wanted = block(names)
    if args.check:
        if pattern.search(text).group(0) != wanted:
            sys.exit(f"eco_frozen: FAIL, the removed cells in {args.config} are not the {len(names)} "
                     f"that {args.removed} lists; make eco1-frozen writes them")
        print(f"eco_frozen: {args.config} lists the {len(names)} removed cells")
        return
    open(args.config, "w").write(pattern.sub(lambda match: wanted, text))
    print(f"eco_frozen: wrote {len(names)} removed cells into {args.config}")


if __name__ == "__main__":
    main()
