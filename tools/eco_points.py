#!/usr/bin/env python3
"""Registers whose next state an ECO changes"""

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Lists the register pins at which two synthesized netlists differ.")
    parser.add_argument("--checker", required=True, help="equivalence checker")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, macros' last")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--base", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="list of changed register pins")
    parser.add_argument("--budget", type=int, default=900)
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(args.base, os.path.join(inputs, "base.v"))
    shutil.copy(args.patched, os.path.join(inputs, "patched.v"))

    # Pair the registers by name and list every point that differs
    job = os.path.join(work, "points.yaml")
    libraries = ", ".join(os.path.realpath(path) for path in args.lib)
    clocks = ", ".join(args.clock)
    with open(job, "w") as out:
        out.write("input_paths: [in/base.v, in/patched.v]\n")
        out.write(f"verilog_design1_top: {args.top}\nverilog_design2_top: {args.top}\n")
        out.write(f"liberty_files: [{libraries}]\n")
        out.write(f"registers: paired\nclock: [{clocks}]\n")
        if len(args.clock) > 1:
            out.write("control_rule: off\n")
        out.write("search: points\nmax_reported_differences: 100000\n")
        out.write(f"report_json: points.json\nlog_file: points.log\nthreads: {args.threads}\nbudget_wall_s: {args.budget}\n")
    print(f"eco_points: comparing {args.base} with {args.patched}", flush=True)
    code = subprocess.run([args.checker, "--config", "points.yaml"],
                          cwd=work, stdout=open(os.path.join(work, "points.out"), "w"),
                          stderr=subprocess.STDOUT).returncode

    # A sweep that lists points ends with "inconclusive" when points are left;
    # any undecided point or a truncated list fails the step
    report_path = os.path.join(work, "points.json")
    if not os.path.exists(report_path):
        sys.exit(f"eco_points: FAIL, the checker wrote no report (exit {code}), see {work}/points.out")
    report = json.load(open(report_path))
    verdict = report.get("verdict")
    diagnosis = report.get("diagnosis", {})
    failing = diagnosis.get("failing", [])
    found = diagnosis.get("failing_found", 0)
    if verdict == "EQUIVALENT":
        sys.exit("eco_points: FAIL, the patched netlist equals the frozen one, so the patch changes nothing")
    tail = open(os.path.join(work, "points.out")).read().strip().splitlines()[-1]
    if "0 are not decided" not in tail or len(failing) != found or not failing:
        sys.exit(f"eco_points: FAIL, the comparison is not complete: {tail}")
    if diagnosis.get("unmatched"):
        sys.exit("eco_points: FAIL, registers do not pair by name")
    points = sorted(item["golden"] for item in failing)
    for item in failing:
        if item["golden"] != item["candidate"]:
            sys.exit(f"eco_points: FAIL, {item['golden']} pairs with {item['candidate']}")
    with open(args.out, "w") as out:
        out.write("\n".join(points) + "\n")
    print(f"eco_points: {len(points)} register pins differ, listed in {args.out}")
    print(f"eco_points: {tail}")


if __name__ == "__main__":
    main()
