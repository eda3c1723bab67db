"""Readers for flat or hierarchical Verilog netlists, Liberty, LEF and DEF, as the checks need them."""

import gzip
import hashlib
import json
import os
import re


class CheckError(Exception):
    pass


def fail(message):
    print(f"error: {message}")
    raise CheckError(message)


def need_file(path, what="input"):
    if not path or not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    return path


def read_text(path):
    need_file(path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def verdict(name, passed, summary=""):
    word = "PASS" if passed else "FAIL"
    print(f"{name}: {word}" + (f" ({summary})" if summary else ""))
    return 0 if passed else 1


def run_check(name, body):
    try:
        return body()
    except CheckError as error:
        return verdict(name, False, str(error))
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        return verdict(name, False, "the check crashed")


def read_settings(paths):
    """The flow's one-line settings (set NAME VALUE), each file read after the one before, whose values it overrides."""
    settings = {}
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


# liberty

LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|([A-Za-z_][\w]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;',
    re.S)

KEPT_GROUPS = {"cell", "pin", "bus", "ff", "latch", "statetable", "bundle"}


def parse_liberty(text):
    cells = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, args, close, key, value = match.groups()
        if group:
            name = args.strip().strip('"')
            record = None
            if group == "cell" and len(stack) == 1:
                record = {"name": name, "area": 0.0, "pins": {}, "ff": None, "latch": None,
                          "statetable": None, "icg": False}
                cells[name] = record
            elif stack and stack[-1] and group in KEPT_GROUPS:
                parent_kind, parent = stack[-1]
                if parent_kind == "cell" and group in ("pin", "bus", "bundle"):
                    record = {"direction": "", "function": "", "clock": False, "bus": group == "bus",
                              "state_function": ""}
                    parent["pins"][name] = record
                elif parent_kind == "cell" and group in ("ff", "latch"):
                    record = {"names": [part.strip().strip('"') for part in args.split(",")]}
                    parent[group] = record
                elif parent_kind == "cell" and group == "statetable":
                    record = {"inputs": args}
                    parent["statetable"] = record
            stack.append((group, record) if record is not None else None)
            continue
        if close:
            if stack:
                stack.pop()
            continue
        if not stack or stack[-1] is None:
            continue
        kind, record = stack[-1]
        value = value.strip().strip('"').replace("\\\n", " ")
        if kind == "cell":
            if key == "area":
                record["area"] = float(value)
            elif key == "clock_gating_integrated_cell":
                record["icg"] = True
        elif kind in ("pin", "bus", "bundle"):
            if key in ("direction", "function", "state_function"):
                record[key] = value
            elif key == "clock":
                record["clock"] = value == "true"
        elif kind in ("ff", "latch", "statetable"):
            record[key] = value
    return cells


def load_liberty(paths, cache_dir=None):
    cells = {}
    for path in paths:
        need_file(path, "Liberty file")
        cached = None
        if cache_dir:
            stamp = os.stat(path)
            key = hashlib.sha1(f"{os.path.abspath(path)} {stamp.st_size} {stamp.st_mtime}".encode()).hexdigest()
            cached = os.path.join(cache_dir, f"{os.path.basename(path)}.{key[:12]}.json")
            if os.path.isfile(cached):
                with open(cached) as handle:
                    found = json.load(handle)
                for name, cell in found.items():
                    cells.setdefault(name, cell)
                continue
        found = parse_liberty(read_text(path))
        if not found:
            fail(f"no cell read from {path}")
        if cached:
            os.makedirs(cache_dir, exist_ok=True)
            with open(cached + ".tmp", "w") as handle:
                json.dump(found, handle)
            os.replace(cached + ".tmp", cached)
        for name, cell in found.items():
            cells.setdefault(name, cell)
    return cells


def output_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]


def input_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]


