#!/usr/bin/env python3
"""Plant one fault at a time in a placed DEF and require check_placed.py to fail on it.

Usage: test_check_placed.py --def PLACED.def -- CHECKER COMMAND WORDS (without --def)
"""

import argparse
import fnmatch
import functools
import os
import re
import subprocess
import sys
import tempfile


def pin_block(text, name):
    match = re.search(r"^\s*- " + re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]") + r"\s.*?;\s*$",
                      text, re.M | re.S)
    if not match:
        raise LookupError(f"pin {name} not found")
    return match


def die(text):
    numbers = [int(value) for value in re.search(r"DIEAREA([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])


def pin_to_north(text):
    block = pin_block(text, "point_valid")
    top = die(text)[3]
    moved = re.sub(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                   lambda match: f"{match.group(1)} ( {match.group(2)} {top} ) S", block.group(0), count=1)
    return text[:block.start()] + moved + text[block.end():]


def macro_turned(text):
    centre = (die(text)[1] + die(text)[3]) / 2
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^\s*- (\S+) fakeram7_256x256\b.*?(PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\w+)", text, re.M | re.S):
        if int(match.group(4)) + 42 * units > centre:
            return text[:match.start(5)] + "N" + text[match.end(5):]
    raise LookupError("no macro in the north row")


def signal_on_m8(text):
    nets = text.index("\nNETS ")
    match = re.compile(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))+)", re.M).search(text, nets)
    wire = f"{match.group(0)}\n      + ROUTED M8 ( 1000 1000 ) ( 5000 1000 )"
    return text[:match.start()] + wire + text[match.end():]


def cell_in_halo(text):
    macro = re.search(r"^\s*- (\S+) fakeram7_256x256\b.*?(PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\w+)", text, re.M | re.S)
    x, y = int(macro.group(3)), int(macro.group(4))
    cell = re.compile(r"^\s*- (\S+) (?!fakeram|TAPCELL)(\w+_ASAP7_75t_\w+).*?PLACED \( (\d+) (\d+) \) (\w+)", re.M | re.S)
    match = cell.search(text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return text[:match.start(3)] + f"{x - units // 2} {y + 10 * units}" + text[match.end(4):]


def wider_die(text):
    box = die(text)
    width = box[2] - box[0]
    return re.sub(r"DIEAREA[^;]*;", f"DIEAREA ( {box[0]} {box[1]} ) ( {box[2] + width // 2} {box[3]} ) ;", text, count=1)


def chains_crossed(text):
    first = re.search(r"\( PIN scan_in\\?\[0\\?\] \)", text)
    last = re.search(r"\( PIN scan_in\\?\[7\\?\] \)", text)
    if not first or not last:
        raise LookupError("scan inputs not connected")
    swapped = text[:first.start()] + last.group(0) + text[first.end():last.start()] + first.group(0) + text[last.end():]
    return swapped


def lockup_name(text):
    match = re.search(r"^\s*- (\S+) DLLx\w+", text, re.M)
    if not match:
        raise LookupError("no lockup latch placed")
    return match.group(1)


def lockup_on_high_phase(text):
    match = re.search(r"^(\s*- \S+ )DLL(x\w+)", text, re.M)
    if not match:
        raise LookupError("no lockup latch placed")
    return text[:match.start()] + match.group(1) + "DHL" + match.group(2) + text[match.end():]


def lockup_bypassed(text):
    """The latch's load moves onto the net at its D pin, and the latch is left on neither net."""
    name = re.escape(lockup_name(text))
    nets = text.index("\nNETS ")
    entry = re.compile(r"^\s*- \S+((?:\s*\( \S+ \S+ \))+)", re.M)
    data = output = None
    for match in entry.finditer(text, nets):
        if re.search(r"\( " + name + r" D \)", match.group(1)):
            data = match
        if re.search(r"\( " + name + r" Q \)", match.group(1)):
            output = match
    if data is None or output is None:
        raise LookupError("the lockup latch's nets were not found")
    loads = [pin for pin in re.findall(r"\( \S+ \S+ \)", output.group(1)) if not re.match(r"\( " + name + " ", pin)]
    pins = [pin for pin in re.findall(r"\( \S+ \S+ \)", data.group(1)) if not re.match(r"\( " + name + " ", pin)]
    changes = sorted([(data.start(1), data.end(1), " " + " ".join(pins + loads)),
                      (output.start(1), output.end(1), f" ( {lockup_name(text)} Q )")], reverse=True)
    for start, end, replacement in changes:
        text = text[:start] + replacement + text[end:]
    return text


class Nets:
    """The NETS section's pin lists, for planting faults that reconnect scan pins."""

    entry = re.compile(r"^\s*- \S+((?:\s*\( \S+ \S+ \))+)", re.M)

    def __init__(self, text):
        self.text = text
        components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
        self.masters = {name.replace("\\", ""): master
                        for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M)}
        self.entries = list(self.entry.finditer(text, text.index("\nNETS ")))
        self.pins = [re.findall(r"\( (\S+) (\S+) \)", entry.group(1)) for entry in self.entries]
        self.where = {(instance.replace("\\", ""), pin.replace("\\", "")): index
                      for index, found in enumerate(self.pins) for instance, pin in found}
        self.changed = {}

    def net(self, instance, pin):
        index = self.where.get((instance, pin))
        if index is None:
            raise LookupError(f"{instance} {pin} is on no net")
        return index

    def connections(self, index):
        return self.changed.setdefault(index, list(self.pins[index]))

    def move(self, instance, pin, target):
        """Takes the pin off its net and puts it on net number target."""
        source = self.net(instance, pin)
        found = [item for item in self.connections(source) if item[0].replace("\\", "") == instance and item[1] == pin]
        self.connections(source).remove(found[0])
        self.connections(target).append(found[0])
        self.where[(instance, pin)] = target

    def written(self):
        text = self.text
        for index in sorted(self.changed, reverse=True):
            entry = self.entries[index]
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in self.changed[index])
            text = text[:entry.start(1)] + " " + pins + text[entry.end(1):]
        return text

    def chain(self, chain):
        """The scan inputs (SI of a scan flop, D of a latch) of a chain in shift order, through buffers and
        inverters."""
        stops = []
        net = self.net("PIN", f"scan_in[{chain}]")
        while len(stops) <= len(self.masters):
            found = []
            frontier, seen = [net], set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in self.pins[current]:
                    name = instance.replace("\\", "")
                    master = self.masters.get(name, "")
                    if name == "PIN" and pin.replace("\\", "") == f"scan_out[{chain}]":
                        return stops
                    if (master.startswith("SDF") and pin == "SI") or (re.match(r"D[HL]Lx", master) and pin == "D"):
                        found.append((name, pin, master))
                    elif re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A" and (name, "Y") in self.where:
                        frontier.append(self.where[(name, "Y")])
            if len(found) != 1:
                raise LookupError(f"chain {chain} forks or stops after {len(stops)} cells")
            name, _, master = found[0]
            stops.append(found[0])
            net = self.where.get((name, "Q" if re.match(r"D[HL]Lx", master) else "QN"))
        raise LookupError(f"chain {chain} does not reach scan_out[{chain}]")


