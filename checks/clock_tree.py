#!/usr/bin/env python3
"""Insertion delay and skew of the core clock at every corner, and the port registers' latency against the mean."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import readers

FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
LEF_NAMES = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}


def flavours_used(def_path):
    found = set()
    for component in readers.read_def(def_path)["components"]:
        match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", component["master"])
        if match:
            found.add(FLAVOURS[match.group(1)])
    if not found:
        readers.fail(f"no standard cell of the kit in {def_path}")
    return sorted(found)


def corner_libraries(platform, flavours, corner, macro):
    libraries = []
    for flavour in flavours:
        for family in FAMILIES:
            pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*")
            matches = sorted(glob.glob(pattern))
            if not matches:
                readers.fail(f"no Liberty file matches {pattern}")
            libraries.append(matches[-1])
    libraries.append(readers.need_file(os.path.join(platform, "lib", "NLDM", f"{macro}.lib"), "macro Liberty"))
    return libraries


def read_result(path):
    sinks = []
    ports = defaultdict(set)
    parasitics = ""
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PARASITICS":
                parasitics = line.split(None, 1)[1].strip()
            elif words[0] == "SINK" and len(words) == 6:
                try:
                    early, late = float(words[3]), float(words[4])
                except ValueError:
                    readers.fail(f"{path}: no arrival at {words[5]} ({words[3]}, {words[4]})")
                sinks.append({"clock": words[1], "kind": words[2], "pin": words[5], "early": early, "late": late})
            elif words[0] == "PORT" and len(words) == 3:
                ports[words[1]].add(words[2])
            elif words[0] == "END":
                complete = True
            else:
                readers.fail(f"{path}: unparsed line '{line.strip()[:80]}'")
    if not complete:
        readers.fail(f"{path} is incomplete")
    return parasitics, sinks, ports


def check(args):
    readers.need_file(args.def_path, "layout DEF")
    readers.need_file(args.sdc, "constraints")
    constrained = readers.sdc_clock_periods(args.sdc)
    for clock, period in args.period.items():
        if constrained.get(clock) != period:
            readers.fail(f"the period given for {clock}, {period:g} ps, is not the {args.sdc} one "
                         f"({constrained.get(clock, 'no such clock')})")
    if args.spef:
        readers.need_file(args.spef, "SPEF")
    platform = args.platform
    flavours = flavours_used(args.def_path)
    lefs = [readers.need_file(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), "technology LEF")]
    for flavour in flavours:
        matches = sorted(glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{LEF_NAMES[flavour]}_1x_*.lef")))
        if not matches:
            readers.fail(f"no cell LEF for {flavour}")
        lefs.append(matches[-1])
    lefs.append(readers.need_file(os.path.join(platform, "lef", f"{args.macro}.lef"), "macro LEF"))
    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")

    print(f"layout            {args.def_path}")
    print(f"flavours          {' '.join(flavours)}; {args.macro} has one (typical) view at every corner")
    running = []
    for corner in args.corners:
        result = os.path.join(args.out, f"{corner}.txt")
        if os.path.exists(result):
            os.remove(result)
        environment = dict(os.environ, CHECK_DEF=args.def_path, CHECK_SDC=args.sdc, CHECK_SPEF=args.spef or "",
                           CHECK_LEFS=" ".join(lefs),
                           CHECK_LIBS=" ".join(corner_libraries(platform, flavours, corner, args.macro)),
                           CHECK_RC=os.path.join(platform, "setRC.tcl"),
                           CHECK_RULES=os.path.join(platform, "rcx_patterns.rules"), CHECK_OUT=result,
                           CHECK_MACRO=args.macro, CHECK_CLOCKS=" ".join(args.period))
        while len([job for job in running if job[1].poll() is None]) >= args.jobs:
            time.sleep(1)
        log = open(os.path.join(args.out, f"{corner}.log"), "w")
        job = subprocess.Popen([args.openroad, "-no_splash", "-threads", "1", "-exit", script],
                               env=environment, stdout=log, stderr=subprocess.STDOUT)
        running.append((corner, job, log, result))

    problems = []
    skew_rule = {}
    for clock, period in args.period.items():
        skew_rule[clock] = max(args.port_skew_pct / 100.0 * period, args.port_skew_ps)
    for corner, job, log, result in running:
        code = job.wait()
        log.close()
        if code != 0 or not os.path.exists(result):
            with open(log.name) as handle:
                errors = [line.rstrip() for line in handle if "rror" in line][-5:]
            for line in errors:
                print(f"  {line}")
            problems.append(f"{corner}: the timing session failed (exit {code}), see {log.name}")
            continue
        parasitics, sinks, ports = read_result(result)
        print(f"corner {corner}: parasitics {parasitics}")
        core = [sink for sink in sinks if sink["clock"] == args.clock]
        flops = [sink for sink in core if sink["kind"] == "flop"]
        macros = [sink for sink in core if sink["kind"] == "macro"]
        if not flops:
            problems.append(f"{corner}: no flop on {args.clock}")
            continue
        if len(macros) != args.macros:
            problems.append(f"{corner}: {len(macros)} SRAM clock pins on {args.clock}, expected {args.macros}")
        middle = {sink["pin"]: (sink["early"] + sink["late"]) / 2 for sink in core}
        insertion = max(sink["late"] for sink in core)
        deepest = max(core, key=lambda sink: sink["late"])["pin"]
        shortest = min(middle.values())
        skew = max(middle.values()) - shortest
        flop_skew = max(middle[sink["pin"]] for sink in flops) - min(middle[sink["pin"]] for sink in flops)
        print(f"  {args.clock} sinks     {len(flops)} flops, {len(macros)} SRAMs")
        print(f"  insertion delay   {insertion:.1f} ps at {deepest} (late); shortest {shortest:.1f} ps (mean of "
              f"early and late) (limit {args.insertion:.0f} ps)")
        print(f"  skew              {skew:.1f} ps over flops and SRAMs, {flop_skew:.1f} ps over flops alone "
              f"(limit {args.skew:.0f} ps)")
        if macros:
            print(f"  SRAM clock pins   {min(middle[s['pin']] for s in macros):.1f} to "
                  f"{max(middle[s['pin']] for s in macros):.1f} ps")
        if insertion > args.insertion:
            problems.append(f"{corner}: insertion delay {insertion:.1f} ps over {args.insertion:.0f} ps")
        if skew > args.skew:
            problems.append(f"{corner}: skew {skew:.1f} ps over {args.skew:.0f} ps")

        for clock in args.period:
            mine = [sink for sink in sinks if sink["clock"] == clock and sink["kind"] == "flop"]
            if not mine:
                problems.append(f"{corner}: no flop on {clock}")
                continue
            mean = sum((sink["early"] + sink["late"]) / 2 for sink in mine) / len(mine)
            latency = {sink["pin"]: (sink["early"] + sink["late"]) / 2 for sink in mine}
            if clock != args.clock:
                print(f"  {clock} (not judged) {len(mine)} flops, {min(latency.values()):.1f} to "
                      f"{max(latency.values()):.1f} ps")
            for group in args.port_groups.get(clock, []):
                pins = [pin for pin in ports.get(group, ()) if pin in latency]
                if not pins:
                    problems.append(f"{corner}: no {group} port register found on {clock}")
                    continue
                worst = max(pins, key=lambda pin: abs(latency[pin] - mean))
                gap = latency[worst] - mean
                print(f"  {group:6s} ports      {len(pins)} registers on {clock}, mean of its flops {mean:.1f} ps, "
                      f"furthest {gap:+.1f} ps at {worst} (bound {skew_rule[clock]:.1f} ps)")
                if abs(gap) > skew_rule[clock]:
                    problems.append(f"{corner}: {group} port register {worst} {gap:+.1f} ps from the mean")
    print(f"port-skew bound: the larger of {args.port_skew_pct:.0f}% of the period and {args.port_skew_ps:.0f} ps "
          f"({', '.join(f'{clock} {bound:.1f} ps' for clock, bound in skew_rule.items())})")
    print("skew is taken on the mean of early and late arrival, insertion delay on the late arrival")
    for problem in problems:
        print(f"miss: {problem}")
    return readers.verdict("clock_tree", not problems, f"{len(problems)} misses over {len(args.corners)} corners")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--macro", default="fakeram7_256x256")
    parser.add_argument("--macros", type=int, default=10, help="SRAM clock pins expected on the core clock")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", nargs="+", default=["core_clk=943", "cfg_clk=1886"])
    parser.add_argument("--ports", nargs="+", default=["core_clk=point,grid,result", "cfg_clk=axil"])
    parser.add_argument("--insertion", type=float, default=350.0)
    parser.add_argument("--skew", type=float, default=80.0)
    parser.add_argument("--port-skew-pct", type=float, default=5.0)
    parser.add_argument("--port-skew-ps", type=float, default=30.0)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", default="build/checks/clock_tree")
    args = parser.parse_args()
    args.period = {key: float(value) for key, value in (item.split("=") for item in args.period)}
    args.port_groups = {key: value.split(",") for key, value in (item.split("=") for item in args.ports)}
    return readers.run_check("clock_tree", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
