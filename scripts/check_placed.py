#!/usr/bin/env python3
"""Checks a placed or routed layout against the floorplan and scan targets."""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

PIN_SIDES = [
    (re.compile(r"^(point_|result_)"), "west"),
    (re.compile(r"^(grid_|axil_|irq$)"), "north"),
    (re.compile(r"^(core_clk|cfg_clk|core_rst_n|cfg_rst_n|scan_|test_mode$)"), "south"),
]

ROW_HEIGHT = 0.27
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
# chain 7 shifts its cfg_clk flops first and hands over to core_clk through a latch on cfg_clk, open while it is low
CORE_CLOCK_CHAINS = range(0, 7)
CROSSING_CHAIN = 7
CROSSING_CLOCKS = ["cfg_clk", "core_clk"]
LOCKUP = re.compile(r"^DLLx")
LATCH = re.compile(r"^D[HL]Lx")
BALANCE_PCT = 2.0


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def unescape(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)
        self.pin_rect = defaultdict(dict)

    def read(self, path):
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                self.kind[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                self.pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "RECT" and pin not in self.pin_rect[macro]:
                self.pin_rect[macro][pin] = tuple(float(word) for word in words[1:5])
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = defaultdict(set)
        self.parse(read_text(path))

    def parse(self, text):
        section = None
        statement = []
        for raw in text.splitlines():
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    continue
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    self.rows.append(words)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.extend(words)
            if statement[-1] == ";" or line.endswith(";"):
                self.statement(section, statement)
                statement = []

    def statement(self, section, words):
        if words[0] != "-":
            return
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    place = (float(words[index + 2]), float(words[index + 3]), words[index + 5], word)
            self.components[name] = {"master": master, "place": place}
        elif section == "PINS":
            name = unescape(words[1])
            pin = {"layers": set(), "rect": None, "place": None, "use": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].add(words[index + 1])
                    numbers = [float(value) for value in words[index + 2:index + 12]
                               if re.fullmatch(r"-?\d+(?:\.\d+)?", value)]
                    pin["rect"] = tuple(numbers[:4])
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
            self.pins[name] = pin
        elif section == "NETS":
            name = unescape(words[1])
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index = close + 1
            self.nets[name] = connections
            for at, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words):
                    self.net_layers[name].add(words[at + 1])


def placed_rect(lef, master, place, units):
    width, height = lef.size[master]
    x, y, orient = place[0] / units, place[1] / units, place[2]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform_point(lef, master, place, units, point):
    width, height = lef.size[master]
    px, py = point
    orient = place[2]
    if orient == "N":
        local = (px, py)
    elif orient == "S":
        local = (width - px, height - py)
    elif orient == "FN":
        local = (width - px, py)
    elif orient == "FS":
        local = (px, height - py)
    else:
        return None
    return (place[0] / units + local[0], place[1] / units + local[1])


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passes += 1
        else:
            self.failures += 1


def netlist_cells(path):
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            cells.append(match.group(1))
    return cells


