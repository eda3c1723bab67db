#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist, in a gate-level simulation."""

import argparse
import concurrent.futures
import fnmatch
import itertools
import os
import random
import re
import subprocess
import sys

import cell_models
import readers


def evaluate(expression, values):
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b",
                  lambda match: match.group(1) if match.group(1) in ("not", "and", "or") else str(values[match.group(1)]),
                  text)
    return int(eval(text, {"__builtins__": {}}))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def shift_behaviour(cell):
    """{output pin: whether it inverts SI} of a scan flop in shift; None for any other cell."""
    pins = cell["pins"]
    if "SI" not in pins or "SE" not in pins or not cell["ff"]:
        return None
    state, complement = cell["ff"]["names"][:2]
    others = [pin for pin, info in pins.items() if info["direction"] == "input" and pin not in ("SI", "SE")
              and not info["clock"]]
    behaviour = {}
    for output in readers.output_pins(cell):
        seen = set()
        for scan_in, *rest in itertools.product((0, 1), *[(0, 1)] * len(others)):
            values = dict(zip(others, rest), SI=scan_in, SE=1)
            next_state = evaluate(cell["ff"]["next_state"], values)
            out = evaluate(pins[output]["function"], {state: next_state, complement: 1 - next_state})
            seen.add(out ^ scan_in)
        if len(seen) != 1:
            readers.fail(f"{cell['name']}: {output} does not follow SI when SE is 1")
        behaviour[output] = seen.pop() == 1
    return behaviour


def latch_behaviour(cell):
    """Data pin, clock pin, the clock pin's level that opens it and {output pin: whether it inverts D} of a latch."""
    latch = cell["latch"]
    match = re.fullmatch(r"\(?\s*(!?)\s*(\w+)\s*\)?", latch.get("enable", "").strip())
    data = latch.get("data_in", "").strip()
    if not match or data not in cell["pins"] or match.group(2) not in cell["pins"]:
        readers.fail(f"{cell['name']}: latch enable '{latch.get('enable')}' or data '{data}' is not a single pin")
    state, complement = latch["names"][:2]
    outputs = {}
    for output in readers.output_pins(cell):
        function = cell["pins"][output]["function"].replace(" ", "").strip("()")
        if function not in (state, complement):
            readers.fail(f"{cell['name']}: {output} is neither the latch state nor its complement")
        outputs[output] = function == complement
    return {"data": data, "clock": match.group(2), "open_level": 0 if match.group(1) else 1, "outputs": outputs}


