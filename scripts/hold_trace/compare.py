#!/usr/bin/env python3
# pre-repair hold slack, clock skew, data delay and distance by endpoint group, 1.06 GHz grade against compact
import collections
import math
import re
import statistics
import sys

folder = "build/t25_hold"


def base(name):
    name = re.sub(r"\$_[A-Z_]+_", "", name)
    return re.sub(r"\\?\[\d+\\?\]", "[*]", name)


def group(row):
    end = base(row["endpoint"])
    if row["class"] == "port":
        return "port " + base(row["start"]) + " -> " + end
    return end


def load(name):
    rows = []
    lines = open(f"{folder}/{name}.trace.txt").read().split("\n")
    header = lines[0].split()
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(header):
            continue
        row = dict(zip(header, words))
        for key in ("slack", "hold_delay", "launch_clk", "capture_clk", "arrival", "required", "start_x", "start_y", "end_x", "end_y"):
            row[key] = float(row[key])
        row["hold_count"] = int(row["hold_count"])
        row["pre"] = row["slack"] - row["hold_delay"]
        row["skew"] = row["capture_clk"] - row["launch_clk"]
        row["data"] = row["arrival"] - row["launch_clk"] - row["hold_delay"]
        row["need"] = row["required"] - row["capture_clk"]
        row["distance"] = abs(row["start_x"] - row["end_x"]) + abs(row["start_y"] - row["end_y"])
        rows.append(row)
    # one row per endpoint: several chain ends can share an endpoint
    unique = {}
    for row in rows:
        key = row["endpoint"]
        if key not in unique or row["pre"] < unique[key]["pre"]:
            unique[key] = row
    return list(unique.values())


def mean(rows, key):
    values = [row[key] for row in rows if not math.isnan(row[key])]
    return statistics.mean(values) if values else float("nan")


layouts = {"1.06": load("bluegill_csm"), "compact": load("bluegill_csm_compact")}
groups = collections.defaultdict(dict)
for title, rows in layouts.items():
    for row in rows:
        groups[(row["class"], group(row))].setdefault(title, []).append(row)

minimum = int(sys.argv[1]) if len(sys.argv) > 1 else 10
keys = ("pre", "skew", "launch_clk", "capture_clk", "data", "need", "distance", "hold_count")
print(f"{'class':6s} {'endpoint group':60s} {'n':>9s}  " + "  ".join(f"{k:>13s}" for k in keys))
for (label, name), by in sorted(groups.items(), key=lambda item: (item[0][0], -sum(len(v) for v in item[1].values()))):
    a, b = by.get("1.06", []), by.get("compact", [])
    if len(a) + len(b) < minimum:
        continue
    cells = "  ".join(f"{mean(a, k):6.1f} {mean(b, k):6.1f}" for k in keys)
    print(f"{label:6s} {name[:60]:60s} {len(a):4d} {len(b):4d}  {cells}")
