#!/usr/bin/env python3
"""Compare the core clock trees of two layouts from the dumps that tree_compare.tcl writes."""

import argparse
import collections
import re
import statistics
import sys


def read_dump(path):
    tree = {"cells": {}, "sinks": {}, "nets": {}, "place": {}, "parasitics": ""}
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "CELL":
                tree["cells"][words[1]] = {
                    "master": words[2], "x": float(words[3]), "y": float(words[4]), "level": int(words[5]),
                    "input": words[6], "output": words[7], "late": float(words[8]), "early": float(words[9]),
                    "out_late": float(words[10]), "out_early": float(words[11])}
            elif kind == "SINK":
                tree["sinks"][words[1]] = {
                    "kind": words[2], "master": words[3], "x": float(words[4]), "y": float(words[5]),
                    "level": int(words[6]), "net": words[7], "late": float(words[8]), "early": float(words[9])}
            elif kind == "NET":
                tree["nets"][words[1]] = {
                    "driver": words[2], "level": int(words[3]), "length_kind": words[4], "length": float(words[5]),
                    "cells": int(words[6]), "sinks": int(words[7]), "box": words[8:12]}
            elif kind == "PLACE":
                tree["place"][words[1]] = (words[2], float(words[3]), float(words[4]))
            elif kind == "PARASITICS":
                tree["parasitics"] = " ".join(words[1:])
            elif kind == "END":
                complete = True
            else:
                sys.exit(f"{path}: unparsed line '{line.strip()[:80]}'")
    if not complete:
        sys.exit(f"{path} is incomplete")
    return tree


def middle(sink):
    return (sink["late"] + sink["early"]) / 2


def is_gate(cell):
    return cell["master"].startswith("ICG")


def path_to(tree, net):
    """Cells from the root down to the driver of a net."""
    cells = []
    while tree["nets"][net]["driver"] != "-":
        name = tree["nets"][net]["driver"]
        cells.append(name)
        net = tree["cells"][name]["input"]
    return list(reversed(cells))


def gate_above(tree, net):
    for name in reversed(path_to(tree, net)):
        if is_gate(tree["cells"][name]):
            return name
    return None


def trunk_cells(tree):
    return [name for name, cell in tree["cells"].items()
            if not is_gate(cell) and gate_above(tree, cell["input"]) is None]


def summary(tree):
    sinks = tree["sinks"]
    flops = [sink for sink in sinks.values() if sink["kind"] == "flop"]
    latest = max(sinks, key=lambda pin: sinks[pin]["late"])
    earliest = min(sinks, key=lambda pin: middle(sinks[pin]))
    return {
        "flops": len(flops),
        "macros": sum(sink["kind"] == "macro" for sink in sinks.values()),
        "insertion": sinks[latest]["late"],
        "latest": latest,
        "earliest": earliest,
        "shortest": middle(sinks[earliest]),
        "skew": max(map(middle, sinks.values())) - middle(sinks[earliest]),
        "flop_skew": max(map(middle, flops)) - min(map(middle, flops)),
    }


def table(headers, rows):
    lines = ["| " + " | ".join(headers) + " |", "|" + "|".join("---" for _ in headers) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(str(value) for value in row) + " |")
    return "\n".join(lines) + "\n"


def clean(name):
    return name.replace("\\", "")


def path_table(tree, pin):
    sink = tree["sinks"][pin]
    rows = []
    root = tree["nets"]
    for name in path_to(tree, sink["net"]):
        cell = tree["cells"][name]
        net = root[cell["input"]]
        rows.append([cell["level"], clean(name), cell["master"], f"({cell['x']:.1f}, {cell['y']:.1f})",
                     f"{net['length']:.1f}", f"{cell['late']:.1f}", f"{cell['out_late']:.1f}"])
    net = root[sink["net"]]
    rows.append(["sink", clean(pin), sink["master"], f"({sink['x']:.1f}, {sink['y']:.1f})",
                 f"{net['length']:.1f}", f"{sink['late']:.1f}", "-"])
    return table(["level", "cell", "master", "location (um)", "wire into it (um)", "late in (ps)", "late out (ps)"],
                 rows)


def cluster_row(tree, label, pin):
    sink = tree["sinks"][pin]
    net = tree["nets"][sink["net"]]
    driver = tree["cells"][net["driver"]]
    x0, y0, x1, y1 = (float(value) for value in net["box"])
    return [label, clean(net["driver"]), driver["master"], net["sinks"] + net["cells"],
            f"({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f})", f"{x1 - x0 + y1 - y0:.1f}", f"{net['length']:.1f}"]


def levels(tree):
    return collections.Counter(sink["level"] for sink in tree["sinks"].values())


def islands(place):
    members = collections.defaultdict(list)
    for name, (master, x, y) in place.items():
        match = re.match(r"spare_i(\d+)_", name)
        if match:
            members[int(match.group(1))].append((x, y))
    return {index: (statistics.mean(x for x, _ in spots), statistics.mean(y for _, y in spots), len(spots))
            for index, spots in members.items()}


def nearest_island(centres, x, y):
    best = min(centres.items(), key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))
    return best[0], abs(best[1][0] - x) + abs(best[1][1] - y)


