"""Port slacks of the hand-off timing models against their routed levels.

'wrapper' writes a Verilog module LEVEL_wrap with the level's ports and one instance of the model cell, from the
header of the hand-off netlist. 'compare' reads the port slacks that scripts/handoff_ports.tcl wrote for the
model and for the layout at each corner, writes one table of both and their difference, and exits non-zero where
a difference exceeds the limit or a port is timed on one side only.
"""

import argparse
import re
import sys
from pathlib import Path

KINDS = ["input setup", "input hold", "output setup", "output hold"]


def write_wrapper(netlist, level, out):
    text = Path(netlist).read_text()
    start = text.find(f"module {level} ")
    if start < 0:
        start = text.find(f"module {level}(")
    if start < 0:
        sys.exit(f"handoff_ports: no module {level} in {netlist}")
    end = text.find(");", start)
    names = [name.strip() for name in text[text.index("(", start) + 1:end].split(",")]
    body = text[end:text.find("endmodule", end)]
    declarations = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", body, re.M):
        declarations[found.group(3)] = f"{found.group(1)} {found.group(2) or ''}{found.group(3)};"
    missing = [name for name in names if name not in declarations]
    if missing or not names:
        sys.exit(f"handoff_ports: {netlist} declares no direction for {missing or 'any port'}")
    lines = [f"module {level}_wrap ({', '.join(names)});"]
    lines += [f"  {declarations[name]}" for name in names]
    lines.append(f"  {level} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def read_slacks(path):
    """{(port, check): (direction, slack or None)} of one session's table."""
    rows = {}
    if not Path(path).is_file():
        sys.exit(f"handoff_ports: no port table {path}")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "check", "slack"]:
            sys.exit(f"handoff_ports: {path} has no port table header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("input", "output") or fields[2] not in ("setup", "hold"):
                sys.exit(f"handoff_ports: {path} line {number} is not a port row: {line.strip()}")
            try:
                slack = None if fields[3] == "none" else float(fields[3])
            except ValueError:
                sys.exit(f"handoff_ports: {path} line {number} has no slack: {line.strip()}")
            rows[(fields[0], fields[2])] = (fields[1], slack)
    if not rows:
        sys.exit(f"handoff_ports: {path} has no ports")
    return rows


def compare(args):
    table = []
    faults = []
    worst = {}
    for level in args.levels:
        for corner in args.corners:
            model = read_slacks(Path(args.folder) / f"{level}_{corner}_model.tsv")
            layout = read_slacks(Path(args.folder) / f"{level}_{corner}_layout.tsv")
            if model.keys() != layout.keys():
                faults.append(f"{level} {corner}: the model and the layout have different ports")
            for key in sorted(model.keys() & layout.keys()):
                direction, model_slack = model[key]
                layout_slack = layout[key][1]
                kind = f"{direction} {key[1]}"
                if model_slack is None and layout_slack is None:
                    continue
                if model_slack is None or layout_slack is None:
                    faults.append(f"{level} {corner} {key[0]} {key[1]}: timed in the "
                                  f"{'layout' if model_slack is None else 'model'} only")
                    table.append((level, corner, key[0], kind, model_slack, layout_slack, None, "one side"))
                    continue
                difference = model_slack - layout_slack
                flag = "over" if abs(difference) > args.limit else ""
                if flag:
                    faults.append(f"{level} {corner} {key[0]} {key[1]}: model {model_slack:.1f} ps, "
                                  f"layout {layout_slack:.1f} ps, difference {difference:+.1f} ps")
                table.append((level, corner, key[0], kind, model_slack, layout_slack, difference, flag))
                slot = (level, corner, kind)
                if slot not in worst or abs(difference) > abs(worst[slot][0]):
                    worst[slot] = (difference, key[0])

    def number(value):
        return "-" if value is None else f"{value:.1f}"

    with open(args.out, "w") as stream:
        stream.write("level\tcorner\tport\tcheck\tmodel\tlayout\tdifference\tflag\n")
        for level, corner, port, kind, model_slack, layout_slack, difference, flag in table:
            stream.write(f"{level}\t{corner}\t{port}\t{kind}\t{number(model_slack)}\t{number(layout_slack)}\t"
                         f"{'-' if difference is None else f'{difference:+.1f}'}\t{flag}\n")

    print(f"{'level':10} {'corner':6} " + " ".join(f"{kind:>24}" for kind in KINDS))
    for level in args.levels:
        for corner in args.corners:
            cells = []
            for kind in KINDS:
                found = worst.get((level, corner, kind))
                cells.append(f"{found[0]:+6.1f} {found[1]:>17}" if found else f"{'-':>24}")
            print(f"{level:10} {corner:6} " + " ".join(cells))
    print(f"{len(table)} port checks compared, {len(faults)} faults, limit {args.limit} ps")
    for row in table:
        if row[2] in args.pick:
            print("\t".join([row[0], row[1], row[2], row[3], number(row[4]), number(row[5]),
                             "-" if row[6] is None else f"{row[6]:+.1f}"]))
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("level")
    wrapper.add_argument("out")
    table = commands.add_parser("compare")
    table.add_argument("--folder", required=True, help="folder of LEVEL_CORNER_model.tsv and _layout.tsv")
    table.add_argument("--levels", nargs="+", required=True)
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--limit", type=float, default=5.0, help="largest difference allowed, ps")
    table.add_argument("--pick", nargs="*", default=[], help="ports whose rows are printed")
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.level, args.out)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
