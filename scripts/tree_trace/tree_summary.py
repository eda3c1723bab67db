#!/usr/bin/env python3
"""Compare the clock trees of two layouts from the CELL lines that gate_step.tcl or groups.tcl write."""

import argparse
import collections
import re
import sys

FIELDS = ("name master depth gate_above input output fanout registers buffers gates macros others span x y arrival").split()


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != "CELL":
                continue
            if len(words) != len(FIELDS) + 1:
                sys.exit(f"{path}:{number}: {len(words)} fields, expected {len(FIELDS) + 1}")
            cell = dict(zip(FIELDS, words[1:]))
            for key in ("depth", "fanout", "registers", "buffers", "gates", "macros", "others"):
                cell[key] = int(cell[key])
            cell["span"] = float(cell["span"])
            cell["clock"] = "cfg_clk" if cell["name"].endswith("cfg_clk") or "cfg_clk" in cell["input"] else None
            cells[cell["name"]] = cell
    if not cells:
        sys.exit(f"{path}: no CELL lines")
    by_output = {cell["output"]: cell for cell in cells.values()}
    for cell in cells.values():
        clock = cell["clock"]
        walk = cell
        while clock is None:
            parent = by_output.get(walk["input"])
            if parent is None:
                clock = walk["input"]
                break
            walk = parent
            clock = walk["clock"]
        cell["clock"] = clock
    return cells


def level(cell):
    if cell["master"].startswith("ICG"):
        return "clock gate"
    place = "below a gate" if cell["gate_above"] != "-" else "ungated"
    if cell["depth"] == 1:
        return "root"
    if cell["registers"] or cell["macros"] or cell["others"]:
        role = "leaf driver"
    elif cell["gates"]:
        role = "gate driver"
    else:
        role = "tree buffer"
    return f"{place} {role}"


def gate_net(cell):
    return cell["gate_above"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=2, action="append", metavar=("NAME", "DUMP"), required=True)
    parser.add_argument("--master", default="BUFx12f_ASAP7_75t_SL")
    args = parser.parse_args()
    layouts = [(name, read_cells(path)) for name, path in args.layout]

    print("buffers by master and level")
    table = collections.Counter()
    for name, cells in layouts:
        for cell in cells.values():
            table[(cell["clock"], level(cell), cell["master"], name)] += 1
    keys = sorted({key[:3] for key in table})
    print(f"  {'clock':9} {'level':28} {'master':22} " + " ".join(f"{name:>8}" for name, _ in layouts))
    for key in keys:
        print(f"  {key[0]:9} {key[1]:28} {key[2]:22} " + " ".join(f"{table[key + (name,)]:8d}" for name, _ in layouts))

    print(f"\n{args.master} by clock, level and subtree")
    for name, cells in layouts:
        groups = collections.defaultdict(list)
        for cell in cells.values():
            if cell["master"] == args.master:
                groups[(cell["clock"], level(cell), gate_net(cell))].append(cell)
        print(f"  {name}: {sum(len(group) for group in groups.values())}")
        for key in sorted(groups):
            group = groups[key]
            fanouts = sorted(cell["fanout"] for cell in group)
            spans = sorted(cell["span"] for cell in group)
            depths = sorted({cell["depth"] for cell in group})
            print(f"    {key[0]:9} {key[1]:28} {key[2]:50} {len(group):3d}  depth {','.join(map(str, depths))}"
                  f"  fanout {fanouts[0]}-{fanouts[-1]}  span {spans[0]:.0f}-{spans[-1]:.0f} um"
                  f"  total {sum(spans):.0f} um")

    print(f"\nevery {args.master}: layout name clock level depth subtree output fanout (registers buffers gates) span x y arrival")
    for name, cells in layouts:
        for cell in sorted(cells.values(), key=lambda cell: (cell["clock"], cell["gate_above"], cell["depth"], cell["name"])):
            if cell["master"] != args.master:
                continue
            print(f"  {name} {cell['name']} {cell['clock']} '{level(cell)}' {cell['depth']} {cell['gate_above']} {cell['output']}"
                  f" {cell['fanout']} ({cell['registers']} {cell['buffers']} {cell['gates']}) {cell['span']:.1f}"
                  f" {cell['x']} {cell['y']} {cell['arrival']}")

    print("\nsubtrees below clock gates that hold any " + args.master)
    gates = set()
    for _, cells in layouts:
        gates |= {cell["gate_above"] for cell in cells.values() if cell["master"] == args.master and cell["gate_above"] != "-"}
    for gate in sorted(gates):
        for name, cells in layouts:
            own = cells.get(gate)
            members = [cell for cell in cells.values() if cell["gate_above"] == gate]
            registers = sum(cell["registers"] for cell in members) + (own["registers"] if own else 0)
            masters = collections.Counter(re.sub(r"_ASAP7_75t_S?L$", "", cell["master"]) for cell in members)
            depth = max((cell["depth"] for cell in members), default=0) - (own["depth"] if own else 0)
            spans = [cell["span"] for cell in members if cell["master"] == args.master]
            print(f"  {name:8} {gate:50} registers {registers:4d}  levels {depth}  "
                  + " ".join(f"{master} {count}" for master, count in sorted(masters.items()))
                  + (f"  gate output span {own['span']:.0f} um, gate fanout {own['fanout']}" if own else "  no such gate")
                  + (f"  {args.master} spans " + ",".join(f"{span:.0f}" for span in spans) if spans else ""))


if __name__ == "__main__":
    main()
