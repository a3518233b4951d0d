#!/usr/bin/env python3
"""Writes the hand-off SDC of one level, mode and corner, which a timer reads without the sign-off helper.

The mode's file and the port file it sources are copied command by command. The helper's source line goes,
the port file is inlined, the timing_view branch keeps its integration side, and variables are written out.
Each budget set with [at_mean_arrival CLOCK] is written against the clock's edge at its pin instead: the
reference register's arrival at the corner, from the layout session's table, is added to input delays and
subtracted from output delays, the late arrival in -max and the early one in -min, as the timer does with a
-reference_pin. Anything else that is not a plain SDC command stops the script.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

HELPER = "/opt/signoff/sdc.tcl"
SIBLING = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$")
BRANCH = re.compile(r"^if \{\[info exists ::timing_view\]\} (\{.*\}) else (\{.*\})$", re.S)
VARIABLE = re.compile(r"^\$(\w+)$")
MODES = {"func": "functional mode", "shift": "scan shift mode"}
COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_clock_groups", "set_timing_derate", "set_case_analysis", "set_input_delay",
    "set_output_delay", "set_driving_cell", "set_input_transition", "set_load", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_fanout",
    "set_max_capacitance", "set_units", "group_path",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "all_inputs",
           "all_outputs", "all_clocks", "all_registers"}


class Unplain(Exception):
    pass


def commands(text):
    """(kind, text) of each comment line, blank line and complete command, in order."""
    found = []
    pending = []
    for line in text.splitlines():
        if not pending and line.strip().startswith("#"):
            found.append(("comment", line.strip()))
            continue
        if not pending and not line.strip():
            found.append(("blank", ""))
            continue
        pending.append(line.strip())
        joined = "\n".join(pending)
        if balanced(joined) and not joined.endswith("\\"):
            found.append(("command", joined))
            pending = []
    if pending:
        raise Unplain(f"unclosed command: {' '.join(pending)}")
    return found


def balanced(text):
    depth = {"{": 0, "[": 0}
    closing = {"}": "{", "]": "["}
    escaped = False
    for character in text:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character in depth:
            depth[character] += 1
        elif character in closing:
            depth[closing[character]] -= 1
    return all(value == 0 for value in depth.values())


def words(command):
    """The command's top-level words, braces and brackets kept."""
    found = []
    index = 0
    while index < len(command):
        if command[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(command):
            character = command[index]
            if character in "{[":
                depth += 1
            elif character in "}]":
                depth -= 1
            elif character.isspace() and depth == 0:
                break
            index += 1
        found.append(command[start:index])
    return found


def object_query(text):
    """True for [get_* {names}], with -of_objects taking such a query and -filter a quoted expression."""
    if not (text.startswith("[") and text.endswith("]") and balanced(text[1:-1])):
        return False
    parts = re.findall(r'"[^"$\[\]]*"|\{[^${}]*\}|\[.*\]|\S+', text[1:-1], re.S)
    if not parts or parts[0] not in ("get_ports", "get_pins", "get_cells", "get_clocks", "get_nets", "get_lib_cells"):
        return False
    index = 1
    names = 0
    while index < len(parts):
        part = parts[index]
        if part == "-of_objects" and index + 1 < len(parts) and object_query(parts[index + 1]):
            index += 2
        elif part == "-filter" and index + 1 < len(parts) and re.fullmatch(r'"[^"$\[\]]*"', parts[index + 1]):
            index += 2
        elif re.fullmatch(r"\{[^${}]*\}", part, re.S):
            names += 1
            index += 1
        else:
            return False
    return names == 1 or "-of_objects" in parts


def one_line(value):
    """An object list on one line; whitespace inside braces only separates names."""
    return re.sub(r"\s+", " ", value)


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


class Writer:
    def __init__(self, corner, reference):
        self.corner = corner
        self.reference = reference
        self.variables = {}
        self.clocks = {}
        self.lines = []
        self.sources = []

    def read(self, path):
        self.sources.append(str(path))
        items = commands(Path(path).read_text())
        if items and items[0][0] == "comment":
            items = items[1:]
        for position, (kind, text) in enumerate(items):
            if kind == "blank":
                self.lines.append("")
            elif kind == "comment":
                # Only the label of the comment over the timing_view branch stays, as the rest explains the branch
                following = next((item for item in items[position:] if item[0] != "comment"), None)
                above = position > 0 and items[position - 1][0] == "comment"
                if following and following[0] == "command" and BRANCH.match(following[1]) and above:
                    continue
                self.lines.append(text)
            else:
                self.command(text, Path(path).parent)

    def command(self, text, folder):
        if text == f"source {HELPER}":
            return
        sibling = SIBLING.match(text)
        if sibling:
            self.read(folder / sibling.group(1))
            return
        branch = BRANCH.match(text)
        if branch:
            for kind, inner in commands(branch.group(2)[1:-1]):
                if kind == "command":
                    self.command(inner, folder)
            return
        parts = words(text)
        if parts[0] == "set":
            self.assign(parts)
            return
        self.lines.append(self.plain(text, parts))

    def assign(self, parts):
        if len(parts) != 3:
            raise Unplain(f"set with {len(parts) - 1} arguments: {' '.join(parts)}")
        name, value = parts[1], parts[2]
        mean = re.fullmatch(r"\[at_mean_arrival (\w+)\]", value)
        if mean:
            clock = mean.group(1)
            if clock not in self.reference:
                raise Unplain(f"no reference arrival of {clock} at {self.corner}")
            self.clocks[name] = clock
            row = self.reference[clock]
            self.lines += [
                f"# {clock} budgets count from the clock's arrival at {row['pin']}, the register nearest",
                f"# the mean arrival of {float(row['mean']):.1f} ps at {self.corner}: {number(float(row['late']))} ps late "
                f"and {number(float(row['early']))} ps early. Each -max delay adds or, at an",
                "# output, subtracts the late arrival, and each -min delay the early one.",
            ]
            return
        value = value.replace("\\\n", " ")
        if not object_query(value):
            raise Unplain(f"set {name} to something other than one object query: {value}")
        self.variables[name] = one_line(value)

    def plain(self, text, parts):
        written = []
        clock = None
        changed = False
        for part in parts:
            if part.startswith("{*}"):
                found = VARIABLE.match(part[3:])
                if not found or found.group(1) not in self.clocks:
                    raise Unplain(f"expansion of something other than a variable set to [at_mean_arrival]: {part}")
                clock = self.clocks[found.group(1)]
                written += ["-clock", clock]
                changed = True
                continue
            found = VARIABLE.match(part)
            if found:
                if found.group(1) not in self.variables:
                    raise Unplain(f"unknown variable {part}")
                written.append(self.variables[found.group(1)])
                changed = True
                continue
            if re.search(r"\$\w", re.sub(r"\{[^{}]*\}", "", part)):
                raise Unplain(f"substitution inside a word: {part}")
            written.append(part)
        if written[0] not in COMMANDS:
            raise Unplain(f"{written[0]} is not a plain SDC command")
        for query in re.findall(r"\[(\w+)", re.sub(r"\{[^{}]*\}", "", " ".join(written))):
            if query not in QUERIES:
                raise Unplain(f"[{query}] in {written[0]}")
        if clock is not None:
            return self.delay(written, clock)
        return " ".join(written) if changed else text

    def delay(self, parts, clock):
        command = parts[0]
        if command not in ("set_input_delay", "set_output_delay"):
            raise Unplain(f"[at_mean_arrival] in {command}")
        flags = [part for part in parts[1:] if part.startswith("-") and not re.fullmatch(r"-?[\d.]+", part)]
        if set(flags) - {"-clock", "-max", "-min", "-add_delay"}:
            raise Unplain(f"{command} with {flags}: only -max, -min and -add_delay are written out")
        rest = [part for part in parts if part not in ("-max", "-min")]
        positions = [index for index, part in enumerate(rest) if re.fullmatch(r"-?[\d.]+", part)]
        if len(positions) != 1:
            raise Unplain(f"{command} without exactly one delay: {' '.join(parts)}")
        budget = float(rest[positions[0]])
        row = self.reference[clock]
        lines = []
        for side in [side for side in ("-max", "-min") if side in flags] or ["-max", "-min"]:
            arrival = float(row["late" if side == "-max" else "early"])
            written = list(rest)
            written[positions[0]] = number(budget + arrival if command == "set_input_delay" else budget - arrival)
            after = written.index("-clock") + 2
            lines.append(" ".join(written[:after] + [side] + written[after:]))
        return "\n".join(lines)


def read_reference(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or set(rows[0]) != {"clock", "pin", "mean", "early", "late"}:
        raise Unplain(f"{path} is not a reference table")
    for row in rows:
        for key in ("mean", "early", "late"):
            float(row[key])
    return {row["clock"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--reference", required=True, help="table of the reference register of each clock")
    parser.add_argument("sdc", help="the mode's SDC file")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        writer = Writer(args.corner, read_reference(args.reference))
        writer.read(args.sdc)
    except (Unplain, OSError, ValueError) as error:
        sys.exit(f"handoff_sdc: {args.sdc}: {error}")
    body = "\n".join(writer.lines).strip("\n")
    body = re.sub(r"\n{3,}", "\n\n", body)
    header = [
        f"# {args.level}, {MODES.get(args.mode, args.mode + ' mode')} at {args.corner} (ps, fF)",
        "# Generated by scripts/handoff_sdc.py (make handoff) from " + " and ".join(writer.sources) + ",",
        f"# with the clock arrivals of the routed layout at {args.corner}. It needs no other file.",
    ]
    Path(args.out).write_text("\n".join(header) + "\n\n" + body + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
