#!/usr/bin/env python3
"""The hand-off views as chip integration takes them: pins, port timing against the block's own, stand-alone SDC."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

import readers

FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = {"slow": "SS", "fast": "FF"}
KINDS = {"input_setup": "input setup", "input_hold": "input hold", "output_setup": "clock to output, late",
         "output_hold": "clock to output, early"}
PORT_COMMANDS = ("create_clock", "set_load", "set_case_analysis", "set_timing_derate")
LABEL_DATATYPE = 2
PIN_DATATYPE = 251


def view_files(args):
    folder = args.views
    files = {"gds": f"{args.design}.gds", "lef": f"{args.design}.lef", "netlist": f"{args.design}.v",
             "spef": f"{args.design}.spef"}
    for corner in CORNERS:
        files[f"model_{corner}"] = f"{args.design}_{corner}.lib"
    for mode in args.modes:
        for corner in CORNERS:
            files[f"sdc_{mode}_{corner}"] = f"{args.design}.{mode}.{corner}.sdc"
    return {key: readers.need_file(os.path.join(folder, name), f"view {name}") for key, name in files.items()}


def flavours_of(netlist):
    used = {cell for _, cell, _ in netlist.instances}
    return sorted({match.group(1) for cell in used for match in [re.search(r"_ASAP7_75t_(L|R|SL)$", cell)] if match})


def cell_lefs(args, netlist):
    lefs = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
    for flavour in flavours_of(netlist):
        lefs += sorted(glob.glob(os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_*.lef")))[-1:]
    lefs.append(os.path.join(args.platform, "lef", f"{args.macro}.lef"))
    for path in lefs:
        readers.need_file(path, "LEF")
    return lefs


def cell_libraries(args, netlist, process):
    flavours = [FLAVOURS[flavour] for flavour in flavours_of(netlist)]
    libraries = []
    for flavour in flavours:
        for family in FAMILIES:
            pattern = os.path.join(args.platform, "lib", "NLDM",
                                   f"asap7sc7p5t_{family}_{flavour}_{process}_nldm_*.lib*")
            matches = sorted(glob.glob(pattern))
            if not matches:
                readers.fail(f"no Liberty file matches {pattern}")
            libraries.append(matches[-1])
    macro = os.path.join(args.platform, "lib", "NLDM", f"{args.macro}.lib")
    libraries.append(readers.need_file(macro, "macro Liberty"))
    return libraries


def write_wrapper(path, netlist, design, instance):
    lines = [f"module {design}_wrapper ({', '.join(netlist.ports)});"]
    for name, (direction, bits) in netlist.ports.items():
        bounds = netlist.top.ranges.get(name)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in netlist.ports)
    lines += [f"  {design} {instance} (\n    {connections}\n  );", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_constraints(path, sdc, macro_derates):
    """The clocks, loads, case analysis and derates of the hand-off SDC, with the clocks propagated.

    With ideal clocks OpenSTA takes the model's clock tree tables off every arc and check of the model (its 'macro
    clock tree delay'), so the wrapper's clocks are propagated too, as at a top after its tree. The model's delay
    arcs carry no derate and its checks carry the block's own, so the wrapper gets the SDC's derates as a top would,
    less the SRAM's, whose library cell only the block has.
    """
    lines = []
    for line in open(sdc).read().splitlines():
        words = line.split()
        if not words or words[0] not in PORT_COMMANDS:
            continue
        if words[0] == "set_timing_derate" and "get_lib_cells" in line and not macro_derates:
            continue
        lines.append(line)
    if not any(line.startswith("create_clock") for line in lines):
        readers.fail(f"{sdc}: no create_clock line")
    lines.append("set_propagated_clock [all_clocks]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_session(args, name, environment):
    program = args.openroad if "CHECK_LEFS" in environment else args.sta
    out = os.path.join(args.out, name + ".txt")
    if os.path.exists(out):
        os.remove(out)
    log = os.path.join(args.out, name + ".log")
    with open(log, "w") as handle:
        try:
            code = subprocess.run([program, "-no_splash", "-threads", "1", "-exit", args.script],
                                  env=dict(os.environ, CHECK_OUT=out, **environment), stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return name, None, f"ran past {args.timeout} s, see {log}"
    if code != 0 or not os.path.isfile(out):
        return name, None, f"the session failed (exit {code}), see {log}"
    text = open(out).read()
    if not text.rstrip().endswith("END"):
        return name, None, f"{out} is incomplete"
    return name, text, None


def slacks(text):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "SLACK":
            if len(words) != 5:
                readers.fail(f"unreadable line '{line}'")
            found[(words[1], words[2], words[3])] = float(words[4])
    return found


def port_figures(text, periods):
    """Per port, clock and kind: setup or hold requirement at an input, clock to output at an output, in ps."""
    figures = {}
    for (port, clock, kind), slack in slacks(text).items():
        if kind in ("input_setup", "output_setup"):
            value = periods[clock] - slack
        elif kind == "input_hold":
            value = -slack
        else:
            value = slack
        figures[(port, clock, kind)] = value
    return figures


def sdc_periods(sdc):
    periods = {}
    for match in re.finditer(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", open(sdc).read(), re.M):
        periods[match.group(1)] = float(match.group(2))
    if not periods:
        readers.fail(f"{sdc}: no clock periods")
    return periods


def gds_pins(path, design):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        readers.fail(f"{path}: no cell {design}")
    labels = {}
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if info.datatype == LABEL_DATATYPE and shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append((info.layer, text.x * layout.dbu, text.y * layout.dbu))
            elif info.datatype == PIN_DATATYPE and not shape.is_text():
                box = shape.bbox()
                shapes.setdefault(info.layer, []).append((box.left * layout.dbu, box.bottom * layout.dbu,
                                                          box.right * layout.dbu, box.top * layout.dbu))
    return labels, shapes


def gds_layer(layer):
    match = re.fullmatch(r"M(\d)", layer)
    if not match:
        return None
    return 19 if match.group(1) == "1" else 10 * int(match.group(1))


def inside(point, box, margin=0.001):
    x, y = point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def compare_pins(args, netlist, model_texts, gds, problems):
    bits = {}
    for name, (direction, names) in netlist.ports.items():
        for bit in names:
            bits[bit] = direction
    lef = {}
    liberty = {corner: {} for corner in model_texts}
    master = None
    for corner, text in model_texts.items():
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["MASTER"]:
                master = words[1:]
            if words[:1] != ["PIN"]:
                continue
            name, use, direction, liberty_direction = words[1:5]
            liberty[corner][name] = liberty_direction.lower()
            shapes = [(words[index], *map(float, words[index + 1:index + 5])) for index in range(5, len(words), 5)]
            lef[name] = (use, direction.lower(), shapes)
    print(f"abstract           {master[0]}, {master[1]} x {master[2]} um, class {master[3]}")
    signal = {name: entry for name, entry in lef.items() if entry[0] not in ("POWER", "GROUND")}
    supplies = sorted(name for name, entry in lef.items() if entry[0] in ("POWER", "GROUND"))
    print(f"pins               {len(bits)} port bits in the netlist, {len(signal)} signal and "
          f"{len(supplies)} supply pins in the LEF ({', '.join(supplies)})")

    for name in sorted(set(bits) | set(signal)):
        if name not in signal:
            problems.append(f"pins: {name} is in the netlist and not in the LEF")
            continue
        if name not in bits:
            problems.append(f"pins: {name} is in the LEF and not in the netlist")
            continue
        if signal[name][1] != bits[name]:
            problems.append(f"pins: {name} is {signal[name][1]} in the LEF and {bits[name]} in the netlist")
        for corner in liberty:
            found = liberty[corner].get(name, "none")
            if found != bits[name]:
                problems.append(f"pins: {name} is {found} in the {corner} Liberty and {bits[name]} in the netlist")
        if not signal[name][2]:
            problems.append(f"pins: {name} has no shape in the LEF")

    labels, shapes = gds
    labelled = 0
    for name in sorted(set(signal) & set(bits)):
        found = labels.get(name, [])
        matched = False
        for layer, x0, y0, x1, y1 in signal[name][2]:
            number = gds_layer(layer)
            for label_layer, x, y in found:
                if label_layer == number and inside((x, y), (x0, y0, x1, y1)) and any(
                        inside((x, y), box) for box in shapes.get(number, [])):
                    matched = True
        if matched:
            labelled += 1
        else:
            problems.append(f"gds: no label {name} on a pin shape of its LEF layer and place")
    for name in supplies:
        if name not in labels:
            problems.append(f"gds: no label for the supply {name}")
    stray = sorted(set(labels) - set(signal) - set(supplies))
    for name in stray[:10]:
        problems.append(f"gds: label {name} names no pin of the LEF")
    print(f"gds labels         {labelled} of {len(signal)} signal pins labelled on their LEF layer and shape, "
          f"{len(stray)} stray labels")


def compare_timing(args, corner, model, block, problems):
    keys = set(model) | set(block)
    worst = 0.0
    counts = {kind: 0 for kind in KINDS}
    misses = []
    dropped = 0
    for key in sorted(keys):
        port, clock, kind = key
        if key not in model and kind == "input_hold" and port in args.no_hold:
            dropped += 1
            continue
        if key not in model:
            misses.append(f"{corner}: {port} has a {KINDS[kind]} path on {clock} in the block and no arc in the model")
            continue
        if key not in block:
            misses.append(f"{corner}: {port} has a {KINDS[kind]} arc on {clock} in the model and no path in the block")
            continue
        counts[kind] += 1
        difference = model[key] - block[key]
        worst = max(worst, abs(difference))
        if abs(difference) > args.tolerance:
            misses.append(f"{corner}: {port} {KINDS[kind]} on {clock}: model {model[key]:.1f} ps, "
                          f"block {block[key]:.1f} ps ({difference:+.1f})")
    summary = ", ".join(f"{counts[kind]} {KINDS[kind]}" for kind in KINDS)
    print(f"timing {corner:11s} {summary}; largest difference {worst:.2f} ps (tolerance {args.tolerance} ps)")
    if dropped:
        print(f"  {dropped} hold checks of {', '.join(args.no_hold)} in the block only, as the SDC drops them")
    # the most demanding figure of each kind: the earliest output for hold at the receiver, else the latest
    for kind in KINDS:
        values = [(value, key[0], key[1]) for key, value in block.items() if key[2] == kind and key in model]
        if values:
            value, port, clock = min(values) if kind == "output_hold" else max(values)
            print(f"  worst {KINDS[kind]:24s} {value:8.1f} ps at {port} ({clock}), "
                  f"model {model[(port, clock, kind)]:.1f}")
    problems += misses


def compare_constraints(args, mode, corner, source, handoff, problems):
    source_slacks, handoff_slacks = slacks(source), slacks(handoff)
    warnings = re.search(r"^WARNINGS (\d+)", handoff, re.M)
    if not warnings:
        readers.fail(f"{mode} {corner}: no warning count from the hand-off SDC session")
    if int(warnings.group(1)):
        problems.append(f"sdc {mode} {corner}: {warnings.group(1)} warnings while reading the hand-off SDC")
    worst = 0.0
    for key in sorted(set(source_slacks) | set(handoff_slacks)):
        if key not in source_slacks or key not in handoff_slacks:
            side = "hand-off SDC" if key not in handoff_slacks else "mode SDC"
            problems.append(f"sdc {mode} {corner}: {key[0]} {key[2]} is unconstrained with the {side}")
            continue
        difference = handoff_slacks[key] - source_slacks[key]
        worst = max(worst, abs(difference))
        if abs(difference) > args.sdc_tolerance[mode]:
            problems.append(f"sdc {mode} {corner}: {key[0]} {key[2]} slack {handoff_slacks[key]:.1f} ps against "
                            f"{source_slacks[key]:.1f} ps with the mode SDC")
    totals = {side: re.search(rf"^WORST {side} (\S+)", handoff, re.M) for side in ("max", "min")}
    print(f"sdc {mode:5s} {corner:5s}  {len(handoff_slacks)} port slacks, largest difference from the mode SDC "
          f"{worst:.2f} ps (tolerance {args.sdc_tolerance[mode]:g} ps); worst setup {totals['max'].group(1)} ps, "
          f"hold {totals['min'].group(1)} ps")


def check(args):
    files = view_files(args)
    for mode in args.modes:
        if mode not in args.sdc_tolerance:
            readers.fail(f"no SDC tolerance for the mode {mode}")
    os.makedirs(args.out, exist_ok=True)
    if args.layout:
        readers.need_file(args.layout, "layout database")
        stale = [name for name in files.values() if os.path.getmtime(name) < os.path.getmtime(args.layout)]
        if stale:
            readers.fail(f"views older than {args.layout}: {', '.join(os.path.basename(name) for name in stale)}; "
                         "run make views")
    for text in (open(files[f"sdc_{mode}_{corner}"]).read() for mode in args.modes for corner in CORNERS):
        if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival", text, re.M):
            readers.fail("a hand-off SDC still calls the sign-off procedure")
    named = dict(item.split("=", 1) for item in args.mode_sdc)
    sources = {mode: readers.need_file(named.get(mode, os.path.join(args.constraints, f"{args.design}.{mode}.sdc")),
                                       "mode SDC")
               for mode in args.modes}

    netlist = readers.Netlist(files["netlist"], args.design)
    wrapper = os.path.join(args.out, "wrapper.v")
    write_wrapper(wrapper, netlist, args.design, args.instance)
    model_sdc = os.path.join(args.out, "ports_model.sdc")
    block_sdc = os.path.join(args.out, "ports_block.sdc")
    port_constraints(model_sdc, files["sdc_func_slow"], False)
    port_constraints(block_sdc, files["sdc_func_slow"], True)
    periods = sdc_periods(files["sdc_func_slow"])
    constant = " ".join(re.findall(r"^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\s\]\}]+)", open(model_sdc).read(),
                                    re.M))
    print(f"held ports         {constant or 'none'} (case analysis in the func SDC)")
    tech_lef = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    readers.need_file(tech_lef, "technology LEF")

    lefs = cell_lefs(args, netlist)
    sessions = {}
    for corner, process in CORNERS.items():
        libraries = " ".join(cell_libraries(args, netlist, process))
        sessions[f"model_{corner}"] = dict(CHECK_ROLE="model", CHECK_LEFS=f"{tech_lef} {files['lef']}",
                                           CHECK_MODEL=files[f"model_{corner}"], CHECK_WRAPPER=wrapper,
                                           CHECK_WRAPPER_TOP=f"{args.design}_wrapper", CHECK_INSTANCE=args.instance,
                                           CHECK_PORT_SDC=model_sdc, CHECK_CONSTANT=constant)
        block = dict(CHECK_LIBS=libraries, CHECK_NETLIST=files["netlist"], CHECK_TOP=args.design,
                     CHECK_SPEF=files["spef"])
        sessions[f"block_{corner}"] = dict(block, CHECK_ROLE="block", CHECK_PORT_SDC=block_sdc,
                                           CHECK_CONSTANT=constant)
        # The mode SDC is timed as the sign-off times it, in a session with the layout's LEFs, where the procedure can
        # tell the SRAMs from registers. The hand-off SDC is timed from the netlist alone, as chip integration may.
        for mode in args.modes:
            sessions[f"sdc_{mode}_{corner}_source"] = dict(block, CHECK_ROLE="constraints", CHECK_SDC=sources[mode],
                                                           CHECK_LEFS=" ".join(lefs))
            sessions[f"sdc_{mode}_{corner}_handoff"] = dict(block, CHECK_ROLE="constraints",
                                                            CHECK_SDC=files[f"sdc_{mode}_{corner}"])
    print(f"views              {args.views}")
    print(f"sessions           {len(sessions)}, {args.jobs} at a time")
    texts = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, text, problem in pool.map(lambda item: run_session(args, *item), sessions.items()):
            if problem:
                problems.append(f"{name}: {problem}")
            else:
                texts[name] = text
    if problems:
        for problem in problems:
            print(f"miss: {problem}")
        return readers.verdict("views", False, f"{len(problems)} sessions failed")

    unconnected = sorted({line.split()[1] for line in texts[f"block_{next(iter(CORNERS))}"].splitlines()
                          if line.startswith("UNCONNECTED ")})
    print(f"unconnected ports  {', '.join(unconnected) if unconnected else 'none'}")
    compare_pins(args, netlist, {corner: texts[f"model_{corner}"] for corner in CORNERS},
                 gds_pins(files["gds"], args.design), problems)
    for corner in CORNERS:
        compare_timing(args, corner, port_figures(texts[f"model_{corner}"], periods),
                       port_figures(texts[f"block_{corner}"], periods), problems)
    for mode in args.modes:
        for corner in CORNERS:
            compare_constraints(args, mode, corner, texts[f"sdc_{mode}_{corner}_source"],
                                texts[f"sdc_{mode}_{corner}_handoff"], problems)

    shown = problems[:args.show]
    for problem in shown:
        print(f"miss: {problem}")
    if len(problems) > len(shown):
        print(f"miss: ... and {len(problems) - len(shown)} more")
    return readers.verdict("views", not problems,
                           f"{len(problems)} misses" if problems else "pins, timing and SDC agree")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--design", default="bluegill_csm")
    parser.add_argument("--layout", default="", help="the database that the views were written from")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode SDCs")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--mode-sdc", nargs="*", default=[], metavar="MODE=SDC",
                        help="a mode's SDC where it is not named after the design, as a speed grade's are")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--macro", default="fakeram7_256x256")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="ps, timing model against the block; the model's tables interpolate between load points")
    parser.add_argument("--no-hold", nargs="*", default=["core_rst_n", "cfg_rst_n"],
                        help="inputs whose hold checks the mode SDC drops, so the model has none")
    # Each mode has a hand-off SDC for each corner, with the reference register that the sign-off's procedure
    # picks at that corner, so the budgets agree to the timer's rounding.
    parser.add_argument("--sdc-tolerance", nargs="+", default=["func=1", "shift=1"],
                        help="ps by mode, hand-off SDC against the mode SDC")
    parser.add_argument("--openroad", default="openroad", help="reads the LEF, for the wrapper")
    parser.add_argument("--sta", default="sta", help="times the block's netlist")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "views.tcl"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--show", type=int, default=40)
    parser.add_argument("--out", default="build/checks/views")
    args = parser.parse_args()
    args.sdc_tolerance = {mode: float(value) for mode, value in (item.split("=") for item in args.sdc_tolerance)}
    return readers.run_check("views", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