def check_outline(report, layout, lef, args):
    units = layout.units
    die = tuple(value / units for value in layout.die)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check("aspect", abs(aspect - args.aspect) <= args.aspect_tolerance,
                 f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1 against {args.aspect}:1")

    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    for component in layout.components.values():
        master = component["master"]
        if master not in lef.size:
            continue
        area = lef.size[master][0] * lef.size[master][1]
        if lef.kind.get(master) == "BLOCK":
            macro_area += area
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            cell_area += area
    report.check("utilization_placed", True,
                 f"cells {cell_area:.0f} + macros {macro_area:.0f} um2 over core {core_area:.0f} um2 = "
                 f"{100 * (cell_area + macro_area) / core_area:.1f}%")

    if args.netlist:
        synthesized = 0.0
        unknown = set()
        for master in netlist_cells(args.netlist):
            if master in lef.size:
                synthesized += lef.size[master][0] * lef.size[master][1]
            else:
                unknown.add(master)
        start = 100 * synthesized / core_area
        report.check("utilization_start", not unknown and abs(start - args.utilization) <= args.utilization_tolerance,
                     f"synthesized cells and macros {synthesized:.0f} um2 over core {core_area:.0f} um2 = {start:.1f}% "
                     f"against {args.utilization}% +- {args.utilization_tolerance}"
                     + (f"; cells without LEF: {sorted(unknown)[:5]}" if unknown else ""))


def core_box(layout):
    if not layout.rows:
        return tuple(value / layout.units for value in layout.die)
    boxes = []
    for row in layout.rows:
        x, y = float(row[3]), float(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x, step_y = float(row[11]), float(row[12])
        boxes.append((x, y, x + count_x * max(step_x, 0), y + count_y * max(step_y, 0)))
    height = min(float(row[12]) if float(row[12]) > 0 else 0 for row in layout.rows)
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    if height == 0:
        row_height = 270 * layout.units / 1000
        y1 += row_height
    return (x0 / layout.units, y0 / layout.units, x1 / layout.units, y1 / layout.units)


def check_macros(report, layout, lef, args):
    units = layout.units
    die = tuple(value / units for value in layout.die)
    centre_y = (die[1] + die[3]) / 2
    macros = {name: component for name, component in layout.components.items()
              if lef.kind.get(component["master"]) == "BLOCK"}
    report.check("macro_count", len(macros) == args.macros, f"{len(macros)} macros against {args.macros}")
    if not macros:
        return

    rects = {}
    for name, component in macros.items():
        if component["place"] is None:
            report.check(f"macro_placed {name}", False, "not placed")
            continue
        rects[name] = placed_rect(lef, component["master"], component["place"], units)

    cells = []
    for name, component in layout.components.items():
        master = component["master"]
        if name in macros or component["place"] is None or master not in lef.size:
            continue
        cells.append((name, placed_rect(lef, master, component["place"], units)))

    for name, rect in sorted(rects.items()):
        component = macros[name]
        orient = component["place"][2]
        north = (rect[1] + rect[3]) / 2 > centre_y
        allowed = ("S", "FS") if north else ("N", "FN")
        report.check(f"macro_orientation {name}", orient in allowed,
                     f"{ORIENT_NAMES.get(orient, orient)} in the {'north' if north else 'south'} row, "
                     f"allowed {'/'.join(ORIENT_NAMES[value] for value in allowed)}")

        clock_rect = lef.pin_rect[component["master"]].get(args.macro_clock)
        if clock_rect:
            point = transform_point(lef, component["master"], component["place"], units,
                                    ((clock_rect[0] + clock_rect[2]) / 2, (clock_rect[1] + clock_rect[3]) / 2))
            middle = (rect[1] + rect[3]) / 2
            toward = point is not None and ((point[1] < middle) if north else (point[1] > middle))
            report.check(f"macro_clock_pin {name}", toward,
                         f"clock pin at y {point[1]:.2f} um, macro centre {middle:.2f} um" if point else "orientation not handled")

        keepout = clearance(rect, [box for _, box in cells] + row_boxes(layout))
        report.check(f"macro_halo {name}", keepout >= args.halo - 1e-3,
                     f"nearest row or cell {keepout:.2f} um away, against a halo of {args.halo} um")

    check_channels(report, macros, rects, lef, centre_y)


def row_boxes(layout):
    boxes = []
    for row in layout.rows:
        x, y = float(row[3]) / layout.units, float(row[4]) / layout.units
        count_x, count_y = int(row[7]), int(row[9])
        step_x, step_y = float(row[11]) / layout.units, float(row[12]) / layout.units
        width = count_x * step_x if step_x else 0.0
        height = count_y * step_y if step_y else ROW_HEIGHT
        boxes.append((x, y, x + width, y + height))
    return boxes


def clearance(rect, boxes):
    # the gap to the nearest box that faces the macro along either axis
    nearest = float("inf")
    for box in boxes:
        dx = max(box[0] - rect[2], rect[0] - box[2], 0.0)
        dy = max(box[1] - rect[3], rect[1] - box[3], 0.0)
        nearest = min(nearest, max(dx, dy))
    return nearest


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_edge(orient):
    return "west" if orient in ("N", "FS") else "east" if orient in ("S", "FN") else None


def check_channels(report, macros, rects, lef, centre_y):
    for north in (True, False):
        row = sorted((rect[0], name) for name, rect in rects.items() if ((rect[1] + rect[3]) / 2 > centre_y) == north)
        names = [name for _, name in row]
        for index, name in enumerate(names):
            edge = pin_edge(macros[name]["place"][2])
            if "point" in name:
                report.check(f"macro_channel {name}", edge == "east", f"pin edge {edge}, the point SRAMs face east")
                continue
            neighbour = None
            if edge == "east" and index + 1 < len(names):
                neighbour = names[index + 1]
            if edge == "west" and index > 0:
                neighbour = names[index - 1]
            facing = neighbour is not None and "point" not in neighbour and \
                pin_edge(macros[neighbour]["place"][2]) == ("west" if edge == "east" else "east")
            gap = None
            if neighbour:
                gap = rects[neighbour][0] - rects[name][2] if edge == "east" else rects[name][0] - rects[neighbour][2]
            report.check(f"macro_channel {name}", facing and gap is not None and gap > 0,
                         f"pin edge {edge} faces {neighbour or 'nothing'}" + (f" across {gap:.1f} um" if gap is not None else ""))


def check_pins(report, layout, args):
    units = layout.units
    die = tuple(value / units for value in layout.die)
    wrong = []
    unplaced = []
    layers_off = []
    for name, pin in layout.pins.items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        expected = next((side for pattern, side in PIN_SIDES if pattern.match(base)), None)
        if pin["place"] is None:
            unplaced.append(name)
            continue
        if pin["layers"] - SIGNAL_LAYERS:
            layers_off.append(name)
        x, y = pin["place"][0] / units, pin["place"][1] / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if expected is None or side != expected:
            wrong.append(f"{name} on {side}, wants {expected}")
    report.check("pins_placed", not unplaced, f"{len(unplaced)} signal pins unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    report.check("pin_sides", not wrong and layout.pins, f"{len(wrong)} of {len(layout.pins)} pins on the wrong side"
                 + (f": {'; '.join(wrong[:4])}" if wrong else ""))
    report.check("pin_layers", not layers_off, f"{len(layers_off)} signal pins above M7" + (f", such as {layers_off[0]}" if layers_off else ""))


def check_routing(report, layout):
    above = sorted(name for name, layers in layout.net_layers.items() if layers - SIGNAL_LAYERS - {"M1"})
    routed = sum(1 for layers in layout.net_layers.values() if layers)
    report.check("signal_layers", not above,
                 f"{routed} nets carry wires, {len(above)} of them above M7" + (f", such as {above[0]}" if above else ""))


def check_scan(report, layout, lef, args):
    driver = {}
    sinks = defaultdict(list)
    pin_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                direction = layout.pins.get(pin, {}).get("direction", "INPUT")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    sinks[net].append(("PIN", pin))
                continue
            component = layout.components.get(instance)
            if component is None:
                continue
            direction = lef.pins.get(component["master"], {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))

    def master(instance):
        return layout.components[instance]["master"]

    def is_repeater(instance):
        return re.match(r"(BUF|INV|CKINV|CKBUF|HB)", master(instance)) is not None

    def clock_of(instance):
        seen = 0
        net = pin_net.get((instance, "CLK"))
        while net is not None and seen < 64:
            seen += 1
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = master(source[0])
            if cell.startswith("ICG"):
                net = pin_net.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", cell):
                inputs = [pin for pin, direction in lef.pins[cell].items() if direction == "INPUT"]
                net = pin_net.get((source[0], inputs[0])) if inputs else None
            else:
                return None
        return None

    def next_stops(net):
        stops = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in sinks.get(current, []):
                if instance == "PIN":
                    stops.append(("PIN", pin))
                elif master(instance).startswith("SDF") and pin == "SI":
                    stops.append((instance, pin))
                elif LATCH.match(master(instance)) and pin == "D":
                    stops.append((instance, pin))
                elif is_repeater(instance):
                    outputs = [name for name, direction in lef.pins[master(instance)].items() if direction == "OUTPUT"]
                    for output in outputs:
                        if (instance, output) in pin_net:
                            frontier.append(pin_net[(instance, output)])
        return stops

    scan_flops = {name for name, component in layout.components.items() if component["master"].startswith("SDF")}
    plain_flops = {name for name, component in layout.components.items()
                   if re.match(r"(DFF|ASYNC_DFF|DHL|DLL)", component["master"])}
    if not scan_flops:
        report.check("scan_stitched", not args.require_scan, f"no scan flops; {len(plain_flops)} plain flops")
        return

    on_chain = set()
    chains_found = 0
    lengths = []
    for chain in range(args.chains):
        port = f"scan_in[{chain}]"
        net = pin_net.get(("PIN", port))
        length = 0
        runs = []
        flop_clocks = []
        latches = []
        end = None
        trouble = None
        while net is not None and length <= len(scan_flops):
            stops = next_stops(net)
            flops = [stop for stop in stops if stop[0] != "PIN"]
            outputs = [stop for stop in stops if stop[0] == "PIN" and stop[1].startswith("scan_out")]
            if len(flops) + len(outputs) != 1:
                trouble = f"{len(flops)} scan inputs and {len(outputs)} ports follow net {net}"
                break
            if outputs:
                end = outputs[0][1]
                break
            flop = flops[0][0]
            if flop in on_chain:
                trouble = f"{flop} is reached twice"
                break
            on_chain.add(flop)
            clock = clock_of(flop)
            if LATCH.match(master(flop)):
                latches.append((flop, master(flop), clock, length))
            else:
                length += 1
                flop_clocks.append(clock)
                if not runs or runs[-1] != clock:
                    runs.append(clock)
            output = next((pin for pin, direction in lef.pins[master(flop)].items() if direction == "OUTPUT"), None)
            net = pin_net.get((flop, output))
        lengths.append(length)
        want = CROSSING_CLOCKS if chain == CROSSING_CHAIN else ["core_clk"]
        if chain == CROSSING_CHAIN:
            # the latch must follow the last cfg_clk flop and come before the first core_clk flop
            first_run = next((index for index, clock in enumerate(flop_clocks) if clock != CROSSING_CLOCKS[0]),
                             length)
            handover = (len(latches) == 1 and LOCKUP.match(latches[0][1]) is not None
                        and latches[0][2] == CROSSING_CLOCKS[0] and latches[0][3] == first_run
                        and first_run < length and flop_clocks[first_run] == CROSSING_CLOCKS[1])
        else:
            handover = not latches
        good = (trouble is None and end == f"scan_out[{chain}]" and length > 0 and runs == want and handover)
        if good:
            chains_found += 1
        report.check(f"scan_chain {chain}", good,
                     f"{length} flops, clocks in order {[str(clock) for clock in runs]} (wants {want}), "
                     f"latches {[f'{name} ({cell} on {clock}) after flop {at}' for name, cell, clock, at in latches]}"
                     + (f" (wants one DLL on cfg_clk after flop {first_run}, the last on cfg_clk, and before a "
                        f"flop on core_clk)" if chain == CROSSING_CHAIN else "")
                     + f", ends at {end}" + (f"; {trouble}" if trouble else ""))
    mean = sum(lengths) / len(lengths) if lengths else 0.0
    longest = max(lengths) if lengths else 0
    report.check("scan_balance", mean > 0 and longest <= mean * (1 + BALANCE_PCT / 100),
                 f"longest chain {longest} flops, mean {mean:.1f}, within {BALANCE_PCT}% of it up to "
                 f"{mean * (1 + BALANCE_PCT / 100):.1f}")
    report.check("scan_chains", chains_found == args.chains, f"{chains_found} of {args.chains} chains stitched and clean")
    spares = {name for name in scan_flops if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare_pattern)}
    chained = scan_flops - spares
    left = chained - on_chain
    report.check("scan_coverage", not left, f"{len(chained) - len(left)} of {len(chained)} scan flops on a chain"
                 + (f"; off: {sorted(left)[:3]}" if left else ""))
    if args.spare_pattern:
        report.check("scan_spares", not spares & on_chain,
                     f"{len(spares - on_chain)} spare flops ({' '.join(args.spare_pattern)}) off the chains, "
                     f"{len(spares & on_chain)} on one" + (f", such as {sorted(spares & on_chain)[0]}" if spares & on_chain else ""))

    def from_reset_port(instance):
        net = pin_net.get((instance, "D"))
        for _ in range(8):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1] if source[1] in args.resets else None
            if not is_repeater(source[0]):
                return source[0]
            inputs = [pin for pin, direction in lef.pins[master(source[0])].items() if direction == "INPUT"]
            net = pin_net.get((source[0], inputs[0]))
        return None

    first_stages = {flop for flop in plain_flops if from_reset_port(flop) in args.resets}
    second_stages = {flop for flop in plain_flops if from_reset_port(flop) in first_stages}
    # the lockup latches were checked on their chains above
    others = plain_flops - first_stages - second_stages - {name for name in on_chain if LATCH.match(master(name))}
    report.check("scan_exempt", not others,
                 f"{len(first_stages) + len(second_stages)} reset synchronizer flops left out of scan, "
                 f"{len(others)} other plain flops" + (f", such as {sorted(others)[0]}" if others else ""))


