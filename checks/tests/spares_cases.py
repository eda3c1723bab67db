#!/usr/bin/env python3
"""Spare cell checks on small layouts and netlists: each must pass on its good input and fail on its bad ones."""

import argparse
import os
import re
import subprocess
import sys

import make_inputs

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKS = os.path.dirname(HERE)
UNITS = 1000
ROW = 270

SPARES = [("inv", "INVx2_ASAP7_75t_L", ["A"], "Y"),
          ("buf", "BUFx4f_ASAP7_75t_L", ["A"], "Y"),
          ("nand2", "NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
          ("nor2", "NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
          ("and2", "AND2x2_ASAP7_75t_L", ["A", "B"], "Y"),
          ("or2", "OR2x2_ASAP7_75t_L", ["A", "B"], "Y"),
          ("ao22", "AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
          ("flop", "SDFHx1_ASAP7_75t_L", ["CLK", "D", "SE", "SI"], "QN")]
WIDTHS = {"INVx2_ASAP7_75t_L": 216, "BUFx4f_ASAP7_75t_L": 648, "NAND2x1_ASAP7_75t_L": 324,
          "NOR2x1_ASAP7_75t_L": 324, "AND2x2_ASAP7_75t_L": 324, "OR2x2_ASAP7_75t_L": 324,
          "AO22x1_ASAP7_75t_L": 486, "SDFHx1_ASAP7_75t_L": 1350, "TIELOx1_ASAP7_75t_L": 162}

# a 4 by 2 grid of islands on a 240 by 120 um die; reg_far sits beside island 03 and nowhere near any other
ISLANDS = [(number, 30 + 60 * (number % 4), 30 + 60 * (number // 4)) for number in range(8)]
REGISTERS = [("reg_a", "DFFHQNx1_ASAP7_75t_L", 40, 40), ("reg_b", "SDFHx1_ASAP7_75t_L", 100, 80),
             ("reg_far", "SDFHx1_ASAP7_75t_L", 215, 35)]


def layout(drop_island=None, drop_kind=None, off_tie=None, output_used=None, gate=True, spares=True, cut=False,
           moved=None, rows=True):
    components = []
    nets = {}

    def place(name, master, x, y, status="PLACED"):
        components.append(f"- {name} {master} + {status} ( {x} {y} ) N ;")

    for number, x, y in ISLANDS if spares else []:
        if number == drop_island:
            continue
        if moved and number == moved[0]:
            x, y = moved[1:]
        prefix = f"spare_i{number:02d}"
        cells = [("tie", "TIELOx1_ASAP7_75t_L", [], "L")] + [cell for cell in SPARES
                                                                 if (number, cell[0]) != drop_kind]
        left = x * UNITS - sum(WIDTHS[master] for _, master, _, _ in cells) // 2
        low = f"{prefix}_low"
        nets[low] = [(f"{prefix}_tie", "L")]
        for kind, master, inputs, output in cells:
            name = f"{prefix}_{kind}"
            place(name, master, left, y * UNITS)
            left += WIDTHS[master]
            for pin in inputs:
                if (name, pin) == off_tie:
                    nets.setdefault("data", []).append((name, pin))
                elif name == output_used and pin == inputs[0]:
                    nets.setdefault("data", []).append((name, pin))
                else:
                    nets[low].append((name, pin))
            if name == output_used:
                nets.setdefault("patched", []).append((name, output))

    for name, master, x, y in REGISTERS:
        place(name, master, x * UNITS, y * UNITS)
        nets.setdefault("core_clk", [("PIN", "core_clk")]).append((name, "CLK"))
    nets.setdefault("data", []).extend([("reg_a", "QN"), ("reg_b", "D")])
    nets.setdefault("patched", []).append(("reg_a", "D"))

    # the SRAM clock comes through a gate and a buffer, or straight from the port
    place("u_sram", "fakeram7_256x256", 150 * UNITS, 18 * UNITS, "FIXED")
    if gate:
        place("u_sram_gate", "ICGx4_ASAP7_75t_L", 145 * UNITS, 62 * UNITS)
        place("u_sram_buffer", "BUFx2_ASAP7_75t_L", 148 * UNITS, 62 * UNITS)
        nets["core_clk"].append(("u_sram_gate", "CLK"))
        nets["gated_clk"] = [("u_sram_gate", "GCLK"), ("u_sram_buffer", "A")]
        nets["sram_clk"] = [("u_sram_buffer", "Y"), ("u_sram", "clk")]
    else:
        nets["core_clk"].append(("u_sram", "clk"))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spares_example ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {240 * UNITS} {120 * UNITS} ) ;"]
    if rows:
        lines += [f"ROW row_{y} asap7sc7p5t 0 {y} N DO {240 * UNITS // 54} BY 1 STEP 54 0 ;"
                  for y in (0, ROW, 120 * UNITS - ROW)]
    lines += [f"COMPONENTS {len(components)} ;"] + [f"    {line}" for line in components] + ["END COMPONENTS",
             "PINS 1 ;", "    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;", "END PINS",
             f"NETS {len(nets)} ;"]
    for net, connections in nets.items():
        pairs = [f"( {instance} {pin} )" for instance, pin in connections]
        lines.append(f"    - {net} {' '.join(pairs[:4])}")
        for start in range(4, len(pairs), 4):
            lines.append(f"      {' '.join(pairs[start:start + 4])}")
        lines.append("      + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    if cut:
        lines = lines[:-6]
    return "\n".join(lines) + "\n"


def scan_netlist(stray):
    """The self-test's scan example with two spare flops tied low, and a stray flop off the chains if asked."""
    text = make_inputs.scan_netlist(None)
    extra = [f"  {make_inputs.SCAN_FLOP} spare_i{number:02d}_flop (.CLK(tie_low), .D(tie_low), .SE(tie_low), "
             f".SI(tie_low));" for number in range(2)]
    if stray:
        extra.append(f"  {make_inputs.SCAN_FLOP} lost_q0 (.CLK(core_clk), .D(data[0]), .SE(scan_en), .SI(tie_low));")
    return text.replace("endmodule\n", "\n".join(extra) + "\nendmodule\n")


def write_inputs(folder):
    files = {
        "spares_good.def": layout(),
        "spares_no_island.def": layout(drop_island=3),
        "spares_off_tie.def": layout(off_tie=("spare_i02_nand2", "B")),
        "spares_missing_kind.def": layout(drop_kind=(5, "ao22")),
        "spares_output_used.def": layout(output_used="spare_i06_and2"),
        "spares_no_gate.def": layout(gate=False),
        "spares_none.def": layout(spares=False),
        "spares_cut.def": layout(cut=True),
        "spares_crowded.def": layout(moved=(1, 45, 40)),
        "spares_stacked.def": layout(moved=(1, 30, 30)),
        "spares_no_rows.def": layout(rows=False),
        "scan_spares.v": scan_netlist(False),
        "scan_spares_stray.v": scan_netlist(True),
    }
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def cases(args):
    inputs = args.inputs
    python = [sys.executable, "-B"]
    spares = python + [os.path.join(CHECKS, "spares.py"), "--lef"] + args.lefs + ["--def"]
    scan = python + [os.path.join(CHECKS, "scan_shift.py"), "--lib"] + args.libs + ["--cache", args.cache]
    return [
        ("spares good", spares + [f"{inputs}/spares_good.def"], True, r"8 islands, 64 spares"),
        ("spares good on the grid", spares + [f"{inputs}/spares_good.def", "--grid", "4", "2"], True,
         r"8 distinct island sites\n.*closest pair    islands \d\d and \d\d, 1\.00 of a pitch"),
        ("spares islands crowded", spares + [f"{inputs}/spares_crowded.def", "--grid", "4", "2"], False,
         r"miss: 1 pairs of islands closer than half the grid pitch: islands 00 and 01 are 15\.00 by 10\.00 um"),
        ("spares islands stacked", spares + [f"{inputs}/spares_stacked.def", "--grid", "4", "2"], False,
         r"7 distinct island sites.*miss: 8 islands stand on 7 sites"),
        ("spares grid without rows", spares + [f"{inputs}/spares_no_rows.def", "--grid", "4", "2"], False,
         r"no ROW statement"),
        ("spares island removed", spares + [f"{inputs}/spares_no_island.def"], False,
         r"miss: 1 of 3 registers are farther than 45 um from any island: reg_far [5-9]\d\.\d um"),
        ("spares input off its tie", spares + [f"{inputs}/spares_off_tie.def"], False,
         r"miss: spare_i02_nand2: input B on data, not the tie net spare_i02_low"),
        ("spares kind missing", spares + [f"{inputs}/spares_missing_kind.def"], False, r"miss: island 05 lacks ao22"),
        ("spares output in use", spares + [f"{inputs}/spares_output_used.def"], False,
         r"miss: spare_i06_and2: input A on data.*miss: spare_i06_and2: output Y drives patched"),
        ("spares output stated used", spares + [f"{inputs}/spares_output_used.def", "--used", "spare_i06_and2"], True,
         r"used: spare_i06_and2\n.*1 used"),
        ("spares used name unknown", spares + [f"{inputs}/spares_good.def", "--used", "spare_i09_*"], False,
         r"miss: --used spare_i09_\* names no spare cell"),
        ("spares tighter limit", spares + [f"{inputs}/spares_good.def", "--max-distance", "5"], False,
         r"miss: \d of 3 registers are farther than 5 um.*miss: 1 of 1 SRAM clock gates are farther than 5 um"),
        ("spares SRAM without gate", spares + [f"{inputs}/spares_no_gate.def"], False,
         r"miss: u_sram: no clock gate drives its clk pin \(the trace reached port core_clk\)"),
        ("spares none", spares + [f"{inputs}/spares_none.def"], False, r"no spare cells"),
        ("spares cut short", spares + [f"{inputs}/spares_cut.def"], False, r"NETS has no END"),
        ("spares missing", spares + [f"{inputs}/absent.def"], False, r"missing layout DEF"),
        ("scan spares named", scan + ["--netlist", f"{inputs}/scan_spares.v", "--spare-pattern", "spare_*",
                                      "--out", f"{args.out}/scan_spares"], True,
         r"flops on no chain 2: 2 spare flops \(spare_\*\), 0 allowed off the chains \(none\), 0 others"),
        ("scan spares unnamed", scan + ["--netlist", f"{inputs}/scan_spares.v", "--out", f"{args.out}/scan_unnamed"],
         False, r"miss: 2 flops are on no chain"),
        ("scan stray flop", scan + ["--netlist", f"{inputs}/scan_spares_stray.v", "--spare-pattern", "spare_*",
                                    "--out", f"{args.out}/scan_stray"], False,
         r"not on a chain: lost_q0.*miss: 1 flops are on no chain"),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inputs", required=True, help="where the small inputs are written")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cache", default=os.path.join("build", "checks", "cache"))
    args = parser.parse_args()
    write_inputs(args.inputs)
    os.makedirs(args.out, exist_ok=True)

    passed = 0
    failed = 0
    for name, command, should_pass, expected in cases(args):
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = os.path.join(args.out, re.sub(r"\W+", "_", name) + ".log")
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n" + run.stdout)
        last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""
        if should_pass:
            good = run.returncode == 0 and ": PASS" in last
        else:
            good = run.returncode != 0 and ": FAIL" in last
        if good and not re.search(expected, run.stdout, re.S):
            good = False
            last += f" (expected output matching '{expected}')"
        print(f"{'ok' if good else 'WRONG':5s} {name:28s} expected {'PASS' if should_pass else 'FAIL'}, got: {last}")
        if good:
            passed += 1
        else:
            failed += 1
            print(f"      see {log}")
    print(f"spares selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