def cts_figures(path):
    figures = {"balance": "no"}
    clock = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r'Clock net "(\w+)" has', line)
            if match:
                clock = match.group(1)
            match = re.search(r"CTS-0957\] A tree is built to end up to ([\d.]+) ps later", line)
            if match:
                figures["balance"] = f"yes, up to {match.group(1)} ps"
            match = re.search(r"Path depth (\d+) - (\d+)", line)
            if match and clock:
                figures[f"{clock} depth"] = f"{match.group(1)} to {match.group(2)}"
            match = re.search(r"Latency ([\d.]+) - ([\d.]+) ps", line)
            if match and clock:
                figures[f"{clock} latency"] = f"{match.group(1)} to {match.group(2)}"
            match = re.search(r"(\w+): (\d+) buffers ahead of its tree", line)
            if match:
                figures[f"{match.group(1)} flow balance buffers"] = match.group(2)
            match = re.search(r"measured pass: (\S+) through \S+ from (\S+), ([\d.]+) ps against ([\d.]+) ps", line)
            if match:
                figures.setdefault("srams", []).append(
                    (clean(match.group(1)), match.group(2), float(match.group(3)), float(match.group(4))))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--names", nargs=2, required=True)
    parser.add_argument("--final", nargs=2, required=True, help="dumps of the routed layouts, with extracted SPEF")
    parser.add_argument("--placed", nargs=2, help="dumps of the placed layouts, before the tree")
    parser.add_argument("--cts-logs", nargs="+", default=[], help="NAME=LOG of tree stage runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = args.names
    trees = [read_dump(path) for path in args.final]
    sums = [summary(tree) for tree in trees]
    text = []

    text.append("## Insertion and skew at SS\n\n")
    rows = []
    for label, key, form in [("flop clock pins", "flops", "{}"), ("SRAM clock pins", "macros", "{}"),
                             ("insertion, late (ps)", "insertion", "{:.1f}"), ("latest sink", "latest", "{}"),
                             ("earliest sink, mean of early and late (ps)", "shortest", "{:.1f}"),
                             ("earliest sink", "earliest", "{}"), ("skew, flops and SRAMs (ps)", "skew", "{:.1f}"),
                             ("skew, flops alone (ps)", "flop_skew", "{:.1f}")]:
        values = [form.format(summary_[key]) for summary_ in sums]
        values = [clean(value) for value in values]
        rows.append([label] + values)
    rows.append(["parasitics"] + [tree["parasitics"].split("/")[-1] for tree in trees])
    text.append(table(["figure"] + names, rows) + "\n")

    for name, tree, summary_ in zip(names, trees, sums):
        for label in ("latest", "earliest"):
            text.append(f"### {name}: path to the {label} sink\n\n")
            text.append(path_table(tree, summary_[label]) + "\n")

    text.append("## Clusters of those sinks\n\n")
    rows = []
    for name, tree, summary_ in zip(names, trees, sums):
        for label in ("latest", "earliest"):
            rows.append(cluster_row(tree, f"{name} {label}", summary_[label]))
    text.append(table(["sink", "leaf driver", "master", "fanout", "pin box (um)", "box half-perimeter (um)",
                       "routed wire (um)"], rows) + "\n")

    text.append("## Tree size and depth\n\n")
    depth = [levels(tree) for tree in trees]
    all_levels = sorted(set(depth[0]) | set(depth[1]))
    rows = [[f"sinks at level {level}"] + [depth[index].get(level, 0) for index in range(2)] for level in all_levels]
    gate_levels = [collections.Counter(cell["level"] for cell in tree["cells"].values() if is_gate(cell))
                   for tree in trees]
    for level in sorted(set(gate_levels[0]) | set(gate_levels[1])):
        rows.append([f"clock gates at level {level}"] + [gate_levels[index].get(level, 0) for index in range(2)])
    masters = [collections.Counter(cell["master"] for cell in tree["cells"].values()) for tree in trees]
    for master in sorted(set(masters[0]) | set(masters[1])):
        rows.append([master] + [masters[index].get(master, 0) for index in range(2)])
    trunks = [trunk_cells(tree) for tree in trees]
    rows.append(["buffers above every gate (ungated trunk)"] + [len(trunk) for trunk in trunks])
    rows.append(["buffers behind gates"] + [sum(not is_gate(cell) for cell in tree["cells"].values()) - len(trunk)
                                            for tree, trunk in zip(trees, trunks)])
    rows.append(["routed clock wire, all nets (um)"] + [f"{sum(net['length'] for net in tree['nets'].values()):.0f}"
                                                      for tree in trees])
    rows.append(["routed clock wire, ungated trunk (um)"] + [
        f"{sum(tree['nets'][tree['cells'][name]['output']]['length'] for name in trunk) + tree['nets']['core_clk']['length']:.0f}"
        for tree, trunk in zip(trees, trunks)])
    text.append(table(["item"] + names, rows) + "\n")

    text.append("## Arrival at the clock gates\n\n")
    gates = [name for name, cell in trees[0]["cells"].items() if is_gate(cell) and name in trees[1]["cells"]]
    shifts = sorted(trees[1]["cells"][name]["late"] - trees[0]["cells"][name]["late"] for name in gates)
    below = []
    for name in gates:
        spans = []
        for tree in trees:
            pins = [sink["late"] for sink in tree["sinks"].values() if gate_above(tree, sink["net"]) == name]
            spans.append(max(pins) - tree["cells"][name]["late"] if pins else None)
        if None not in spans:
            below.append(spans[1] - spans[0])
    rows = [["clock gates in both", len(gates)],
            [f"late arrival at the gate clock pin, {names[1]} minus {names[0]}: median (ps)",
             f"{statistics.median(shifts):+.1f}"],
            ["same, 10th and 90th percentile (ps)",
             f"{shifts[len(shifts) // 10]:+.1f}, {shifts[9 * len(shifts) // 10]:+.1f}"],
            ["gate clock pin to its latest sink, median change (ps)", f"{statistics.median(below):+.1f}"]]
    text.append(table(["figure", "value"], rows) + "\n")

    if args.placed:
        placed = [read_dump(path)["place"] for path in args.placed]
        text.append("## What the spare islands displaced (placed layouts)\n\n")
        common = [name for name in placed[0] if name in placed[1]]
        moves = {name: abs(placed[0][name][1] - placed[1][name][1]) + abs(placed[0][name][2] - placed[1][name][2])
                 for name in common}
        moved = [name for name in common if moves[name] > 0.001]
        added = [name for name in placed[1] if name not in placed[0]]
        flops = [name for name in moved if re.match(r"^(DFF|SDF)", placed[0][name][0])]
        gates_moved = [name for name in moved if placed[0][name][0].startswith("ICG")]
        centres = islands(placed[1])
        near = [name for name in moved if nearest_island(centres, placed[1][name][1], placed[1][name][2])[1] <= 10]
        rows = [["instances in both", len(common)], [f"instances only in {names[1]}", len(added)],
                ["instances moved", len(moved)],
                ["largest move (um)", f"{max(moves.values()):.2f}"],
                ["median move of those moved (um)", f"{statistics.median(moves[name] for name in moved):.2f}"
                 if moved else "-"],
                ["moved instances within 10 um of an island", len(near)],
                ["flops moved", len(flops)],
                ["largest flop move (um)", f"{max((moves[name] for name in flops), default=0):.2f}"],
                ["clock gates moved", len(gates_moved)],
                ["islands", len(centres)]]
        text.append(table(["figure", "value"], rows) + "\n")
        kinds = collections.Counter(re.sub(r"x\w*$", "", placed[0][name][0]) for name in moved)
        text.append(table(["moved cell kind", "count"], kinds.most_common(10)) + "\n")

        tree = trees[1]
        pin = sums[1]["latest"]
        rows = []
        for name in path_to(tree, tree["sinks"][pin]["net"]):
            cell = tree["cells"][name]
            island, distance = nearest_island(centres, cell["x"], cell["y"])
            rows.append([clean(name), f"({cell['x']:.1f}, {cell['y']:.1f})", f"spare_i{island:02d}",
                         f"{distance:.1f}"])
        text.append(f"Nearest island to each cell on the path to {clean(pin)} in {names[1]}:\n\n")
        text.append(table(["cell", "location (um)", "nearest island", "distance (um)"], rows) + "\n")

    clusters = []
    for tree in trees:
        groups = collections.defaultdict(set)
        for pin, sink in tree["sinks"].items():
            if sink["kind"] == "flop":
                groups[sink["net"]].add(pin)
        clusters.append({pin: frozenset(group) for group in groups.values() for pin in group})
    same = sum(clusters[0][pin] == clusters[1].get(pin) for pin in clusters[0])
    text.append("## Leaf clusters\n\n")
    text.append(table(["figure", "value"], [
        ["flops whose leaf net holds exactly the same flops in both", same],
        ["flops whose leaf cluster differs", len(clusters[0]) - same],
        [f"leaf nets at flops, {names[0]}", len(set(clusters[0].values()))],
        [f"leaf nets at flops, {names[1]}", len(set(clusters[1].values()))]]) + "\n")

    if args.cts_logs:
        text.append("## Tree stage runs\n\n")
        runs = {}
        for item in args.cts_logs:
            label, path = item.split("=", 1)
            runs[label] = cts_figures(path)
        keys = ["balance", "core_clk depth", "core_clk latency", "cfg_clk depth", "cfg_clk latency",
                "cfg_clk flow balance buffers"]
        rows = [[key] + [runs[label].get(key, "-") for label in runs] for key in keys]
        text.append(table(["figure"] + list(runs), rows) + "\n")
        rows = []
        for label, figures in runs.items():
            for pin, net, reach, target in figures.get("srams", []):
                if "u_point" in pin:
                    rows.append([label, pin, net, f"{reach:.1f}", f"{target:.1f}"])
        text.append(table(["run", "SRAM clock pin", "hung on", "estimate (ps)", "target (ps)"], rows) + "\n")

    with open(args.out, "w") as handle:
        handle.write("".join(text))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
