#!/usr/bin/env python3
"""Spare cell islands of a layout: their kinds and ties, and how far every register and SRAM clock gate is from one."""

import argparse
import fnmatch
import gzip
import re
import sys

import readers

ROTATED = {"E", "W", "FE", "FW"}
REPEATER = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")


def read_lef(paths):
    macros = {}
    for path in paths:
        readers.need_file(path, "LEF file")
        name = macro = pin_name = pin = None
        for line in readers.read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macro = {"class": "", "size": None, "pins": {}}
                macros[name] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                macro = pin = None
            elif words[0] == "PIN" and len(words) == 2:
                pin_name = words[1]
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][pin_name] = pin
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin_name:
                pin = None
            elif pin is None and words[0] == "CLASS":
                macro["class"] = words[1].rstrip(";")
            elif pin is None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                pin[words[0].lower()] = words[1].rstrip(";")
    if not macros:
        readers.fail("no MACRO read from the LEF files")
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_layout(path):
    """Units, components {name: (master, x, y, orient) or (master, None)} and nets {name: [(instance, pin)]}."""
    readers.need_file(path, "layout DEF")
    units = None
    declared = {}
    components = {}
    nets = {}
    section = None
    pending = []
    net = None
    in_connections = False
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = float(words[3])
                elif len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if stripped == f"END {section}":
                if pending or in_connections:
                    readers.fail(f"DEF {path}: line {number}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                if not stripped:
                    continue
                pending.extend(stripped.split())
                if pending[-1] != ";" and not stripped.endswith(";"):
                    continue
                words = pending
                pending = []
                if words[0] != "-" or len(words) < 3:
                    readers.fail(f"DEF {path}: line {number}: unreadable component '{stripped[:60]}'")
                place = (words[2], None)
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        try:
                            place = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
                        except (IndexError, ValueError):
                            readers.fail(f"DEF {path}: line {number}: unreadable placement of {words[1]}")
                components[unescape(words[1])] = place
                continue

            # nets: the connections come before the first '+', the routing after it is skipped
            if net is None:
                if not stripped:
                    continue
                words = stripped.split()
                if words[0] != "-" or len(words) < 2:
                    readers.fail(f"DEF {path}: line {number}: unreadable net '{stripped[:60]}'")
                net = unescape(words[1])
                nets[net] = []
                words = words[2:]
                in_connections = True
            elif in_connections:
                words = stripped.split()
            else:
                if stripped.endswith(";"):
                    net = None
                continue
            index = 0
            while in_connections and index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index) if ")" in words[index:] else -1
                    if close < index + 3:
                        readers.fail(f"DEF {path}: line {number}: unreadable connection in net {net}")
                    nets[net].append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index = close + 1
                elif word == "+":
                    in_connections = False
                elif word == ";":
                    in_connections = False
                    net = None
                else:
                    readers.fail(f"DEF {path}: line {number}: unexpected '{word}' in the connections of net {net}")
            if net is not None and not in_connections and stripped.endswith(";"):
                net = None
    if units is None:
        readers.fail(f"DEF {path}: no UNITS DISTANCE MICRONS")
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if name not in declared:
            readers.fail(f"DEF {path}: no {name} section")
        if section == name:
            readers.fail(f"DEF {path}: {name} has no END")
        if len(found) != declared[name]:
            readers.fail(f"DEF {path}: {name} says {declared[name]}, read {len(found)}")
    return units, components, nets


def centre(name, place, macros, units):
    master = macros.get(place[0])
    if master is None or master["size"] is None:
        readers.fail(f"{name}: master {place[0]} has no size in the LEF")
    if place[1] is None:
        readers.fail(f"{name} ({place[0]}) is not placed")
    width, height = master["size"]
    if place[3] in ROTATED:
        width, height = height, width
    return (place[1] / units + width / 2, place[2] / units + height / 2)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def signal_pins(macro, direction):
    return [pin for pin, info in macro["pins"].items()
            if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]


class Island:
    def __init__(self, number):
        self.number = number
        self.cells = {}
        self.tie = None
        self.points = []

    def reach(self, x, y):
        """The largest Manhattan distance from (x, y) to any spare cell of the island."""
        plus, minus = x + y, x - y
        return max(self.extremes[0] - plus, plus - self.extremes[1], self.extremes[2] - minus, minus - self.extremes[3])

    def settle(self):
        sums = [x + y for x, y in self.points]
        differences = [x - y for x, y in self.points]
        self.extremes = (max(sums), min(sums), max(differences), min(differences))


