#!/usr/bin/env python3
"""The reset bound check on the functional SDCs of both grades, and on copies of the 1.2 GHz one with one fault each."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(os.path.dirname(HERE), "sdc_reset_bound.py")
BOUND = re.compile(r"^(set_max_delay\s+)(\S+)(\s.*-from \$reset_pins.*)$", re.M)
RESETS = re.compile(r"^set reset_pins \[get_ports \{core_rst_n cfg_rst_n\}\]$", re.M)
CORE_CLOCK = re.compile(r"^create_clock -name core_clk .*$", re.M)


def replaced(text, pattern, replacement):
    changed, count = pattern.subn(replacement, text)
    if count != 1:
        raise LookupError(f"'{pattern.pattern}' matches {count} lines, expected one")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="functional SDC of the 1.06 GHz grade")
    parser.add_argument("--grade", required=True, help="functional SDC of the 1.2 GHz grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.grade).read()

    # each fault is a copy of the 1.2 GHz SDC with 833/1,666 ps clocks
    faults = {
        "released bound": (lambda: replaced(text, BOUND, r"\g<1>943\g<3>"),
                           r"miss: core_rst_n: bound 943 on line \d+ is over the core_clk period of 833.*"
                           r"miss: cfg_rst_n: bound 943 on line \d+ is over the core_clk period of 833"),
        "no bound": (lambda: replaced(text, BOUND, ""),
                     r"miss: core_rst_n: no set_max_delay -from it.*miss: cfg_rst_n: no set_max_delay -from it"),
        "one reset": (lambda: replaced(text, RESETS, "set reset_pins [get_ports {core_rst_n}]"),
                      r"miss: cfg_rst_n: no set_max_delay -from it"),
        "no core clock": (lambda: replaced(text, CORE_CLOCK, ""), r"no create_clock -name core_clk"),
        "computed bound": (lambda: replaced(text, BOUND, r"\g<1>[expr {833 * 1}]\g<3>"),
                           r"the bound of set_max_delay is not a number"),
    }
    cases = [("released SDC", args.released, True, r"core_rst_n\s+set_max_delay 943"),
             ("grade SDC", args.grade, True, r"core_rst_n\s+set_max_delay 833")]
    wrong = 0
    for name, (make, _) in faults.items():
        path = os.path.join(args.out, re.sub(r"\W+", "_", name) + ".sdc")
        try:
            copy = make()
        except LookupError as error:
            print(f"WRONG {name:16s} could not make the copy: {error}")
            wrong += 1
            continue
        with open(path, "w") as handle:
            handle.write(copy)
        cases.append((name, path, False, faults[name][1]))

    for name, path, should_pass, pattern in cases:
        run = subprocess.run([sys.executable, "-B", CHECK, "--sdc", path], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(args.out, re.sub(r"\W+", "_", name) + ".log"), "w") as handle:
            handle.write(run.stdout)
        last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""
        good = (run.returncode == 0) == should_pass and (": PASS" if should_pass else ": FAIL") in last
        good = good and re.search(pattern, run.stdout, re.S) is not None
        wrong += not good
        print(f"{'ok' if good else 'WRONG':5s} {name:16s} expected {'PASS' if should_pass else 'FAIL'}, got: {last}")
    print(f"sdc_reset_cases: {len(cases) - wrong} of {len(cases)} as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