def clock_source(netlist, cells, pins_of, net):
    """(clock port, inversions) behind a clock net, through buffers, inverters and clock gates; None if another
    cell or no single driver stands in the way."""
    inversions = 0
    for _ in range(1000):
        drivers = netlist.drivers.get(netlist.find(net), [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance == "port":
            return pin, inversions
        cell = cells[instance]
        if cell is None:
            return None
        kind = readers.buffer_kind(cell)
        if kind:
            through = readers.input_pins(cell)[0]
            inversions ^= kind == "inverter"
        elif cell["icg"]:
            clocks = [name for name, info in cell["pins"].items() if info["direction"] == "input" and info["clock"]]
            if len(clocks) != 1:
                return None
            through = clocks[0]
        else:
            return None
        net = pins_of[instance][through][0]
    return None


def element_clock(netlist, cells, pins_of, instance, clock_pin, active_level):
    """(clock port, the port's level at which the element acts), or None where the clock can't be traced."""
    nets = pins_of[instance].get(clock_pin)
    if not nets:
        return None
    source = clock_source(netlist, cells, pins_of, nets[0])
    if source is None:
        return None
    port, inversions = source
    return port, active_level ^ inversions


def crossing_problems(chain, steps):
    """Misses where a chain changes clock. steps lists ("flop", name, (port, edge level)) and ("latch", name,
    (port, open level)) in shift order; a flop acts on the edge to the given level."""
    problems = []
    previous = None
    latches = []
    for kind, name, clock in steps:
        if kind == "latch":
            latches.append((name, clock))
            continue
        if clock is None:
            problems.append(f"chain {chain}: the clock of {name} can't be traced to a port")
        elif previous is not None and previous[1] is not None:
            launch_name, launch_clock = previous
            if not latches and clock[0] != launch_clock[0]:
                problems.append(f"chain {chain}: {launch_name} on {launch_clock[0]} feeds {name} on {clock[0]} "
                                f"with no lockup latch between")
            for latch_name, latch_clock in latches:
                if latch_clock is None:
                    problems.append(f"chain {chain}: the clock of latch {latch_name} can't be traced to a port")
                elif latch_clock[0] != launch_clock[0]:
                    problems.append(f"chain {chain}: latch {latch_name} is clocked by {latch_clock[0]}, not by "
                                    f"{launch_clock[0]} of {launch_name} before it")
                elif latch_clock[1] == launch_clock[1]:
                    problems.append(f"chain {chain}: latch {latch_name} is open while {latch_clock[0]} is "
                                    f"{'high' if latch_clock[1] else 'low'}, so it passes the bit that "
                                    f"{launch_name} launches")
            if len(latches) > 1:
                problems.append(f"chain {chain}: {len(latches)} latches between {launch_name} and {name}")
        previous = (name, clock)
        latches = []
    return problems


def trace_chains(netlist, liberty, chains, prefix_in, prefix_out):
    cells = {name: liberty.get(cell) for name, cell, _ in netlist.instances}
    masters = {name: cell for name, cell, _ in netlist.instances}
    pins_of = {name: connections for name, _, connections in netlist.instances}
    behaviours = {}
    scan_cells = {}
    for name, cell in cells.items():
        if cell is not None and cell["ff"]:
            if cell["name"] not in behaviours:
                behaviours[cell["name"]] = shift_behaviour(cell)
            if behaviours[cell["name"]] is not None:
                scan_cells[name] = behaviours[cell["name"]]
    latch_kinds = {}
    latches = {}
    for name, cell in cells.items():
        if cell is not None and cell["latch"]:
            if cell["name"] not in latch_kinds:
                latch_kinds[cell["name"]] = latch_behaviour(cell)
            latches[name] = latch_kinds[cell["name"]]

    def reach(net):
        """Chain inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            root = netlist.find(net)
            if root in seen:
                continue
            seen.add(root)
            for instance, pin in netlist.loads.get(root, []):
                if instance == "port":
                    if pin.startswith(prefix_out + "["):
                        found.append(("port", pin, inverted))
                    continue
                cell = cells[instance]
                if instance in scan_cells and pin == "SI":
                    found.append((instance, pin, inverted))
                elif instance in latches and pin == latches[instance]["data"]:
                    found.append((instance, pin, inverted))
                elif cell is not None and readers.buffer_kind(cell):
                    output = readers.output_pins(cell)[0]
                    flip = 1 if readers.buffer_kind(cell) == "inverter" else 0
                    pending.append((pins_of[instance][output][0], inverted ^ flip))
        return found

    results = []
    used = set()
    for chain in range(chains):
        start = f"{prefix_in}[{chain}]"
        expected_end = f"{prefix_out}[{chain}]"
        members = []
        steps = []
        inversions = 0
        hits = reach(start)
        problem = None
        while True:
            if len(hits) != 1:
                problem = (f"after {len(members)} cells the chain reaches {len(hits)} chain inputs or outputs"
                           + (f" ({', '.join(f'{a}/{b}' for a, b, _ in hits[:4])})" if hits else ""))
                break
            instance, pin, inverted = hits[0]
            inversions += inverted
            if instance == "port":
                if pin != expected_end:
                    problem = f"the chain ends at {pin}, not {expected_end}"
                break
            if instance in used:
                problem = f"{instance} is reached twice"
                break
            used.add(instance)
            if instance in latches:
                behaviour = latches[instance]
                steps.append(("latch", instance, element_clock(netlist, cells, pins_of, instance, behaviour["clock"],
                                                               behaviour["open_level"])))
                inverts = behaviour["outputs"]
            else:
                members.append(instance)
                active, clock = cell_models.edge(cells[instance]["ff"]["clocked_on"], masters[instance])
                steps.append(("flop", instance, element_clock(netlist, cells, pins_of, instance, clock,
                                                              1 if active == "posedge" else 0)))
                inverts = scan_cells[instance]
            outputs = [output for output in inverts if pins_of[instance].get(output)]
            onward = []
            for output in outputs:
                found = reach(pins_of[instance][output][0])
                onward += [(a, b, c + (1 if inverts[output] else 0)) for a, b, c in found]
            hits = onward
        results.append({"chain": chain, "members": members, "inversions": inversions, "problem": problem,
                        "cells": sorted({masters[name] for name in members}), "steps": steps,
                        "crossings": crossing_problems(chain, steps) if problem is None else []})
    unchained = [name for name, cell in cells.items() if cell is not None and cell["ff"] and name not in used]
    return results, unchained


def testbench(netlist, top, chains, schedule, stimulus, clocks, period, skew, hold, scan_enable):
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;"]
    connections = []
    for port, (direction, bits) in netlist.ports.items():
        width = len(bits)
        declaration = f"[{width - 1}:0] " if width > 1 or bits[0].endswith("]") else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {declaration}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  integer cycle;")
    lines.append("  integer order;")
    edges_total = sum(count for kind, count in schedule if kind == "shift")
    lines.append(f"  reg [{chains - 1}:0] stimulus [0:{edges_total - 1}];")
    # the clocks rise skew apart, each first for two cycles in turn. The stream changes every other cycle, so
    # with a turn of one cycle a race could fall only where the bit stays the same and go unseen
    spread = skew * (len(clocks) - 1)

    def edges(level):
        lines.append("      if (order == 0) begin")
        for sequence in (clocks, clocks[::-1]):
            lines.extend(f"        {clock} = {level};" + (f" #{skew};" if index < len(sequence) - 1 else "")
                         for index, clock in enumerate(sequence))
            lines.append("      end else begin" if sequence is clocks else "      end")

    lines.append("  task shift_cycle;")
    lines.append("    begin")
    for chain in range(chains):
        lines.append(f"      scan_in[{chain}] = stimulus[cycle][{chain}];")
    lines.append("      order = (cycle >> 1) % 2;")
    lines.append(f"      #{period // 4};")
    edges(1)
    lines.append("      cycle = cycle + 1;")
    lines.append(f"      #{period // 4 - spread};")
    lines.append('      $display("OUT %0d %b", cycle, scan_out);')
    lines.append(f"      #{period // 4};")
    edges(0)
    lines.append(f"      #{period - 3 * (period // 4) - spread};")
    lines.append("    end")
    lines.append("  endtask")

    # capture: scan_en low for one pulse of a single clock, the other clocks resting low
    for clock in clocks:
        lines.append(f"  task capture_{clock};")
        lines.append("    begin")
        lines.append(f"      {scan_enable} = 0;")
        lines.append(f"      #{period // 4};")
        lines.append(f"      {clock} = 1;")
        lines.append(f"      #{period // 2};")
        lines.append(f"      {clock} = 0;")
        lines.append(f"      #{period - 3 * (period // 4)};")
        lines.append(f'      $display("CAPTURE %0d {clock} %b", cycle, scan_out);')
        lines.append(f"      {scan_enable} = {hold[scan_enable]};")
        lines.append(f"      #{period // 4};")
        lines.append("    end")
        lines.append("  endtask")

    lines.append("  initial begin")
    lines.append(f'    $readmemb("{stimulus}", stimulus);')
    for port, (direction, bits) in netlist.ports.items():
        if direction != "input":
            continue
        value = hold.get(port, "0")
        lines.append(f"    {port} = {value};")
    lines.append("    cycle = 0;")
    for kind, what in schedule:
        if kind == "shift":
            lines.append(f"    repeat ({what}) shift_cycle;")
        else:
            lines.append(f"    capture_{what};")
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def stream(length, index):
    if index < length:
        return (index >> 1) & 1
    if index < 2 * length:
        return 1 - (((index - length) >> 1) & 1)
    if index < 3 * length:
        return ((index - 2 * length) >> 1) & 1
    return 0


def chain_model(bits, clocks, schedule, parity):
    """The ideal chain's scan output after each shift edge ("OUT", cycle) and capture pulse ("CAPTURE", cycle), as
    (bit, (clock, cycle) of the capture that held it, or None), or None where the bit was captured. clocks gives
    each flop's clock port from scan input to scan output."""
    state = [None] * len(clocks)
    cycle = 0
    shown = {}
    for kind, what in schedule:
        if kind == "shift":
            for _ in range(what):
                state = [(bits[cycle] ^ parity, None)] + state[:-1]
                cycle += 1
                shown[("OUT", cycle)] = state[-1]
        else:
            state = [None if clock in (what, None) or value is None else (value[0], (what, cycle))
                     for clock, value in zip(clocks, state)]
            shown[("CAPTURE", cycle)] = state[-1]
    return shown


def check(args):
    liberty = readers.load_liberty(args.lib, args.cache)
    netlist = readers.Netlist(args.netlist, args.top)
    missing = netlist.connect(liberty)
    physical = {cell for cell in missing if cell_models.PHYSICAL.match(cell)}
    if missing - physical - set(args.macro_models_for):
        readers.fail(f"cells without Liberty: {sorted(missing - physical - set(args.macro_models_for))}")
    if not 0 <= args.skew_ps * (len(args.clock) - 1) < args.period_ps // 4:
        readers.fail(f"a skew of {args.skew_ps} ps between {len(args.clock)} clocks does not fit a quarter period")
    if set(args.capture) - set(args.clock) or len(set(args.capture)) != len(args.capture):
        readers.fail(f"the capture pulses {args.capture} must be distinct clocks among {args.clock}")
    for port in (args.scan_in, args.scan_out, args.scan_enable):
        if port not in netlist.ports:
            readers.fail(f"the netlist has no port {port}")
    chains = len(netlist.ports[args.scan_in][1])
    if chains != args.chains or len(netlist.ports[args.scan_out][1]) != args.chains:
        readers.fail(f"{args.chains} chains expected, the netlist has {chains} scan inputs")

    results, unchained = trace_chains(netlist, liberty, chains, args.scan_in, args.scan_out)
    masters_of = {name: cell for name, cell, _ in netlist.instances}
    problems = []
    print(f"netlist           {args.netlist}")
    print(f"chains            {chains}")
    for result in results:
        parity = result["inversions"] % 2
        print(f"  chain {result['chain']}: {len(result['members'])} cells, {result['inversions']} inversions "
              f"({'inverting' if parity else 'not inverting'}), {len(result['cells'])} kinds of scan cell")
        runs = []
        for kind, name, clock in result["steps"]:
            label = clock[0] if clock else "untraced clock"
            if kind == "latch":
                runs.append([f"latch {name} ({masters_of[name]}) on {label}, open while it is "
                             f"{'high' if clock and clock[1] else 'low'}", 0])
            elif runs and runs[-1][0] == label:
                runs[-1][1] += 1
            else:
                runs.append([label, 1])
        print("    " + ", ".join(text if count == 0 else f"{count} on {text}" for text, count in runs))
        if result["problem"]:
            problems.append(f"chain {result['chain']}: {result['problem']}")
        elif not result["members"]:
            problems.append(f"chain {result['chain']} holds no cell")
        problems += result["crossings"]
    if any(result["problem"] or not result["members"] for result in results):
        for problem in problems:
            print(f"miss: {problem}")
        return readers.verdict("scan_shift", False, "chains could not be traced, so nothing was simulated")
    spares = [name for name in unchained if matches(name, args.spare_pattern)]
    allowed = [name for name in unchained if name not in spares and matches(name, args.off_chain)]
    others = [name for name in unchained if name not in spares and name not in allowed]
    chained_spares = [name for result in results for name in result["members"] if matches(name, args.spare_pattern)]
    print(f"flops on no chain {len(unchained)}: {len(spares)} spare flops ({' '.join(args.spare_pattern) or 'none'}), "
          f"{len(allowed)} allowed off the chains ({' '.join(args.off_chain) or 'none'}), {len(others)} others")
    for name in others[:10]:
        print(f"  not on a chain: {name}")
    if others:
        problems.append(f"{len(others)} flops are on no chain")
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops sit on a chain, such as {chained_spares[0]}")

    lengths = [len(result["members"]) for result in results]
    longest = max(lengths)

    # two simulations side by side: the shift alone, and the capture. The capture loads random bits in
    # longest + 2 edges, then each clock alone captures once, and the next longest + 2 edges unload the chains
    # and load them for the next capture
    shift_schedule = [("shift", 3 * longest + 2)]
    capture_schedule = [("shift", longest + 2)]
    captures = []
    for clock in args.capture:
        captures.append((clock, sum(count for kind, count in capture_schedule if kind == "shift")))
        capture_schedule += [("capture", clock), ("shift", longest + 2)]
    generator = random.Random(args.seed)
    capture_total = sum(count for kind, count in capture_schedule if kind == "shift")
    inputs = [[generator.getrandbits(1) for _ in range(capture_total)] for _ in lengths]
    runs = [("scan_shift", shift_schedule, [[stream(length, index) for index in range(3 * longest + 2)]
                                            for length in lengths])]
    if captures:
        runs.append(("capture", capture_schedule, inputs))

    os.makedirs(args.out, exist_ok=True)
    models = os.path.join(args.out, "cells.v")
    cell_models.write_models(models, {cell for _, cell, _ in netlist.instances}, liberty,
                             set(args.macro_models_for))
    hold = dict(item.split("=") for item in args.hold)
    hold.setdefault(args.scan_enable, "1")
    commands = []
    for name, schedule, bits in runs:
        stimulus = os.path.join(args.out, f"{name}_stimulus.txt")
        with open(stimulus, "w") as handle:
            for cycle in range(len(bits[0])):
                handle.write("".join(str(bits[chain][cycle]) for chain in reversed(range(chains))) + "\n")
        bench = os.path.join(args.out, f"{name}_tb.v")
        with open(bench, "w") as handle:
            handle.write(testbench(netlist, netlist.top.name, chains, schedule, os.path.abspath(stimulus),
                                   args.clock, args.period_ps, args.skew_ps, hold, args.scan_enable))
        image = os.path.join(args.out, f"{name}.vvp")
        sources = [bench, models] + [readers.need_file(path, "macro model") for path in args.macro_model]
        compile_command = [args.iverilog, "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources + [args.netlist]
        print("run: " + " ".join(compile_command))
        build = subprocess.run(compile_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if build.returncode != 0:
            print(build.stdout[-3000:])
            readers.fail(f"the gate-level simulation {name} did not compile")
        commands.append([args.vvp, "-n", image])
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        finished = list(pool.map(lambda command: subprocess.run(command, stdout=subprocess.PIPE,
                                                                stderr=subprocess.STDOUT, text=True,
                                                                timeout=args.timeout), commands))
    seen_by_run = {}
    for (name, schedule, _), run in zip(runs, finished):
        with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
            handle.write(run.stdout)
        observed = {}
        captured = {}
        done = False
        for line in run.stdout.splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "OUT":
                observed[int(words[1])] = words[2]
            elif len(words) == 4 and words[0] == "CAPTURE":
                captured[int(words[1])] = words[3]
            elif line.strip() == "DONE":
                done = True
        total = sum(count for kind, count in schedule if kind == "shift")
        pulses = sum(1 for kind, _ in schedule if kind == "capture")
        if run.returncode != 0 or not done or len(observed) != total or len(captured) != pulses:
            readers.fail(f"the simulation {name} did not finish (exit {run.returncode}, {len(observed)} of {total} "
                         f"cycles, {len(captured)} of {pulses} capture pulses)")
        seen_by_run[name] = (observed, captured)
    observed = seen_by_run["scan_shift"][0]

    for result in results:
        chain = result["chain"]
        length = lengths[chain]
        parity = result["inversions"] % 2
        wrong = []
        for cycle in range(length, 3 * length):
            bits = observed[cycle]
            seen = bits[len(bits) - 1 - chain]
            expected = str(stream(length, cycle - length) ^ parity)
            if seen != expected:
                wrong.append((cycle, seen, expected))
        status = "shifts" if not wrong else f"{len(wrong)} of {2 * length} bits wrong"
        print(f"  chain {chain}: length {length}, pattern and inverse seen at scan_out[{chain}] after {length} "
              f"cycles: {status}")
        for cycle, seen, expected in wrong[:3]:
            print(f"    cycle {cycle}: saw {seen}, expected {expected}")
        if wrong:
            problems.append(f"chain {chain}: {len(wrong)} bits wrong")
    ideal = {}
    for result in results:
        clocks = [clock[0] if clock else None for kind, _, clock in result["steps"] if kind == "flop"]
        ideal[result["chain"]] = (clocks, chain_model(inputs[result["chain"]], clocks, capture_schedule,
                                                      result["inversions"] % 2))
    observed, captured = seen_by_run.get("capture", ({}, {}))
    for clock, start in captures:
        print(f"capture on {clock} alone after cycle {start}, then {longest + 2} shift cycles")
        window = [("CAPTURE", start)] + [("OUT", cycle) for cycle in range(start + 1, start + longest + 3)]
        held_total = 0
        for chain, (clocks, shown) in ideal.items():
            held = []
            later = []
            wrong = []
            for key in window:
                if shown[key] is None:
                    continue
                bit, through = shown[key]
                line = captured[key[1]] if key[0] == "CAPTURE" else observed[key[1]]
                seen = line[len(line) - 1 - chain]
                was_held = through == (clock, start)
                (held if was_held else later).append(key[1])
                if seen != str(bit):
                    wrong.append((key[1], seen, bit, was_held))
            held_total += len(held)
            if held:
                place = f"{len(held)} held bits in cycles {held[0]} to {held[-1]}"
            else:
                place = "no held bit"
            print(f"  chain {chain}: {sum(1 for name in clocks if name in (clock, None))} of {len(clocks)} flops "
                  f"capture, {place}, then {len(later)} bits shifted in after: "
                  + ("as expected" if not wrong else f"{len(wrong)} wrong"))
            for cycle, seen, wanted, was_held in wrong[:3]:
                print(f"    cycle {cycle}: saw {seen}, expected {wanted}"
                      + (" (held)" if was_held else " (shifted in after the capture)"))
            wrong_held = sum(1 for item in wrong if item[3])
            if wrong_held:
                problems.append(f"chain {chain}: capture on {clock} alone: {wrong_held} of {len(held)} held bits "
                                f"wrong")
            if len(wrong) > wrong_held:
                problems.append(f"chain {chain}: capture on {clock} alone: {len(wrong) - wrong_held} of "
                                f"{len(later)} bits shifted in after it wrong")
        if not held_total:
            problems.append(f"capture on {clock} alone: every flop captures, so no held bit is checked")
    for problem in problems:
        print(f"miss: {problem}")
    return readers.verdict("scan_shift", not problems,
                           f"{chains} chains, {sum(lengths)} cells, lengths {min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", nargs="+", default=["core_clk", "cfg_clk"])
    parser.add_argument("--period-ps", type=int, default=10000)
    parser.add_argument("--skew-ps", type=int, default=1250,
                        help="time between the clocks' edges, each clock first in turn; under a quarter period")
    parser.add_argument("--capture", nargs="*", default=["core_clk", "cfg_clk"],
                        help="clocks pulsed alone with scan enable low, in turn, each after a full load")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random bits loaded for the capture")
    parser.add_argument("--jobs", type=int, default=2, help="simulations run at once, the shift and the capture")
    parser.add_argument("--hold", nargs="*", default=["core_rst_n=1", "cfg_rst_n=1", "test_mode=1"],
                        help="input=value held through the shift; other inputs are 0")
    parser.add_argument("--macro-model", nargs="*", default=["sim/fakeram7_256x256.sv"])
    parser.add_argument("--macro-models-for", nargs="*", default=["fakeram7_256x256"])
    parser.add_argument("--off-chain", nargs="*", default=[], help="name patterns of flops allowed off the chains")
    parser.add_argument("--spare-pattern", nargs="*", default=[],
                        help="name patterns of spare flops, which must stay off the chains and are counted apart")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--timeout", type=int, default=1500)
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--cache", default=readers.default_cache())
    args = parser.parse_args()
    return readers.run_check("scan_shift", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