def buffer_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell that passes its input, else None."""
    inputs = input_pins(cell)
    outputs = output_pins(cell)
    if len(inputs) != 1 or len(outputs) != 1 or cell["ff"] or cell["latch"] or cell["statetable"]:
        return None
    function = cell["pins"][outputs[0]]["function"].replace(" ", "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return None


def is_flop(cell):
    return cell["ff"] is not None


# verilog netlists

VERILOG_TOKEN = re.compile(
    r"\\(\S+)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+)"
    r"|(\S)")


def tokenize_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, constant, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif constant is not None:
            tokens.append(("const", constant))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits = []
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width:
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit if digit != "?" else "z"] * width)
            else:
                bits.extend(format(int(digit, 16), f"0{width}b"))
    else:
        bits.extend(format(int(digits), "b"))
    size = int(size) if size else len(bits)
    bits = (["0"] * size + bits)[-size:] if size >= len(bits) else bits[-size:]
    return ["$const" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class NetlistParser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            fail(f"netlist: expected '{value}' near token {self.at}, found '{token[1]}'")
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            token = self.take()
            if token == ("id", "module"):
                module = self.module()
                found[module.name] = module
        return found

    def number(self):
        kind, value = self.take()
        if kind != "num":
            fail(f"netlist: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.skip_parens_after("#")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, in_header=True)
                    continue
                if kind == "id" and value not in ("wire", "reg", "logic"):
                    module.port_order.append(value)
            self.take()
        self.expect(";")
        while True:
            kind, value = self.peek()
            if kind == "eof":
                fail(f"netlist: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(module, value)
            elif value in ("wire", "reg", "tri", "supply0", "supply1", "logic"):
                self.take()
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.expect("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take()[1] == ";":
                        break
            elif kind == "id":
                self.instance(module)
            else:
                fail(f"netlist: unexpected '{value}' in module {module.name}")

    def skip_parens_after(self, symbol):
        self.expect(symbol)
        self.expect("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def declaration(self, module, direction, in_header=False):
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = self.range()
        while True:
            kind, name = self.take()
            if kind != "id":
                fail(f"netlist: bad declaration near '{name}' in {module.name}")
            if bounds:
                module.ranges[name] = bounds
            if direction:
                module.ports[name] = direction
                if in_header and name not in module.port_order:
                    module.port_order.append(name)
            if self.peek()[1] == ",":
                self.take()
                if in_header and self.peek()[1] in ("input", "output", "inout"):
                    return
                if self.peek()[1] == "[":
                    bounds = self.range()
                continue
            if not in_header:
                self.expect(";")
            return

    def bits_of(self, module, name):
        bounds = module.ranges.get(name)
        if not bounds:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                    count = self.number()
                    inner = self.expression(module)
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    fail(f"netlist: bad concatenation in {module.name}")
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "num":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind != "id":
            fail(f"netlist: bad expression '{value}' in {module.name}")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{value}[{high}]"]
        return self.bits_of(module, value)

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.skip_parens_after("#")
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.range()
        self.expect("(")
        connections = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take()
                pin = self.take()[1]
                self.expect("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.expect(")")
                connections[pin] = bits
            else:
                connections[position] = self.expression(module)
                position += 1
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        module.instances.append((name, cell, connections))


class Netlist:
    """A flattened netlist: leaf instances with bit-level connections, nets joined through assigns."""

    def __init__(self, path, top=None):
        modules = NetlistParser(tokenize_verilog(read_text(path))).modules()
        if not modules:
            fail(f"no module in {path}")
        if top is None:
            used = {cell for module in modules.values() for _, cell, _ in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                fail(f"netlist {path}: cannot pick a top among {tops}")
            top = tops[0]
        if top not in modules:
            fail(f"netlist {path}: no module {top}")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.instances = []
        self.ports = {}
        parser = NetlistParser([])
        for name in self.top.port_order or list(self.top.ports):
            direction = self.top.ports.get(name)
            if direction is None:
                fail(f"netlist {path}: port {name} has no direction")
            self.ports[name] = (direction, parser.bits_of(self.top, name))
        self.flatten(self.top, "", {})
        self.drivers = {}
        self.loads = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("$const"):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, prefix, outside):
        parser = NetlistParser([])

        def net(bit):
            if bit.startswith("$const"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            if len(left) != len(right):
                right = (["$const0"] * len(left) + right)[-len(left):]
            for a, b in zip(left, right):
                self.join(net(a), net(b))
        for name, cell, connections in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in connections.items():
                    if isinstance(pin, int):
                        pin = child.port_order[pin]
                    formal = parser.bits_of(child, pin)
                    for formal_bit, actual in zip(formal, bits):
                        mapping[formal_bit] = net(actual)
                self.flatten(child, f"{prefix}{name}.", mapping)
            else:
                for pin in connections:
                    if isinstance(pin, int):
                        fail(f"netlist: leaf {prefix}{name} ({cell}) connected by position")
                self.instances.append((prefix + name, cell,
                                       {pin: [net(bit) for bit in bits] for pin, bits in connections.items()}))

    def connect(self, liberty, bus_pins=None):
        """Fill drivers and loads from the pin directions in Liberty; returns the cells that it lacks."""
        missing = set()
        self.drivers = {}
        self.loads = {}
        for direction, bits in self.ports.values():
            for bit in bits:
                root = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(root, []).append(("port", bit))
                else:
                    self.loads.setdefault(root, []).append(("port", bit))
        for name, cell, connections in self.instances:
            library = liberty.get(cell)
            if library is None:
                missing.add(cell)
                continue
            for pin, bits in connections.items():
                info = library["pins"].get(pin)
                if info is None:
                    fail(f"netlist: {name} ({cell}) has no pin {pin} in Liberty")
                for index, bit in enumerate(bits):
                    root = self.find(bit)
                    entry = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
                    if info["direction"] == "output":
                        self.drivers.setdefault(root, []).append(entry)
                    else:
                        self.loads.setdefault(root, []).append(entry)
        return missing


# lef and def

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                macros[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif name and words[0] == "SIZE" and len(words) >= 4:
                macros[name]["width"] = float(words[1])
                macros[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = read_text(path)
    layout = {"units": None, "die": None, "rows": [], "components": []}
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match:
        fail(f"DEF {path}: no UNITS DISTANCE MICRONS")
    layout["units"] = int(match.group(1))
    match = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not match:
        fail(f"DEF {path}: no DIEAREA")
    points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        layout["rows"].append({"site": row.group(2), "x": int(row.group(3)), "y": int(row.group(4)),
                               "count_x": int(row.group(6)), "count_y": int(row.group(7)),
                               "step_x": int(row.group(8)), "step_y": int(row.group(9))})
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"DEF {path}: no COMPONENTS section")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"DEF {path}: unreadable component '{entry.strip()[:60]}'")
        status = None
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                status = word
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            elif word == "UNPLACED":
                status = word
        layout["components"].append({"name": words[1], "master": words[2], "status": status,
                                     "location": location})
    if len(layout["components"]) != int(section.group(1)):
        fail(f"DEF {path}: COMPONENTS says {section.group(1)}, read {len(layout['components'])}")
    return layout


def default_cache():
    return os.environ.get("CHECKS_CACHE", os.path.join("build", "checks", "cache"))



# sdc

def tcl_words(line):
    """The words of one Tcl command, with braces, brackets and quotes kept around their word."""
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        quoted = False
        while index < len(line):
            character = line[index]
            if character == "\\":
                index += 2
                continue
            if character == '"' and depth == 0:
                quoted = not quoted
            elif character in "{[" and not quoted:
                depth += 1
            elif character in "}]" and not quoted:
                depth -= 1
            elif character.isspace() and depth == 0 and not quoted:
                break
            index += 1
        if depth != 0 or quoted:
            raise ValueError(f"unbalanced word in '{line[:80]}'")
        words.append(line[start:index])
    return words


def balanced(text):
    depth = 0
    for character in re.sub(r"\\.", "", text):
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
    return depth <= 0


def sdc_commands(path):
    """(line number, words) of each command of an SDC, continued and bracketed lines joined, comments left out."""
    commands = []
    pending = ""
    first = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not pending:
            first = number
            if line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        if not balanced(pending):
            pending += " "
            continue
        text = pending.strip()
        pending = ""
        if not text:
            continue
        try:
            words = tcl_words(text)
        except ValueError as error:
            fail(f"{path}:{first}: {error}")
        commands.append((first, words))
    if pending.strip():
        fail(f"{path}:{first}: the last command is cut off")
    return commands


def option_values(words, flags, options):
    """Options with a value, bare flags and positional words of one command; None on an unknown option."""
    values = {}
    positional = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in options:
            if index + 1 >= len(words):
                return None
            values[word] = words[index + 1]
            index += 2
        elif word in flags:
            values[word] = True
            index += 1
        elif word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
            return None
        else:
            positional.append(word)
            index += 1
    return values, positional


def sdc_clock_periods(path):
    """Period of each create_clock by name, in the SDC's own time unit; any create_clock not read fails."""
    periods = {}
    for number, words in sdc_commands(path):
        if words[0] != "create_clock":
            continue
        parsed = option_values(words, {"-add"}, {"-name", "-period", "-waveform", "-comment"})
        if parsed is None or "-name" not in parsed[0] or "-period" not in parsed[0]:
            fail(f"{path}:{number}: create_clock not read: {' '.join(words)[:100]}")
        name, period = parsed[0]["-name"], parsed[0]["-period"]
        if not re.fullmatch(r"\d+(\.\d*)?", period):
            fail(f"{path}:{number}: the period of {name} is not a number: {period}")
        if name in periods:
            fail(f"{path}:{number}: a second create_clock for {name}")
        periods[name] = float(period)
    if not periods:
        fail(f"{path}: no create_clock")
    return periods