def nearest(islands, point):
    return min((island.reach(*point), island.number) for island in islands)


def sram_gates(components, nets, pin_net, macros, args):
    """{SRAM: gate or None, with what the trace reached} for every macro with the SRAM clock pin."""
    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                return ("PIN", pin)
            master = macros.get(components.get(instance, ("",))[0])
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (instance, pin)
        return None

    found = {}
    for name, place in components.items():
        master = macros.get(place[0])
        if not master or not master["class"].startswith("BLOCK") or args.sram_clock not in master["pins"]:
            continue
        net = pin_net.get((name, args.sram_clock))
        reached = "nothing"
        gate = None
        for _ in range(16):
            source = driver(net) if net else None
            if source is None:
                reached = f"net {net} without a driver" if net else "no net"
                break
            if source[0] == "PIN":
                reached = f"port {source[1]}"
                break
            cell = components[source[0]][0]
            reached = f"{source[0]} ({cell})"
            if matches(cell, args.gate_masters):
                gate = source[0]
                break
            if not REPEATER.match(cell):
                break
            inputs = signal_pins(macros[cell], "INPUT")
            net = pin_net.get((source[0], inputs[0])) if len(inputs) == 1 else None
        found[name] = (gate, reached)
    return found


def check(args):
    macros = read_lef(args.lef)
    units, components, nets = read_layout(args.layout)
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net
    print(f"layout            {args.layout}")

    # islands
    name_rule = re.compile(rf"^{re.escape(args.prefix)}_i(\d+)_([A-Za-z0-9]+)$")
    islands = {}
    strays = []
    for name in components:
        match = name_rule.match(name)
        if not match:
            if name.startswith(args.prefix + "_"):
                strays.append(name)
            continue
        island = islands.setdefault(int(match.group(1)), Island(int(match.group(1))))
        if match.group(2) == args.tie_kind:
            island.tie = name
        else:
            island.cells[match.group(2)] = name
    ordered = sorted(islands.values(), key=lambda item: item.number)
    spares = {name: kind for island in ordered for kind, name in island.cells.items()}
    if not spares:
        readers.fail(f"no spare cells: no component is named {args.prefix}_iNN_KIND")

    problems = []
    for name in strays:
        problems.append(f"{name} starts with {args.prefix}_ but is not named {args.prefix}_iNN_KIND")
    kinds = sorted({kind for island in ordered for kind in island.cells})
    for island in ordered:
        lacking = [kind for kind in kinds if kind not in island.cells]
        if lacking:
            problems.append(f"island {island.number:02d} lacks {', '.join(lacking)}")
        if island.tie is None:
            problems.append(f"island {island.number:02d} has no {args.tie_kind} cell")

    # spares stated as used by a change
    used = set()
    for pattern in args.used:
        named = {name for name in spares if fnmatch.fnmatchcase(name, pattern)}
        if not named:
            problems.append(f"--used {pattern} names no spare cell")
        used |= named

    # ties and open outputs
    untouched = []
    for island in ordered:
        tie_net = None
        if island.tie:
            tie_master = macros.get(components[island.tie][0])
            if tie_master is None:
                readers.fail(f"{island.tie}: master {components[island.tie][0]} is not in the LEF")
            outputs = signal_pins(tie_master, "OUTPUT")
            tie_net = pin_net.get((island.tie, outputs[0])) if len(outputs) == 1 else None
            if tie_net is None:
                problems.append(f"{island.tie} drives no net")
        for kind, name in island.cells.items():
            master = macros.get(components[name][0])
            if master is None:
                readers.fail(f"{name}: master {components[name][0]} is not in the LEF")
            faults = []
            for pin in signal_pins(master, "INPUT"):
                net = pin_net.get((name, pin))
                if tie_net is None or net != tie_net:
                    faults.append(f"input {pin} on {net or 'no net'}, not the tie net {tie_net or '(none)'}")
            for pin in signal_pins(master, "OUTPUT"):
                net = pin_net.get((name, pin))
                loads = len(nets[net]) - 1 if net else 0
                if loads:
                    faults.append(f"output {pin} drives {net} ({loads} load{'s' if loads > 1 else ''})")
            if name in used:
                if not faults:
                    untouched.append(name)
            else:
                problems.extend(f"{name}: {fault}" for fault in faults)

    # registers and SRAM clock gates
    registers = {name: place for name, place in components.items()
                 if matches(place[0], args.register_masters) and name not in spares}
    if not registers:
        readers.fail(f"no register: no component of the masters {' '.join(args.register_masters)} besides the spares")
    gates = sram_gates(components, nets, pin_net, macros, args)
    if not gates:
        readers.fail(f"no SRAM: no block macro with a pin {args.sram_clock}")
    for sram, (gate, reached) in sorted(gates.items()):
        if gate is None:
            problems.append(f"{sram}: no clock gate drives its {args.sram_clock} pin (the trace reached {reached})")

    # island centres and distances
    for island in ordered:
        for name in island.cells.values():
            island.points.append(centre(name, components[name], macros, units))
        island.settle()
    print(f"islands           {len(ordered)}, {len(spares)} spare cells in {len(kinds)} kinds, "
          f"{sum(1 for island in ordered if island.tie)} tie cells")
    print(f"  {'kind':8s} {'count':>5s} {'used':>5s}  masters")
    for kind in kinds:
        names = [island.cells[kind] for island in ordered if kind in island.cells]
        masters = sorted({components[name][0] for name in names})
        print(f"  {kind:8s} {len(names):5d} {sum(1 for name in names if name in used):5d}  {' '.join(masters)}")
    for island in ordered:
        cells = [centre(name, components[name], macros, units) for name in
                 list(island.cells.values()) + ([island.tie] if island.tie else [])]
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        print(f"  island {island.number:02d}  centre ({(min(xs) + max(xs)) / 2:7.2f}, {(min(ys) + max(ys)) / 2:7.2f}) um, "
              f"{len(island.cells)} spares")
    # spacing on the grid: no two islands closer than half the pitch in both directions
    if args.grid:
        rows = [tuple(int(value) for value in found) for found in
                re.findall(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           readers.read_text(args.layout), re.M)]
        if not rows:
            readers.fail(f"{args.layout}: no ROW statement, so the core and the grid pitch are unknown")
        heights = sorted({y for _, y, _, _, _, _ in rows})
        row_height = heights[1] - heights[0] if len(heights) > 1 else 0
        core = (min(x for x, _, _, _, _, _ in rows), heights[0],
                max(x + count * step for x, _, count, _, step, _ in rows), heights[-1] + row_height)
        pitch_x = (core[2] - core[0]) / units / args.grid[0]
        pitch_y = (core[3] - core[1]) / units / args.grid[1]
        centres = {}
        for island in ordered:
            xs = [x for x, _ in island.points]
            ys = [y for _, y in island.points]
            centres[island.number] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        closest = None
        crowded = []
        numbers = sorted(centres)
        span_x = core[2] - core[0]
        span_y = core[3] - core[1]
        for first, a in enumerate(numbers):
            for b in numbers[first + 1:]:
                # twice the distance in database units, so that exactly half a pitch compares exactly
                twice_x = round(2 * abs(centres[a][0] - centres[b][0]) * units)
                twice_y = round(2 * abs(centres[a][1] - centres[b][1]) * units)
                spread = max(twice_x * args.grid[0] / span_x, twice_y * args.grid[1] / span_y) / 2
                if closest is None or spread < closest[0]:
                    closest = (spread, a, b)
                if twice_x * args.grid[0] < span_x and twice_y * args.grid[1] < span_y:
                    crowded.append(f"islands {a:02d} and {b:02d} are {abs(centres[a][0] - centres[b][0]):.2f} by "
                                   f"{abs(centres[a][1] - centres[b][1]):.2f} um apart")
        sites = len({(round(x, 2), round(y, 2)) for x, y in centres.values()})
        print(f"spacing           grid of {args.grid[0]} by {args.grid[1]}, pitch {pitch_x:.2f} by {pitch_y:.2f} um; "
              f"{sites} distinct island sites")
        if closest:
            print(f"  closest pair    islands {closest[1]:02d} and {closest[2]:02d}, {closest[0]:.2f} of a pitch "
                  f"(at least 0.5)")
        if crowded:
            problems.append(f"{len(crowded)} pairs of islands closer than half the grid pitch: " + "; ".join(crowded[:5]))
        if sites != len(centres):
            problems.append(f"{len(centres)} islands stand on {sites} sites")

    if used:
        print(f"used spares       {len(used)}")
        for name in sorted(used):
            print(f"  used: {name}" + (" (still tied and open)" if name in untouched else ""))

    def farthest(group):
        worst = None
        over = []
        for name, place in group.items():
            point = centre(name, place, macros, units)
            distance, number = nearest(ordered, point)
            if worst is None or distance > worst[0]:
                worst = (distance, name, place[0], point, number)
            if distance > args.max_distance:
                over.append((distance, name))
        return worst, sorted(over, reverse=True)

    gate_cells = {gate: components[gate] for gate, _ in gates.values() if gate}
    print(f"distance          Manhattan, from the cell centre to the farthest spare of the nearest island; "
          f"limit {args.max_distance:g} um")
    summary = []
    for label, group in (("register", registers), ("SRAM clock gate", gate_cells)):
        if not group:
            continue
        worst, over = farthest(group)
        distance, name, master, point, number = worst
        print(f"  {label + 's':17s}{len(group):6d}, farthest {distance:6.2f} um: {name} ({master}) at "
              f"({point[0]:.2f}, {point[1]:.2f}), nearest island {number:02d}")
        summary.append(f"{label} {distance:.1f} um")
        if over:
            shown = "; ".join(f"{name} {distance:.1f} um" for distance, name in over[:5])
            problems.append(f"{len(over)} of {len(group)} {label}s are farther than {args.max_distance:g} um "
                            f"from any island: {shown}")
    width = max(len(gate) for gate in gate_cells) if gate_cells else 0
    for sram, (gate, _) in sorted(gates.items()):
        if gate:
            distance, number = nearest(ordered, centre(gate, components[gate], macros, units))
            print(f"  gate {gate:{width}s} {distance:6.2f} um, island {number:02d}")

    shown = problems[:args.show]
    for problem in shown:
        print(f"miss: {problem}")
    if len(problems) > len(shown):
        print(f"miss: and {len(problems) - len(shown)} more")
    return readers.verdict("spares", not problems,
                           f"{len(ordered)} islands, {len(spares)} spares, {len(used)} used, farthest "
                           + ", ".join(summary) + f", limit {args.max_distance:g} um")


