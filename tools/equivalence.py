#!/usr/bin/env python3
"""Equivalence of a layout netlist with the RTL"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def run(command, cwd=None):
    print("equivalence: " + " ".join(command), flush=True)
    return subprocess.run(command, cwd=cwd).returncode


def remove_ports(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equivalence: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"equivalence: the netlist lacks a port among {ports}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s[^;]*\b" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Proves a layout netlist equal to the RTL, with scan held off.")
    parser.add_argument("--synth", required=True, help="synthesis program, for the reference")
    parser.add_argument("--checker", required=True, help="equivalence checker")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", required=True, help="Liberty file of the cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="synthesis stages, as hints")
    parser.add_argument("--work", required=True, help="working folder")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE input held constant")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--sources", nargs="+", required=True)
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    print("equivalence: writing the reference from the RTL", flush=True)
    command = [args.synth, "ref", "--top", args.top, "--lib", args.lib,
               "--threads", str(args.threads), "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt")]
    for port in args.remove_port:
        command += ["--remove-port", port]
    if run(command + [os.path.realpath(source) for source in args.sources]):
        sys.exit("equivalence: the reference could not be written")

    print("equivalence: copying the netlist without " + " ".join(args.remove_port), flush=True)
    with open(args.netlist) as source:
        text = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(remove_ports(text, args.top, args.remove_port))

    hints = []
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    boxes = os.path.join(inputs, "ref.v.boxes")
    if not os.path.exists(boxes):
        open(boxes, "w").close()
    constants = ", ".join(hold.replace("=", ": ") for hold in args.hold)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: ['{os.path.realpath(args.lib)}']",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "constants: {" + constants + "}",
        "hints: [" + ", ".join(f"'{hint}'" for hint in hints) + "]",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")

    print("equivalence: proving the netlist against the reference", flush=True)
    status = run([args.checker, "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, f"refused or failed ({status})")
    print(f"equivalence: {args.top}: {verdict}", flush=True)
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