def chain_cut_short(text, chain=3, kept=100):
    """scan_out[chain] moves to the output of the chain's flop number kept, so the chains lose their balance."""
    nets = Nets(text)
    stops = nets.chain(chain)
    if len(stops) <= kept:
        raise LookupError(f"chain {chain} holds {len(stops)} cells, not more than {kept}")
    name, pin, _ = stops[kept]
    nets.move("PIN", f"scan_out[{chain}]", nets.net(name, pin))
    return nets.written()


def chain_longer(text, longer=0, shorter=3, flops=30):
    """The last flops of one chain move to the end of another, so that chain is that many flops longer."""
    nets = Nets(text)
    donor = nets.chain(shorter)
    name, pin, _ = donor[-flops]
    donor_cut = nets.net(name, pin)
    donor_end = nets.net("PIN", f"scan_out[{shorter}]")
    receiver_end = nets.net("PIN", f"scan_out[{longer}]")
    nets.move(name, pin, receiver_end)
    nets.move("PIN", f"scan_out[{longer}]", donor_end)
    nets.move("PIN", f"scan_out[{shorter}]", donor_cut)
    return nets.written()


def lockup_in_cfg_group(text, chain=7):
    """The latch leaves the cfg_clk to core_clk step bare and sits halfway along the cfg_clk flops instead."""
    nets = Nets(text)
    stops = nets.chain(chain)
    latch = next((index for index, (_, _, master) in enumerate(stops) if master.startswith("DLL")), None)
    if latch is None or latch < 2:
        raise LookupError(f"chain {chain} has no latch after two or more flops")
    name = stops[latch][0]
    data = nets.net(name, "D")
    output = nets.net(name, "Q")
    for instance, pin in list(nets.connections(output)):
        if instance.replace("\\", "") != name:
            nets.move(instance.replace("\\", ""), pin, data)
    target, target_pin, _ = stops[latch // 2]
    nets.move(name, "D", nets.net(target, target_pin))
    nets.move(target, target_pin, output)
    return nets.written()


def stray_latch(text):
    """A DLL on no chain, clocked like the chain's own latch, with its D on the functional input of the first flop of
    chain 7 and its Q driving nothing."""
    name = lockup_name(text)
    line = re.search(r"^(\s*- )" + re.escape(name) + r"( .*;)$", text, re.M)
    text = text[:line.end()] + "\n" + line.group(1) + "stray_latch" + line.group(2) + text[line.end():]
    nets = Nets(text)
    first = nets.chain(7)[0][0]
    nets.connections(nets.net(first, "D")).append(("stray_latch", "D"))
    nets.connections(nets.net(name, "CLK")).append(("stray_latch", "CLK"))
    return nets.written()


def spare_patterns(command):
    if "--spare-pattern" not in command:
        return []
    patterns = []
    for word in command[command.index("--spare-pattern") + 1:]:
        if word.startswith("--"):
            break
        patterns.append(word)
    return patterns


def scan_flop(text, patterns, spare):
    for match in re.finditer(r"^\s*- (\S+) SDF\w+", text, re.M):
        name = match.group(1).replace("\\", "")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) == spare:
            return match.group(1)
    raise LookupError(f"no {'spare' if spare else 'chained'} scan flop for the patterns {patterns}")


