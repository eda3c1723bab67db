#!/usr/bin/env python3
"""Require cell_report.py to fail on a netlist over its SLVT limit and on cells without Liberty.

Usage: test_cell_report.py NETLIST LIBERTY..
"""

import subprocess
import sys


def run(netlist, libraries, limit):
    command = [sys.executable, "scripts/cell_report.py", "--netlist", netlist, "--lib", *libraries,
               "--slvt-limit", str(limit)]
    return subprocess.run(command, capture_output=True, text=True).returncode


def main():
    netlist, libraries = sys.argv[1], sys.argv[2:]
    cases = [
        ("clean netlist passes", run(netlist, libraries, 35.0) == 0),
        ("SLVT limit of 0% fails", run(netlist, libraries, 0.0) != 0),
        ("a missing library fails", run(netlist, libraries[1:], 35.0) != 0),
    ]
    for title, good in cases:
        print(f"{'PASS' if good else 'FAIL'} {title}")
    failed = sum(not good for _, good in cases)
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
