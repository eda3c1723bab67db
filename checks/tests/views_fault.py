#!/usr/bin/env python3
"""Plant three faults in a copy of the hand-off views and require the view check to report each.

Usage: views_fault.py --views build/views --out DIR -- VIEW CHECK COMMAND WORDS (without --views and --out)
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

SHIFT_PS = 20.0


def pin_span(text, pin):
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        raise LookupError(f"no pin {pin} in the Liberty file")
    following = re.compile(r'^\s*(pin|bus)\("', re.M).search(text, start + 1)
    return start, following.start() if following else len(text)


def shift_setup(text, pin, shift):
    """Every value of the pin's setup_rising tables raised by shift."""
    start, end = pin_span(text, pin)
    check = text.find("timing_type : setup_rising;", start, end)
    if check < 0:
        raise LookupError(f"{pin} has no setup_rising arc")
    following = text.find("timing()", check, end)
    stop = following if following >= 0 else end

    def raise_values(match):
        return re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + shift:.2f}",
                      match.group(0))

    region = re.sub(r'values\((?:[^;])*?\);', raise_values, text[check:stop], flags=re.S)
    return text[:check] + region + text[stop:]


def flip_direction(text, pin):
    start, end = pin_span(text, pin)
    block = text[start:end]
    if "direction : output;" not in block:
        raise LookupError(f"{pin} is not an output")
    return text[:start] + block.replace("direction : output;", "direction : input;", 1) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="bluegill_csm")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no view check command after --")

    # the large views are linked and the two models copied, each with one fault; the shift SDCs of the two
    # corners trade places, so that each corner's budgets count from the other corner's reference register
    faulty = os.path.join(args.out, "views")
    shutil.rmtree(faulty, ignore_errors=True)
    os.makedirs(faulty)
    swapped = {f"{args.design}.shift.slow.sdc": f"{args.design}.shift.fast.sdc",
               f"{args.design}.shift.fast.sdc": f"{args.design}.shift.slow.sdc"}
    for name in os.listdir(args.views):
        source = os.path.abspath(os.path.join(args.views, swapped.get(name, name)))
        if name.endswith(".lib"):
            shutil.copy(source, os.path.join(faulty, name))
        else:
            os.symlink(source, os.path.join(faulty, name))
    missing = [name for name in swapped if not os.path.exists(os.path.join(args.views, name))]
    if missing:
        sys.exit(f"views_fault: no {', '.join(missing)} in {args.views}")
    slow = os.path.join(faulty, f"{args.design}_slow.lib")
    fast = os.path.join(faulty, f"{args.design}_fast.lib")
    with open(slow) as handle:
        text = shift_setup(handle.read(), "point_valid", SHIFT_PS)
    with open(slow, "w") as handle:
        handle.write(text)
    with open(fast) as handle:
        text = flip_direction(handle.read(), "irq")
    with open(fast, "w") as handle:
        handle.write(text)
    print(f"faults: point_valid setup raised by {SHIFT_PS:g} ps in {slow}; irq made an input in {fast}; "
          "the shift SDCs of the two corners swapped")

    run = subprocess.run(command + ["--views", faulty, "--out", os.path.join(args.out, "check")],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.out, "check.log"), "w") as handle:
        handle.write(run.stdout)
    expected = {
        "shifted setup arc": r"miss: slow: point_valid input setup on core_clk: model [\d.]+ ps, block [\d.]+ ps "
                             r"\(\+(19|20|21)\.\d\)",
        "flipped direction": r"miss: pins: irq is input in the fast Liberty and output in the netlist",
        "swapped shift SDC": r"miss: sdc shift (slow|fast): \S+ \S+ slack [-\d.]+ ps against [-\d.]+ ps with the mode SDC",
    }
    found = 0
    for name, pattern in expected.items():
        seen = re.search(pattern, run.stdout) is not None
        found += seen
        print(f"{'ok' if seen else 'WRONG':5s} {name}: {'reported' if seen else 'not reported'}")
    last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""
    failed = run.returncode != 0 and ": FAIL" in last
    print(f"{'ok' if failed else 'WRONG':5s} verdict: {last}")
    print(f"views_fault: {found + failed} of {len(expected) + 1} expectations met, see {args.out}/check.log")
    return 0 if failed and found == len(expected) else 1


if __name__ == "__main__":
    sys.exit(main())
