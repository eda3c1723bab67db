#!/usr/bin/env python3
"""Share of flops clocked through an integrated clock gate, traced in a gate-level netlist."""

import argparse
import re
import sys
from collections import Counter

import readers

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def unit_of(name):
    head = name.split(".")[0] if "." in name else "(top)"
    return re.sub(r"\[\d+\]", "[*]", head)


def clock_pin(cell):
    pins = [name for name, pin in cell["pins"].items() if pin["direction"] == "input" and pin["clock"]]
    if not pins:
        clocked = cell["ff"].get("clocked_on", "").strip("!() ")
        pins = [clocked] if clocked in cell["pins"] else []
    if len(pins) != 1:
        readers.fail(f"cell {cell['name']} has no single clock pin ({pins})")
    return pins[0]


def check(args):
    liberty = readers.load_liberty(args.lib, args.cache)
    netlist = readers.Netlist(args.netlist, args.top)
    missing = netlist.connect(liberty)
    physical = {cell for cell in missing if PHYSICAL.match(cell)}
    if missing - physical:
        readers.fail(f"cells without Liberty: {sorted(missing - physical)}")
    cells = {name: cell for name, cell, _ in netlist.instances}
    pins_of = {name: connections for name, _, connections in netlist.instances}

    def trace(net):
        """(gate instances from the flop outwards, where the trace ended) for one clock net."""
        gates = []
        seen = set()
        while True:
            root = netlist.find(net)
            if root in seen:
                return gates, "a loop"
            seen.add(root)
            drivers = netlist.drivers.get(root, [])
            if len(drivers) != 1:
                return gates, f"{len(drivers)} drivers on {root}"
            instance, pin = drivers[0]
            if instance == "port":
                return gates, f"port {pin}"
            cell = liberty[cells[instance]]
            if cell["icg"]:
                gates.append(instance)
                net = pins_of[instance][clock_pin(cell)][0]
            elif readers.buffer_kind(cell):
                net = pins_of[instance][readers.input_pins(cell)[0]][0]
            else:
                return gates, f"{cells[instance]} {instance}/{pin}"

    flops = 0
    gated = 0
    deep = []
    ungated_units = Counter()
    ungated_ends = Counter()
    per_gate = Counter()
    latches = 0
    for name, cell_name, connections in netlist.instances:
        cell = liberty.get(cell_name)
        if cell is None:
            continue
        if cell["latch"]:
            latches += 1
        if not readers.is_flop(cell):
            continue
        flops += 1
        pin = clock_pin(cell)
        if pin not in connections or not connections[pin]:
            readers.fail(f"flop {name} has its clock pin unconnected")
        gates, end = trace(connections[pin][0])
        if gates:
            gated += 1
            per_gate[gates[0]] += 1
            if len(gates) > 1:
                deep.append(name)
        else:
            ungated_units[unit_of(name)] += 1
            ungated_ends[re.sub(r"\[\d+\]", "[*]", end)] += 1

    if flops == 0:
        readers.fail(f"no flop found in {args.netlist}")
    share = 100.0 * gated / flops
    print(f"netlist           {args.netlist}")
    print(f"flops             {flops}")
    print(f"gated flops       {gated}")
    print(f"ungated flops     {flops - gated}")
    print(f"gated share       {share:.1f}% (target at least {args.target:.0f}%)")
    print(f"clock gates       {len(per_gate)} in use, "
          f"{min(per_gate.values()) if per_gate else 0} to {max(per_gate.values()) if per_gate else 0} flops each")
    print(f"behind two gates  {len(deep)} (the plan allows none)")
    print(f"latches           {latches} (not counted as flops)")
    if ungated_units:
        print("ungated flops by unit:")
        for unit, count in ungated_units.most_common(args.list):
            print(f"  {unit:40s} {count}")
        print("ungated flops by clock source:")
        for end, count in ungated_ends.most_common(args.list):
            print(f"  {end:40s} {count}")
    for name in deep[:args.list]:
        print(f"  two gates deep: {name}")
    passed = share >= args.target and not deep
    return readers.verdict("clock_gating", passed, f"{share:.1f}% of {flops} flops gated")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--list", type=int, default=10)
    parser.add_argument("--cache", default=readers.default_cache())
    args = parser.parse_args()
    return readers.run_check("clock_gating", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
