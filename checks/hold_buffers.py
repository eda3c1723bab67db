#!/usr/bin/env python3
"""Counts the hold buffers of a routed netlist by the pin that each one's chain of hold buffers ends at."""

import argparse
import re
import sys

import readers

CLASSES = [
    ("scan", "scan-in connection"),
    ("sram", "SRAM input pin"),
    ("port", "from an input port"),
    ("other", "other"),
]


def count(args):
    liberty = readers.load_liberty(args.lib, args.cache)
    netlist = readers.Netlist(args.netlist, args.top)
    missing = netlist.connect(liberty)
    cells = {name: cell for name, cell, _ in netlist.instances}
    pins_of = {name: connections for name, _, connections in netlist.instances}
    unknown = {cell for cell in missing if cell not in args.macro and not re.match(r"^(FILLER|DECAP|TAPCELL)", cell)}
    if unknown:
        readers.fail(f"cells without Liberty: {sorted(unknown)[:5]}")

    def buffer_kind(name):
        cell = liberty.get(cells.get(name))
        return readers.buffer_kind(cell) if cell else None

    holds = [name for name in cells if re.fullmatch(args.pattern, name) and buffer_kind(name)]
    if not holds and args.require:
        readers.fail(f"no cell named like '{args.pattern}' in {args.netlist}")

    def output_net(name):
        cell = liberty[cells[name]]
        return netlist.find(pins_of[name][readers.output_pins(cell)[0]][0])

    def ends(name):
        """Pins past the chain of hold buffers that starts at this one."""
        found = []
        pending = [output_net(name)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads.get(net, []):
                if instance != "port" and instance in hold_set:
                    pending.append(output_net(instance))
                else:
                    found.append((instance, pin))
        return found

    def source(name):
        """The driver behind a hold buffer, through any buffers and inverters."""
        for _ in range(1000):
            cell = liberty[cells[name]]
            net = netlist.find(pins_of[name][readers.input_pins(cell)[0]][0])
            drivers = netlist.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            name = drivers[0][0]
            if name == "port" or not buffer_kind(name):
                return drivers[0]
        return None

    hold_set = set(holds)
    counts = {label: 0 for label, _ in CLASSES}
    masters = {}
    for name in holds:
        pins = ends(name)
        driver = source(name)
        if any(instance != "port" and cells[instance] in args.macro for instance, _ in pins):
            label = "sram"
        elif pins and all(instance != "port" and pin == "SI" for instance, pin in pins):
            label = "scan"
        elif driver is not None and driver[0] == "port":
            label = "port"
        else:
            label = "other"
        counts[label] += 1
        masters[cells[name]] = masters.get(cells[name], 0) + 1

    total = len(holds)
    print(f"netlist           {args.netlist}")
    print(f"hold buffers      {total} (cells named like '{args.pattern}'), "
          + ", ".join(f"{number} {master}" for master, number in sorted(masters.items())))
    for label, title in CLASSES:
        print(f"  {title:22s} {counts[label]:7d}")
    passed = args.max is None or total <= args.max
    limit = "" if args.max is None else f", at most {args.max}"
    if not passed:
        print(f"miss: {total} hold buffers, over {args.max}")
    return readers.verdict("hold_buffers", passed, f"{total} hold buffers{limit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=["fakeram7_256x256"])
    parser.add_argument("--pattern", default=r"hold\d+", help="names that the flow's hold repair gives its buffers")
    parser.add_argument("--max", type=int, help="most hold buffers allowed")
    parser.add_argument("--require", action="store_true", help="fail where no hold buffer is found")
    parser.add_argument("--cache", default=readers.default_cache())
    args = parser.parse_args()
    return readers.run_check("hold_buffers", lambda: count(args))


if __name__ == "__main__":
    sys.exit(main())
