#!/usr/bin/env python3
"""Four-state simulation of the RTL top: no control output is unknown in reset or after it."""

import argparse
import os
import subprocess
import sys

import readers


def check(args):
    sources = []
    for path in args.rtl + args.models + [args.harness]:
        sources.append(readers.need_file(path, "source"))
    readers.need_file(args.simulate, "simulator wrapper")
    os.makedirs(args.out, exist_ok=True)
    listing = os.path.join(args.out, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    command = [args.simulate, "--top", args.top, "--files", listing, "--seed", str(args.seed)]
    command += [f"+define+{define}" for define in args.define]
    print("run: " + " ".join(command))
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        readers.fail(f"the simulation ran past {args.timeout} s")
    log = os.path.join(args.out, "simulation.log")
    with open(log, "w") as handle:
        handle.write(run.stdout)
    lines = run.stdout.splitlines()
    shown = [line for line in lines if "unknown" in line or "answered" in line or "watched" in line
             or "FOUR_STATE" in line or "error" in line.lower()]
    for line in shown:
        print(f"  {line}")
    verdicts = [line for line in lines if line.startswith("FOUR_STATE")]
    if run.returncode != 0 and not verdicts:
        for line in lines[-15:]:
            print(f"  {line}")
        readers.fail(f"the simulation exited with {run.returncode} before a verdict (log {log})")
    if len(verdicts) != 1:
        readers.fail(f"no single verdict line from the harness (log {log})")
    passed = verdicts[0] == "FOUR_STATE PASS" and run.returncode == 0
    return readers.verdict("four_state", passed, f"seed {args.seed}, log {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=["sim/fakeram7_256x256.sv", "sim/icg_models.sv"])
    parser.add_argument("--harness", default="checks/four_state_tb.sv")
    parser.add_argument("--top", default="four_state_tb")
    parser.add_argument("--simulate", default="tools/simulate")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--define", nargs="*", default=[], metavar="NAME[=VALUE]", help="macros of the RTL")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", default="build/checks/four_state")
    args = parser.parse_args()
    return readers.run_check("four_state", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
