"""Writes the hand-off manifest: every view with its SHA-256, the commit and the layouts it came from.

It also checks each level's GDS before listing it: one top cell named after the level, no cell that is
referenced but never drawn, and each hard block of the level placed as often as the routed netlist has it.
A block may be an empty cell only where its name matches --allow-empty (the kit's memories have no layout).
"""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import Counter

import klayout.db as db

CORNERS = {
    "SS": "0.63 V, 100 C, max RC",
    "TT": "0.70 V, 25 C, typical RC",
    "FF": "0.77 V, 0 C, min RC",
}

PURPOSE = {
    "gds": "layout, standing alone",
    "lef": "abstract: pins, blockages by layer, power pins",
    "lib": "timing model at the ports",
    "spef": "parasitics of the routed level, for flat timing and the level's own checks",
    "v": "routed netlist with scan chains, without fill and tap cells",
    "sdc": "constraints of one mode at one corner, standing alone: plain SDC, with the port budgets' clock "
           "reference written in as that corner's arrival at the reference register",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def describe(path, levels):
    """Level, kind and corner or mode of a view, from its file name."""
    base = os.path.basename(path)
    stem, kind = base.rsplit(".", 1)
    for level in sorted(levels, key=len, reverse=True):
        if stem == level:
            return level, kind, ""
        if stem.startswith(level + "_"):
            return level, kind, stem[len(level) + 1:]
    raise SystemExit(f"handoff_manifest: {base} names no level of {levels}")


def netlist_counts(path, masters):
    counts = Counter()
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s+\(")
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found and found.group(1) in masters:
                counts[found.group(1)] += 1
    return counts


def check_gds(path, level, blocks, netlist, allow_empty):
    """Facts of one GDS, or SystemExit on a fault."""
    layout = db.Layout()
    layout.read(path)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        faults.append(f"top cells {tops}, expected [{level}]")
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        faults.append(f"cells referenced but not drawn: {ghosts}")

    facts = {"top_cell": tops[0] if tops else "", "cells": layout.cells(), "blocks": {}}
    if level in tops and blocks:
        top = layout.cell(level)
        placed = Counter()
        for instance in top.each_inst():
            placed[layout.cell(instance.cell_index).name] += instance.size()
        expected = netlist_counts(netlist, set(blocks))
        for block in blocks:
            cell = layout.cell(block)
            empty = cell is None or cell.bbox().empty()
            facts["blocks"][block] = {"placed": placed[block], "in_netlist": expected[block], "empty": empty}
            if placed[block] != expected[block] or expected[block] == 0:
                faults.append(f"{block}: {placed[block]} placed, {expected[block]} in the netlist")
            if empty and not re.fullmatch(allow_empty, block):
                faults.append(f"{block}: empty cell")
    if faults:
        raise SystemExit(f"handoff_manifest: {path}: " + "; ".join(faults))
    return facts


def layout_source(build, level, signoff):
    """Hashes of the level's routed layout, and whether a sign-off report read the same DEF and GDS."""
    files = {
        "odb": f"{build}/{level}/final/final.odb",
        "def": f"{build}/{level}/final/final.def",
        "gds": f"{build}/{level}/gds/{level}.gds",
    }
    source = {kind: {"path": path, "sha256": sha256(path)} for kind, path in files.items()}
    report = os.path.join(signoff, level, "report.json")
    if not os.path.exists(report):
        source["signoff"] = f"no report at {report}"
        return source
    with open(report) as stream:
        data = json.load(stream)
    inputs = data.get("inputs", {})
    matched = all(inputs.get(f"build/{level}/{tail}") == source[kind]["sha256"]
                  for kind, tail in (("def", "final/final.def"), ("gds", f"gds/{level}.gds")))
    source["signoff"] = {"report": report, "verdict": data.get("verdict"), "same_def_and_gds": matched}
    return source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", default=["bic_tile", "bic_top"])
    parser.add_argument("--block", action="append", default=[], metavar="LEVEL:MASTER",
                        help="a hard block that the level's GDS must hold")
    parser.add_argument("--allow-empty", default="fake.*", help="blocks that may be empty cells in a GDS")
    parser.add_argument("--signoff", help="sign-off reports, one folder a level (default BUILD/signoff)")
    parser.add_argument("--top-reads", action="append", default=[], metavar="LEVEL:TEXT",
                        help="what the level's timing models time through")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    blocks = {}
    for entry in args.block:
        level, master = entry.split(":", 1)
        blocks.setdefault(level, []).append(master)
    through = dict(entry.split(":", 1) for entry in args.top_reads)
    folder = os.path.dirname(os.path.abspath(args.out))

    views = []
    for path in args.views:
        level, kind, variant = describe(path, args.levels)
        entry = {"file": os.path.relpath(path, folder), "level": level, "view": kind, "sha256": sha256(path),
                 "purpose": PURPOSE[kind]}
        if kind == "lib":
            entry["corner"] = f"{variant} ({CORNERS[variant]})"
        if kind == "spef":
            entry["corner"] = "SS max RC, TT and FF min RC: one extraction serves all three"
        if kind == "sdc":
            mode, corner = variant.rsplit("_", 1)
            entry["mode"] = mode
            entry["corner"] = f"{corner} ({CORNERS[corner]})"
        if kind == "lib" and level in through:
            entry["times_through"] = through[level]
        if kind == "gds":
            netlist = os.path.join(os.path.dirname(path), f"{level}.v")
            entry["check"] = check_gds(path, level, blocks.get(level, []), netlist, args.allow_empty)
        views.append(entry)

    head = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no") != ""
    signoff = args.signoff or os.path.join(args.build, "signoff")
    manifest = {
        "run": f"handoff-{head[:7]}" + ("-dirty" if dirty else ""),
        "commit": head,
        "dirty": dirty,
        "written_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "generator": "scripts/handoff_manifest.py (make handoff)",
        "layouts": {level: layout_source(args.build, level, signoff) for level in args.levels},
        "parasitics": "Sign-off extracts ASAP7 with one rule set, so SS max RC, FF min RC and TT are one "
                      "extraction, and each level has one SPEF file, which every corner's timing model read.",
        "timing_models": "One corner a session, from an SDC without set_driving_cell (30 ps input slew, "
                         "10 fF output load), with scan_en free so that its arcs are kept.",
        "views": views,
    }
    with open(args.out, "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    print(f"handoff_manifest: {len(views)} views, run {manifest['run']}, written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