def with_grid(args):
    if args.grid is None and args.settings:
        settings = readers.read_settings(args.settings)
        if "spare_columns" not in settings or "spare_rows" not in settings:
            readers.fail(f"spare_columns or spare_rows not set in {' '.join(args.settings)}")
        args.grid = [int(settings["spare_columns"][0]), int(settings["spare_rows"][0])]
        print(f"grid              {args.grid[0]} by {args.grid[1]} from {' then '.join(args.settings)}")
    return args


def main():
    parser = argparse.ArgumentParser(description=__doc__, fromfile_prefix_chars="@")
    parser.add_argument("--def", dest="layout", required=True, help="the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--max-distance", type=float, default=45.0, help="um, from a register or SRAM clock gate")
    parser.add_argument("--used", nargs="*", default=[],
                        help="spares that a change has put to use (names or patterns, or @FILE with one a line); "
                             "they are reported, not held to the tie and open-output rules")
    parser.add_argument("--grid", type=int, nargs=2, metavar=("COLUMNS", "ROWS"),
                        help="the islands' grid over the core, whose rows give the pitch")
    parser.add_argument("--settings", nargs="+",
                        help="the flow's settings files, later ones overriding, whose spare_columns and spare_rows "
                             "give the grid where --grid does not")
    parser.add_argument("--prefix", default="spare", help="spares are named PREFIX_iNN_KIND")
    parser.add_argument("--tie-kind", default="tie")
    parser.add_argument("--register-masters", nargs="+", default=["DFF*", "SDF*"])
    parser.add_argument("--gate-masters", nargs="+", default=["ICG*"])
    parser.add_argument("--sram-clock", default="clk")
    parser.add_argument("--show", type=int, default=20, help="misses printed")
    args = parser.parse_args()
    return readers.run_check("spares", lambda: check(with_grid(args)))


if __name__ == "__main__":
    sys.exit(main())
