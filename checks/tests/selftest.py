#!/usr/bin/env python3
"""Runs every check on small inputs: each must fail on its bad input for the stated reason, and pass on its good one."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKS = os.path.dirname(HERE)


def doctored_copy(source, target):
    """A copy of a power run whose full-load report gives 1% more total internal power than its instances."""
    if os.path.isdir(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = os.path.join(target, "workload.power.txt")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^(Total\s+)(\S+)", text, re.M)
    if not match:
        raise LookupError(f"no Total row in {path}")
    text = text[:match.start(2)] + f"{float(match.group(2)) * 1.01:.6e}" + text[match.end(2):]
    with open(path, "w") as handle:
        handle.write(text)


def sram_moved(source, target):
    """A copy of a placed layout with its first SRAM one site further east."""
    with open(source) as handle:
        text = handle.read()
    site = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)
    macro = re.search(r"^\s*- \S+ fakeram7_256x256 \+ (?:FIXED|PLACED) \( (-?\d+) ", text, re.M)
    if not site or not macro:
        raise LookupError(f"no ROW step or no SRAM in {source}")
    text = text[:macro.start(1)] + str(int(macro.group(1)) + int(site.group(1))) + text[macro.end(1):]
    with open(target, "w") as handle:
        handle.write(text)


def released_cases(args, python, utilization):
    """The release digest comparison and the utilization targets of two levels, on a released layout."""
    work = args.out
    placed = os.path.join(args.released_layout, "3_place.def")
    floorplan = os.path.join(args.released_layout, "2_floorplan.def")
    moved = os.path.join(work, "release_sram_moved.def")
    compare = python + [os.path.join(CHECKS, "release_layout.py"), "--digests", args.digests, "--extract",
                        args.extract, "compare", "--level", args.released_level]
    return [
        ("release_layout as released", compare + [f"3_place={placed}"], True, r"md5 (\w+), recorded \1"),
        ("release_layout SRAM moved", compare + [f"3_place={moved}"], False,
         r"miss: 3_place: SRAM \S+ at .* moved \+0\.054, \+0\.000 um", lambda: sram_moved(placed, moved)),
        ("utilization released targets", utilization + ["--settings"] + args.released_settings
         + ["--floorplan", floorplan, "--final", placed], True, r"accepted 51 to 55%"),
        ("utilization compact targets", utilization + ["--settings"] + args.compact_settings
         + ["--floorplan", floorplan, "--final", placed], False,
         r"miss: starting utilization 5\d\.\d\d% outside 68\.5 to 71\.5%"),
    ]


def cases(args):
    inputs = args.inputs
    work = args.out
    python = [sys.executable, "-B"]
    libraries = ["--lib"] + args.libs + ["--cache", args.cache]
    clock_tree = python + [os.path.join(CHECKS, "clock_tree.py"), "--sdc", f"{inputs}/clock_example.sdc",
                           "--macros", "0", "--ports", "core_clk=point", "cfg_clk=axil", "--corners", "TT",
                           "--platform", args.platform]
    power = python + [os.path.join(CHECKS, "power.py"), "--netlist", f"{inputs}/power_example.v",
                      "--sdc", f"{inputs}/power_example.sdc", "--bench-top", "power_example_tb",
                      "--bench-files", f"{inputs}/power_example_tb.sv", "--bench-include",
                      "--platform", args.platform, "--simulate", args.simulate, "--cache", args.cache,
                      "--ratio", "idle=15", "partial=40"]
    # the bars run again on the good run's reports, each set below what the example draws
    good = [f"{work}/power_good", "--reuse", "--ratio", "idle=150", "partial=150"]
    scan = python + [os.path.join(CHECKS, "scan_shift.py")] + libraries
    utilization = python + [os.path.join(CHECKS, "utilization.py"), "--lef"] + args.lefs
    hold = python + [os.path.join(CHECKS, "hold_buffers.py"), "--netlist", f"{inputs}/hold_example.v",
                     "--require"] + libraries
    return [
        ("clock_gating good", python + [os.path.join(CHECKS, "clock_gating.py"), "--netlist",
                                        f"{inputs}/gating_good.v"] + libraries, True, None),
        ("clock_gating bad", python + [os.path.join(CHECKS, "clock_gating.py"), "--netlist",
                                       f"{inputs}/gating_bad.v"] + libraries, False, r"40\.0% of 10 flops gated"),
        ("clock_gating missing", python + [os.path.join(CHECKS, "clock_gating.py"), "--netlist",
                                           f"{inputs}/absent.v"] + libraries, False, r"missing input"),
        ("vt_mix good", python + [os.path.join(CHECKS, "vt_mix.py"), "--input", f"{inputs}/vt_good.v"], True, None),
        ("vt_mix bad", python + [os.path.join(CHECKS, "vt_mix.py"), "--input", f"{inputs}/vt_bad.v"], False,
         r"SLVT 50\.0%"),
        ("vt_mix missing", python + [os.path.join(CHECKS, "vt_mix.py"), "--input", f"{inputs}/absent.def"], False,
         r"missing input"),
        ("utilization good", utilization + ["--floorplan", f"{inputs}/floorplan_good.def",
                                            "--final", f"{inputs}/final_good.def"], True, None),
        ("utilization bad", utilization + ["--floorplan", f"{inputs}/floorplan_bad.def",
                                           "--final", f"{inputs}/final_bad.def"], False,
         r"miss: starting utilization .*miss: outline aspect"),
        ("utilization missing", utilization + ["--floorplan", f"{inputs}/floorplan_good.def",
                                               "--final", f"{inputs}/absent.def"], False, r"final: missing input"),
        ("clock_tree good", clock_tree + ["--def", f"{inputs}/clock_good.def", "--out", f"{work}/clock_good"],
         True, None),
        ("clock_tree bad", clock_tree + ["--def", f"{inputs}/clock_bad.def", "--out", f"{work}/clock_bad"], False,
         r"miss: TT: insertion delay .*miss: TT: skew .*miss: TT: point port register"),
        ("clock_tree missing", clock_tree + ["--def", f"{inputs}/absent.def", "--out", f"{work}/clock_absent"],
         False, r"missing layout DEF"),
        ("four_state good", python + [os.path.join(CHECKS, "four_state.py"), "--rtl"] + args.rtl
         + (["--define"] + args.define if args.define else [])
         + ["--simulate", args.simulate, "--out", f"{work}/four_state_good"], True, None),
        ("four_state bad", python + [os.path.join(CHECKS, "four_state.py"), "--rtl", f"{inputs}/x_top.sv",
                                     "--simulate", args.simulate, "--out", f"{work}/four_state_bad"], False,
         r"irq: unknown in [1-9]"),
        # chain 7 shows its 6 captured core_clk bits from cycle 11, so the 3 cfg_clk bits held through the capture must
        # come out in cycles 17 to 19
        ("scan_shift good", scan + ["--netlist", f"{inputs}/scan_good.v", "--out", f"{work}/scan_good"], True,
         r"capture on core_clk alone after cycle 11.*chain 7: 6 of 9 flops capture, 3 held bits in cycles 17 to 19, "
         r"then 3 bits shifted in after: as expected.*capture on cfg_clk alone after cycle 22.*"
         r"chain 0: 0 of 2 flops capture, 2 held bits in cycles 22 to 23.*"
         r"chain 7: 3 of 9 flops capture, 6 held bits in cycles 22 to 27, then 3 bits shifted in after: as expected"),
        ("scan_shift enable broken", scan + ["--netlist", f"{inputs}/scan_enable_broken.v",
                                             "--out", f"{work}/scan_enable_broken"], False,
         r"miss: chain 3: \d+ bits wrong"),
        ("scan_shift cut", scan + ["--netlist", f"{inputs}/scan_cut.v", "--out", f"{work}/scan_cut"], False,
         r"miss: chain 5: after 1 cells"),
        ("scan_shift no latch", scan + ["--netlist", f"{inputs}/scan_no_latch.v", "--out", f"{work}/scan_no_latch"],
         False, r"miss: chain 7: c7_q2 on cfg_clk feeds c7_q3 on core_clk with no lockup latch.*"
                r"miss: chain 7: \d+ bits wrong.*miss: chain 7: capture on core_clk alone: \d+ of 3 held bits wrong"),
        ("scan_shift no latch, fourth", scan + ["--netlist", f"{inputs}/scan_no_latch_fourth.v",
                                                "--out", f"{work}/scan_no_latch_fourth"], False,
         r"miss: chain 7: c7_q3 on cfg_clk feeds c7_q4 on core_clk with no lockup latch.*"
         r"miss: chain 7: \d+ bits wrong.*miss: chain 7: capture on core_clk alone: \d+ of 4 held bits wrong"),
        ("scan_shift latch high", scan + ["--netlist", f"{inputs}/scan_latch_high.v",
                                          "--out", f"{work}/scan_latch_high"], False,
         r"miss: chain 7: latch lockup is open while cfg_clk is high.*miss: chain 7: \d+ bits wrong.*"
         r"miss: chain 7: capture on core_clk alone: \d+ of 3 held bits wrong"),
        ("scan_shift latch on core", scan + ["--netlist", f"{inputs}/scan_latch_on_core.v",
                                             "--out", f"{work}/scan_latch_on_core"], False,
         r"miss: chain 7: latch lockup is clocked by core_clk, not by cfg_clk.*miss: chain 7: \d+ bits wrong.*"
         r"miss: chain 7: capture on core_clk alone: \d+ of 3 held bits wrong"),
        ("scan_shift capture unknown", scan + ["--netlist", f"{inputs}/scan_good.v", "--capture", "test_clk",
                                               "--out", f"{work}/scan_capture_unknown"], False,
         r"capture pulses \['test_clk'\] must be distinct clocks"),
        ("hold_buffers good", hold + ["--max", "5"], True, None),
        ("hold_buffers over", hold + ["--max", "4"], False,
         r"scan-in connection\s+2\n.*SRAM input pin\s+1\n.*from an input port\s+1\n.*other\s+1\n"
         r".*miss: 5 hold buffers, over 4"),
        ("hold_buffers none", hold[:4] + [f"{inputs}/scan_good.v", "--require"] + libraries, False,
         r"no cell named like"),
        ("power good", power + ["--ratio", "idle=150", "partial=150", "--block-limit", "workload=100", "idle=100",
                                "partial=100", "--cell-limit", "workload=100", "--table",
                                f"{work}/power_good_table.rst", "--out", f"{work}/power_good"], True, None),
        ("power bad", power + ["--out", f"{work}/power_bad"], False,
         r"miss: idle is 100\.0% of full load.*miss: partial is 100\.0% of full load"),
        ("power full-load cells", power + ["--cell-limit", "workload=0.01", "--out"] + good, False,
         r"miss: workload cell power is \d+\.\d+ mW, over 0\.01 mW"),
        ("power full-load block", power + ["--block-limit", "workload=1", "--out"] + good, False,
         r"miss: workload block power is \d+\.\d+ mW, over 1 mW"),
        ("power idle block", power + ["--block-limit", "idle=1", "--out"] + good, False,
         r"miss: idle block power is \d+\.\d+ mW, over 1 mW"),
        ("power partial block", power + ["--block-limit", "partial=1", "--out"] + good, False,
         r"miss: partial block power is \d+\.\d+ mW, over 1 mW"),
        ("power not adding up", power + ["--out", f"{work}/power_doctored", "--reuse", "--ratio", "idle=150",
                                         "partial=150"], False,
         r"miss: workload: the classes' internal power .* does not add up to report_power's",
         lambda: doctored_copy(f"{work}/power_good", f"{work}/power_doctored")),
        ("power breakdown good", power + ["--breakdown", "--out"] + good, True, None),
        ("power stale layout", power + ["--def", f"{inputs}/power_stale.def", "--ratio", "idle=150", "partial=150",
                                        "--out", f"{work}/power_stale"], False,
         r"miss: workload: only \d+\.\d% of pins annotated from the trace"),
        ("power breakdown stale", power + ["--def", f"{inputs}/power_stale.def", "--ratio", "idle=150",
                                           "partial=150", "--breakdown", "--out", f"{work}/power_breakdown_stale"],
         False, r"miss: workload: only \d+\.\d% of pins annotated from the trace.*miss: no breakdown"),
        ("power missing", power + ["--netlist", f"{inputs}/absent.v", "--out", f"{work}/power_absent"], False,
         r"missing netlist"),
    ] + released_cases(args, python, utilization)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inputs", required=True, help="where make_inputs.py wrote the inputs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="the RTL, for the good four-state run")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulate", default="tools/simulate")
    parser.add_argument("--cache", default=os.path.join("build", "checks", "cache"))
    parser.add_argument("--define", nargs="*", default=[], help="macros of the RTL, for the good four-state run")
    parser.add_argument("--released-layout", required=True, help="folder of a released level's 2_floorplan.def and "
                        "3_place.def")
    parser.add_argument("--released-level", required=True)
    parser.add_argument("--digests", required=True, help="the release digests")
    parser.add_argument("--extract", required=True, help="the SRAMs and pins of the released layouts")
    parser.add_argument("--released-settings", nargs="+", required=True, help="the released level's settings files")
    parser.add_argument("--compact-settings", nargs="+", required=True,
                        help="the compact derivative's settings files, whose target the released layout misses")
    parser.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    passed = 0
    failed = 0
    for name, command, should_pass, reason, *prepare in cases(args):
        if args.only and not any(word in name for word in args.only):
            continue
        try:
            for step in prepare:
                step()
        except (OSError, LookupError) as error:
            print(f"WRONG {name:28s} could not prepare the input: {error}")
            failed += 1
            continue
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = os.path.join(args.out, re.sub(r"\W+", "_", name) + ".log")
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n" + run.stdout)
        last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""
        if should_pass:
            good = run.returncode == 0 and last.endswith(")") and ": PASS" in last
        else:
            good = run.returncode != 0 and ": FAIL" in last
        if good and reason and not re.search(reason, run.stdout, re.S):
            good = False
            last += f" (expected {'a line' if should_pass else 'a miss'} matching '{reason}')"
        word = "ok" if good else "WRONG"
        print(f"{word:5s} {name:28s} expected {'PASS' if should_pass else 'FAIL'}, got: {last}")
        if good:
            passed += 1
        else:
            failed += 1
            print(f"      see {log}")
    print(f"selftest: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