def renamed(text, old, new):
    return re.sub(r"(?<=[\s(])" + re.escape(old) + r"(?=\s)", new, text)


def spare_flop_renamed(text, patterns):
    if not patterns:
        raise LookupError("the command gives no --spare-pattern")
    return renamed(text, scan_flop(text, patterns, True), "unchained_flop")


def chained_flop_renamed(text, patterns):
    if not patterns:
        raise LookupError("the command gives no --spare-pattern")
    new = patterns[0].replace("*", "chained").replace("?", "x")
    return renamed(text, scan_flop(text, patterns, False), new)


FAULTS = [
    ("pin on the wrong edge", pin_to_north, "pin_sides"),
    ("north macro in R0", macro_turned, "macro_orientation"),
    ("signal wire on M8", signal_on_m8, "signal_layers"),
    ("cell inside a macro halo", cell_in_halo, "macro_halo"),
    ("die widened to 2.1:1", wider_die, "aspect"),
    ("core and cfg chains crossed", chains_crossed, "scan_chain 0"),
    ("lockup latch open while its clock is high", lockup_on_high_phase, "scan_chain 7"),
    ("lockup latch bypassed", lockup_bypassed, "scan_chain 7"),
    ("chain 3 cut after 100 flops", chain_cut_short, "scan_balance"),
    ("chain 0 longer by 30 flops of chain 3", chain_longer, "scan_balance"),
    ("lockup latch moved into the cfg_clk flops", lockup_in_cfg_group, "scan_chain 7"),
    ("latch on no chain", stray_latch, "scan_exempt"),
]

# faults that depend on the spare flops' name patterns in the command
SPARE_FAULTS = [
    ("spare flop renamed out of the spare names", spare_flop_renamed, "scan_coverage"),
    ("chained flop renamed into the spare names", chained_flop_renamed, "scan_spares"),
]


def failed_items(command, layout):
    run = subprocess.run(command + ["--def", layout], capture_output=True, text=True)
    items = set()
    for line in run.stdout.splitlines():
        match = re.match(r"FAIL (\S+(?: \d+)?)", line)
        if match:
            items.add(match.group(1))
    return run.returncode, items, run.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    patterns = spare_patterns(command)
    faults = FAULTS + [(title, functools.partial(plant, patterns=patterns), item) for title, plant, item in SPARE_FAULTS]

    with open(args.layout) as handle:
        clean = handle.read()
    _, before, _ = failed_items(command, args.layout)

    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, plant, item in faults:
            if any(name.startswith(item) for name in before):
                print(f"FAIL {title}: {item} already fails on the clean layout, so this fault shows nothing")
                failed += 1
                continue
            try:
                faulty = plant(clean)
            except (LookupError, AttributeError, ValueError) as error:
                print(f"FAIL {title}: could not plant it ({error})")
                failed += 1
                continue
            path = os.path.join(folder, "faulty.def")
            with open(path, "w") as handle:
                handle.write(faulty)
            code, after, _ = failed_items(command, path)
            caught = code != 0 and any(name.startswith(item) for name in after)
            print(f"{'PASS' if caught else 'FAIL'} {title}: {item} {'fails' if caught else 'does not fail'}")
            passed += caught
            failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
