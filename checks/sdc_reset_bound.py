#!/usr/bin/env python3
"""The functional SDC bounds every reset input by at most one core clock period of that same SDC."""

import argparse
import fnmatch
import re
import sys

import readers

MAX_DELAY_FLAGS = {"-rise", "-fall", "-ignore_clock_latency", "-reset_path"}
MAX_DELAY_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-comment"}


def port_names(text, variables, where):
    """Port names or patterns of '$name', '[get_ports ...]' or a plain list; None where the words are not read."""
    text = text.strip()
    if text.startswith("$"):
        name = text[1:].strip("{}")
        if name not in variables:
            readers.fail(f"{where}: ${name} is not set to ports before its use")
        return variables[name]
    match = re.fullmatch(r"\[\s*get_ports\s+(?:-quiet\s+)?(.*)\]", text, re.S)
    if not match:
        return None
    words = readers.tcl_words(match.group(1))
    if len(words) != 1:
        return None
    return words[0].strip("{}").split()


def check(args):
    readers.need_file(args.sdc, "functional SDC")
    periods = readers.sdc_clock_periods(args.sdc)
    if args.clock not in periods:
        readers.fail(f"{args.sdc}: no create_clock -name {args.clock}")
    period = periods[args.clock]

    variables = {}
    bounds = {reset: [] for reset in args.resets}
    for number, words in readers.sdc_commands(args.sdc):
        where = f"{args.sdc}:{number}"
        if words[0] == "set" and len(words) == 3:
            ports = port_names(words[2], variables, where)
            if ports is not None:
                variables[words[1]] = ports
            continue
        if words[0] != "set_max_delay":
            continue
        parsed = readers.option_values(words, MAX_DELAY_FLAGS, MAX_DELAY_OPTIONS)
        if parsed is None or len(parsed[1]) != 1:
            readers.fail(f"{where}: set_max_delay not read: {' '.join(words)[:100]}")
        values, (delay,) = parsed
        if "-from" not in values:
            continue
        sources = port_names(values["-from"], variables, where)
        if sources is None:
            readers.fail(f"{where}: the -from of set_max_delay is not read: {values['-from']}")
        if not re.fullmatch(r"\d+(\.\d*)?", delay):
            readers.fail(f"{where}: the bound of set_max_delay is not a number: {delay}")
        for reset in args.resets:
            if any(fnmatch.fnmatchcase(reset, pattern) for pattern in sources):
                bounds[reset].append((float(delay), number, "-to" in values or "-through" in values))

    print(f"constraints       {args.sdc}")
    print(f"{args.clock:17s} period {period:g}")
    problems = []
    for reset, found in bounds.items():
        if not found:
            problems.append(f"{reset}: no set_max_delay -from it")
            continue
        for delay, number, narrowed in found:
            print(f"{reset:17s} set_max_delay {delay:g} (line {number})"
                  + (", limited by -to or -through" if narrowed else ""))
            if delay > period:
                problems.append(f"{reset}: bound {delay:g} on line {number} is over the {args.clock} period of "
                                f"{period:g}")
    for problem in problems:
        print(f"miss: {problem}")
    summary = f"{len(args.resets)} resets within {args.clock}'s {period:g}"
    if problems:
        summary = f"{len(problems)} miss{'es' if len(problems) != 1 else ''}"
    return readers.verdict("sdc_reset_bound", not problems, summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--resets", nargs="+", default=["core_rst_n", "cfg_rst_n"])
    args = parser.parse_args()
    return readers.run_check("sdc_reset_bound", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
