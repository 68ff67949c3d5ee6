#!/usr/bin/env python3
# Macro input reset check on its own cases

import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPT = os.path.join(ROOT, "scripts", "macro_input_resets.py")
CASES = os.path.join(ROOT, "tests", "cases", "macro_resets")

# netlist, extra arguments, exit code, lines that the output must hold
RUNS = [
    ("good.v", [], 0, ["PASS, none of the 14 registers behind A_ADDR, A_BM, A_DIN of 2"]),
    ("bad.v", [], 1, ["\\u_mdl_feeder.address_q[5]$_DFFE_PP_ (sg13g2_dfrbpq_1): RESET_B is driven by pin Q of",
                      "\\u_mdl_feeder.data_q[2]$_DFFE_PP_ (sg13g2_sdfbbp_1): SET_B is driven by pin Q of",
                      "\\u_mdl_feeder.select_q$_DFFE_PP_ (sg13g2_dfrbpq_1): RESET_B is driven by input port rst_core_n",
                      "FAIL, 3 of 14 registers"]),
    ("port_driven.v", [], 2, ["is driven by input port reg_wdata"]),
    ("constant_pin.v", [], 2, ["no driving register found"]),
    ("operator.v", [], 2, ["FAIL, cannot check: line 61: cannot read"]),
    ("good.v", ["--master", "RM_IHPSG13_2P_256x32_c2_bm_bist"], 2,
     ["holds no instance of RM_IHPSG13_2P_256x32_c2_bm_bist"]),
    ("missing.v", [], 2, ["missing.v does not exist"]),
]


def main():
    passed = failed = 0
    for netlist, extra, code, wanted in RUNS:
        path = os.path.join(CASES, netlist)
        run = subprocess.run([sys.executable, SCRIPT, path] + extra, capture_output=True, text=True)
        output = run.stdout + run.stderr
        missing = [line for line in wanted if line not in output]
        label = " ".join([netlist] + extra)
        if run.returncode == code and not missing:
            passed += 1
            print(f"macro_resets_cases: {label}: exit {code} as expected")
        else:
            failed += 1
            print(f"macro_resets_cases: {label}: FAIL, exit {run.returncode} (expected {code})"
                  + "".join(f"\n  missing: {line}" for line in missing))
            print("".join(f"  | {line}\n" for line in output.splitlines()), end="")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
