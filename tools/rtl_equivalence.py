#!/usr/bin/env python3
"""Equivalence of two RTL designs from reset"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def write_job(path, golden, golden_top, args, name):
    resets = ", ".join(reset.replace("=", ": ") for reset in args.reset)
    constants = ", ".join(hold.replace("=", ": ") for hold in args.hold)
    # Compare every output in every cycle after the reset, with registers free
    job = [
        "input_paths:",
        f"  - ['in/{golden}.v', 'in/{golden}.v.boxes']",
        f"  - ['in/netlist.v', 'in/{golden}.v.boxes']",
        f"verilog_design1_top: '{golden_top}'",
        f"verilog_design2_top: '{args.candidate}'",
        f"liberty_files: ['{os.path.realpath(args.lib)}']",
        "mode: reset",
        "reset: {" + resets + "}",
        f"reset_cycles: {args.reset_cycles}",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "constants: {" + constants + "}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: '{name}.json'",
        f"log_file: '{name}.log'",
        f"trace_vcd: '{name}.vcd'",
    ]
    with open(path, "w") as file:
        file.write("\n".join(job) + "\n")


def check(work, golden, golden_top, args, name, title):
    job = f"{name}.yaml"
    write_job(os.path.join(work, job), golden, golden_top, args, name)
    start = time.time()
    status = run([args.checker, "--config", job], os.path.join(work, f"{name}.out"), cwd=work)
    seconds = time.time() - start
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(status, f"refused or failed ({status})")
    print(f"equivalence: {title}: {verdict} in {seconds:.0f} s", flush=True)
    try:
        with open(os.path.join(work, f"{name}.json")) as file:
            report = json.load(file)
    except (OSError, ValueError):
        report = {}
    if status == 0:
        print(f"equivalence: claim: {report.get('claim', 'not in the report')}", flush=True)
    for difference in report.get("comparison", {}).get("differences", [])[:1]:
        print(f"equivalence: {difference['candidate']} differs after {difference['frames']} frames, "
              f"see {work}/{name}.vcd", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser(description="Proves one RTL design equal to another from reset.")
    parser.add_argument("--synth", required=True, help="synthesis program, for the references and the bridge")
    parser.add_argument("--checker", required=True, help="equivalence checker")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--lib", required=True, help="Liberty file of the cells")
    parser.add_argument("--work", required=True, help="working folder")
    parser.add_argument("--golden", required=True, help="top of the design to match")
    parser.add_argument("--candidate", required=True, help="top of the design to prove")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True, help="NAME=VALUE of the reset")
    parser.add_argument("--reset-cycles", type=int, default=1)
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE input held constant")
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget of each check in seconds")
    parser.add_argument("--sources", nargs="+", required=True)
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    sources = [os.path.realpath(source) for source in args.sources]

    # Write both designs as references
    for name, top in (("golden", args.golden), ("reference", args.candidate)):
        print(f"equivalence: writing the reference of {top}", flush=True)
        command = [args.synth, "ref", "--top", top, "--lib", args.lib, "--threads", str(args.threads),
                   "-o", os.path.join(inputs, f"{name}.v"), "--findings", os.path.join(inputs, f"{name}.findings")]
        if run(command + sources, os.path.join(work, f"ref_{name}.log")):
            sys.exit(f"equivalence: the reference of {top} could not be written, see {work}/ref_{name}.log")

    # The checker takes only a netlist as its second design. The candidate is
    # therefore synthesized and proved against both references, and the two
    # proofs together equate the two RTL designs.
    print(f"equivalence: synthesizing {args.candidate} as the bridge", flush=True)
    command = [args.synth, "--top", args.candidate, "--lib", args.lib, "--threads", str(args.threads),
               "--same-polarity", "-o", os.path.join(inputs, "netlist.v")]
    if run(command + sources, os.path.join(work, "synth.log")):
        sys.exit(f"equivalence: {args.candidate} could not be synthesized, see {work}/synth.log")

    # Exit 1 only for a difference found, so that a broken copy can be told
    # from a run that failed
    bridge = check(work, "reference", args.candidate, args, "bridge", f"{args.candidate}'s netlist against its RTL")
    if bridge != 0:
        sys.exit(2)
    status = check(work, "golden", args.golden, args, "golden", f"{args.candidate}'s netlist against {args.golden}")
    sys.exit({0: 0, 1: 1}.get(status, 2))


if __name__ == "__main__":
    main()
