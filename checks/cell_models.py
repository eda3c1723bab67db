#!/usr/bin/env python3
"""Zero-delay Verilog models of the kit's cells, written from their Liberty functions at run time."""

import argparse
import re
import sys

import readers

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def verilog_expression(text, cell):
    expression = text.strip()
    if not expression:
        readers.fail(f"{cell}: empty function")
    if "'" in expression or re.search(r"[\w)]\s+[\w(!]", expression):
        readers.fail(f"{cell}: function '{text}' uses a form these models do not translate")
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([01])\b", r"1'b\1", expression)
    return expression


def edge(expression, cell):
    expression = expression.strip()
    match = re.fullmatch(r"\(?\s*(!?)\s*(\w+)\s*\)?", expression)
    if not match:
        readers.fail(f"{cell}: clock '{expression}' is not a single pin")
    return ("negedge" if match.group(1) else "posedge"), match.group(2)


def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    if any(pins[pin]["bus"] for pin in inputs + outputs):
        readers.fail(f"{name}: bus pins are not modelled")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    if cell["icg"]:
        clock = [pin for pin in inputs if pins[pin]["clock"]]
        enables = [pin for pin in inputs if not pins[pin]["clock"]]
        if len(clock) != 1 or len(outputs) != 1:
            readers.fail(f"{name}: clock gate with unexpected pins")
        lines += ["  reg enabled;",
                  f"  always @(*) if (!{clock[0]}) enabled = {' | '.join(enables)};",
                  f"  assign {outputs[0]} = {clock[0]} & enabled;"]
    elif cell["statetable"]:
        readers.fail(f"{name}: a state table outside a clock gate is not modelled")
    elif cell["ff"]:
        state, complement = cell["ff"]["names"][:2]
        active, clock = edge(cell["ff"]["clocked_on"], name)
        lines.append(f"  reg {state};")
        sensitivity = [f"{active} {clock}"]
        body = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if cell["ff"].get(kind):
                lines.append(f"  wire {kind} = {verilog_expression(cell['ff'][kind], name)};")
                sensitivity.append(f"posedge {kind}")
                body.append(f"if ({kind}) {state} <= {value};")
        body.append(f"{state} <= {verilog_expression(cell['ff']['next_state'], name)};")
        lines.append(f"  always @({' or '.join(sensitivity)})")
        lines.append("    " + " else ".join(body))
    elif cell["latch"]:
        state, complement = cell["latch"]["names"][:2]
        enable = verilog_expression(cell["latch"]["enable"], name)
        data = verilog_expression(cell["latch"]["data_in"], name)
        lines += [f"  reg {state};", f"  always @(*) if ({enable}) {state} = {data};"]
    if cell["ff"] or cell["latch"]:
        if any(re.search(rf"\b{complement}\b", pins[pin]["function"]) for pin in outputs):
            lines.append(f"  wire {complement} = ~{state};")
    for pin in outputs:
        if cell["icg"]:
            continue
        function = pins[pin]["function"]
        if not function:
            readers.fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(path, cells_used, liberty, skip=()):
    blocks = [f"// cell models written from Liberty by checks/cell_models.py; {len(cells_used)} cells",
              "`timescale 1ps/1ps"]
    for name in sorted(cells_used):
        if name in skip:
            continue
        cell = liberty.get(name)
        if cell is None:
            if PHYSICAL.match(name):
                blocks.append(f"module {name} ();\nendmodule")
                continue
            readers.fail(f"cell {name} is not in the Liberty files")
        blocks.append(model(cell))
    with open(path, "w") as handle:
        handle.write("\n\n".join(blocks) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=["fakeram7_256x256"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--cache", default=readers.default_cache())
    args = parser.parse_args()
    try:
        liberty = readers.load_liberty(args.lib, args.cache)
        netlist = readers.Netlist(args.netlist)
        write_models(args.out, {cell for _, cell, _ in netlist.instances}, liberty, set(args.skip))
    except readers.CheckError:
        return 1
    print(f"models: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