def read_settings(paths):
    """One-line settings (set NAME VALUE) of each file in turn, a later file overriding an earlier one."""
    settings = {}
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def utilization_targets(args, settings):
    """The command line's target and tolerance, else the settings' core_utilization and utilization_tolerance, else
    53% within 3 points."""
    if args.utilization is None:
        value = settings.get("core_utilization")
        args.utilization = round(float(value[0]) * 100, 6) if value else 53.0
    if args.utilization_tolerance is None:
        value = settings.get("utilization_tolerance")
        args.utilization_tolerance = float(value[0]) if value else 3.0


def layer_top(value):
    numbers = [int(number) for number in re.findall(r"M(\d+)", " ".join(value))]
    return max(numbers) if numbers else None


def check_settings(report, args, settings):
    def setting(name):
        value = settings.get(name)
        if value is None:
            report.check(f"setting {name}", False, f"not set in {' '.join(args.settings)}")
        return value

    value = setting("core_utilization")
    if value:
        report.check("setting core_utilization", abs(float(value[0]) * 100 - args.utilization) < 0.01,
                     f"{value[0]} against {args.utilization}%")
    value = setting("aspect_ratio")
    if value:
        report.check("setting aspect_ratio", abs(float(value[0]) - args.aspect) < 0.01, f"{value[0]} against {args.aspect}")
    value = setting("macro_halo")
    if value:
        report.check("setting macro_halo", float(value[0]) > 0, f"{value[0]} um")
        args.halo = float(value[0])
    for name in ("signal_layers", "trunk_layers", "pin_layers_h", "pin_layers_v"):
        value = setting(name)
        if value:
            top = layer_top(value)
            report.check(f"setting {name}", top is not None and top <= 7, f"{' '.join(value)}, signals up to M7 only")
    chains, config, lockup = setting("scan_chains"), setting("cfg_chain"), setting("lockup_master")
    if chains or config or lockup:
        report.check("setting chains", bool(chains and config and lockup) and int(chains[0]) == args.chains
                     and int(config[0]) == CROSSING_CHAIN and LOCKUP.match(lockup[0]) is not None,
                     f"{chains[0] if chains else 'no'} chains, cfg_clk chain {config[0] if config else 'not set'}, "
                     f"lockup latch {lockup[0] if lockup else 'not set'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--utilization", type=float,
                        help="starting utilization target in percent; core_utilization of the settings where not given")
    parser.add_argument("--utilization-tolerance", type=float,
                        help="percentage points; utilization_tolerance of the settings, or 3, where not given")
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--aspect-tolerance", type=float, default=0.07)
    parser.add_argument("--macros", type=int, default=10)
    parser.add_argument("--macro-clock", default="clk")
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--resets", nargs="+", default=["core_rst_n", "cfg_rst_n"])
    parser.add_argument("--require-scan", action="store_true")
    parser.add_argument("--spare-pattern", nargs="+", default=[],
                        help="name patterns of spare scan flops, which stay off the chains and are counted apart")
    parser.add_argument("--settings", nargs="+", default=[],
                        help="the flow's settings files in the order the flow reads them, held to the same targets")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    utilization_targets(args, settings)

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    layout = Def(args.layout)
    report = Report()
    if args.settings:
        check_settings(report, args, settings)
    if layout.die is None:
        report.check("def", False, f"{args.layout} has no DIEAREA")
    else:
        check_outline(report, layout, lef, args)
        check_macros(report, layout, lef, args)
        check_pins(report, layout, args)
        check_routing(report, layout)
        check_scan(report, layout, lef, args)
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
