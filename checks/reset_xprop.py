"""Four-state reset simulation of bic_top, on the RTL and on the synthesized netlists."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "xprop", "reset_xprop_tb.sv")
MACROS = [os.path.join(ROOT, "rtl", "macros", name) for name in ("fakeram7_64x256.sv", "fakeregfile_64x64.sv")]
FIGURES = ("release_ns", "in_ready_rise_ns", "status_ready_ns", "unknown_samples", "early_in_ready")


def fail(reason):
    print("FAIL reset_xprop: %s" % reason)
    sys.exit(1)


def prepare(arguments):
    if arguments.view == "rtl":
        design = json.load(open(os.path.join(ROOT, "designs", "bic_top.json")))
        sources = [os.path.join(ROOT, path) for path in design["files"]]
        for replacement in arguments.replace:
            names = [os.path.basename(path) for path in sources]
            if os.path.basename(replacement) not in names:
                fail("%s replaces no file of the design" % replacement)
            sources[names.index(os.path.basename(replacement))] = os.path.abspath(replacement)
    else:
        sources = [os.path.abspath(arguments.top), os.path.abspath(arguments.tile)]
    missing = [path for path in sources + [arguments.models] if not os.path.exists(path)]
    if missing:
        fail("missing input %s" % " ".join(missing))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.list)), exist_ok=True)
    with open(arguments.list, "w") as handle:
        handle.write("\n".join(sources + MACROS + [os.path.abspath(arguments.models), BENCH]) + "\n")


def read_run(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("missing log: %s" % error)
    exits = [line for line in lines if line.startswith("SIM_EXIT ")]
    if exits != ["SIM_EXIT 0"]:
        fail("%s: the simulation did not end cleanly (%s)" % (path, exits[-1] if exits else "no exit status"))
    if "XPROP END" not in lines:
        fail("%s: the bench stopped early" % path)
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?[\d.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    absent = [name for name in FIGURES if name not in figures]
    if absent:
        fail("%s: no figure %s" % (path, " ".join(absent)))
    notes = [line for line in lines if line.startswith("XPROP ") and line != "XPROP END"]
    return figures, notes


def judge(arguments):
    failures = []
    print("%-12s %9s %9s %14s %14s %9s %7s" % ("run", "release", "unknown", "in_ready rise", "STATUS ready", "early", "result"))
    for entry in arguments.runs:
        name, path = entry.split("=", 1)
        figures, notes = read_run(path)
        problems = []
        if figures["unknown_samples"] > 0:
            problems.append("%d samples with an unknown control output" % figures["unknown_samples"])
        if figures["early_in_ready"] > 0:
            problems.append("in_ready rose before a bundle could arrive")
        if figures["in_ready_rise_ns"] < 0:
            problems.append("in_ready never rose")
        if figures["status_ready_ns"] < 0:
            problems.append("STATUS[0] never read 1")
        print("%-12s %9.2f %9d %14.2f %14.2f %9d %7s" % (
            name, figures["release_ns"], figures["unknown_samples"], figures["in_ready_rise_ns"],
            figures["status_ready_ns"], figures["early_in_ready"], "fail" if problems else "pass"))
        for note in notes[1:6]:
            print("  " + note)
        print("FIGURE xprop_unknown_samples_%s %d" % (name, figures["unknown_samples"]))
        print("FIGURE xprop_in_ready_rise_ns_%s %.2f" % (name, figures["in_ready_rise_ns"]))
        failures += ["%s: %s" % (name, problem) for problem in problems]
    if failures:
        fail("; ".join(failures))
    print("PASS reset_xprop: %d runs, no control output unknown after reset, in_ready low until the bundle" % len(arguments.runs))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("view", choices=("rtl", "netlist"))
    first.add_argument("--top", default="build/bic_top/synth/synth.v")
    first.add_argument("--tile", default="build/bic_tile/synth/synth.v")
    first.add_argument("--models", required=True)
    first.add_argument("--list", required=True)
    first.add_argument("--replace", nargs="*", default=[], help="files that stand in for the design's of the same name")
    second = commands.add_parser("judge")
    second.add_argument("runs", nargs="+", help="NAME=LOG")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
