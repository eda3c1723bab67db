#!/usr/bin/env python3
"""Which of the die's 10 um windows the sign-off's drc runs checked, and the markers that each run judged."""

import argparse
import collections
import glob
import json
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
# shapes no longer than this lie near the window, where a long strap or macro pin row would not
SMALL_UM = 2.0


def window_of(path, columns, lines, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        for shape in top.each_shape(index):
            each = shape.dbbox()
            if each.width() <= SMALL_UM and each.height() <= SMALL_UM:
                box += each
    if box.empty():
        raise SystemExit(f"{path}: no small shapes to place the window by")
    centre = box.center()
    column = min(columns - 1, max(0, int(centre.x / (width / columns))))
    line = min(lines - 1, max(0, int(centre.y / (height / lines))))
    return column, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/ and report.json")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()

    columns, lines = (math.ceil(size / WINDOW_UM) for size in (args.width, args.height))
    total = columns * lines
    seen = collections.Counter()
    failed = False
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        report = json.load(open(os.path.join(run, "report.json")))
        checks = dict(report["checks"]) if isinstance(report["checks"], list) else report["checks"]
        if "drc" not in checks or not files:
            print(f"{run}: no drc result")
            failed = True
            continue
        drc = checks["drc"]
        windows = {window_of(path, columns, lines, args.width, args.height) for path in files}
        if len(windows) != len(files):
            print(f"{run}: {len(files)} window files map to {len(windows)} windows")
            failed = True
        new = len(windows - set(seen))
        seen.update(windows)
        violations = drc["figures"].get("drc_violations", {}).get("value")
        print(f"{run}: {drc['status']}, {len(windows)} windows, {new} not seen before, "
              f"{violations} markers beyond the stock rules, {len(seen)} of {total} seen so far")
        failed |= drc["status"] != "pass"
    print(f"windows checked at least once: {len(seen)} of {total}")
    print("checked (column, line from the lower left): " + " ".join(f"{c},{l}" for c, l in sorted(seen)))
    missing = sorted(set(collections.Counter({(c, l): 1 for c in range(columns) for l in range(lines)})) - set(seen))
    if missing:
        print("never checked (column, line from the lower left): " + " ".join(f"{c},{l}" for c, l in missing))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
