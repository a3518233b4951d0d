"""Idle standard-cell power against full-load standard-cell power of the whole block, from sign-off runs on the
same layouts.

The top's power check counts its macros apart: each tile copy with the power of the tile's whole sign-off run,
and each memory with its view's power plus the fixed figure that the configuration gives it for the static drop.
The top's own standard cells are the rest. Each level's cells are taken at full load and idle from runs on the
same stretches of the bench, and the block is the top's own cells plus the tile copies. The memories are
printed apart and left out of the ratio.
"""

import argparse
import sys

import reports

TARGET = 0.15
TILE_COPIES = 16


def tiles_counted(report):
    """True when the top's power check took the tiles' power from their sign-off run."""
    notes = ((report.get("checks") or {}).get("power") or {}).get("notes") or []
    return not any("only what Liberty" in note and "bic_tile" in note for note in notes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", default="build/signoff/bic_top/report.json")
    parser.add_argument("--idle", default="build/signoff/bic_top.idle/report.json")
    parser.add_argument("--tile-run", default="build/signoff/bic_tile/report.json",
                        help="the tile's whole run, whose power the top counts for each copy")
    parser.add_argument("--tile-workload", default="build/signoff/bic_tile/report.json")
    parser.add_argument("--tile-idle", default="build/signoff/bic_tile.idle/report.json")
    arguments = parser.parse_args()
    name = "idle_power_ratio"
    try:
        workload = reports.load(arguments.workload)
        idle = reports.load(arguments.idle)
        tile_run = reports.load(arguments.tile_run)
        tile_workload = reports.load(arguments.tile_workload)
        tile_idle = reports.load(arguments.tile_idle)
        top_full = reports.figure(workload, arguments.workload, "power_mw", "power")
        top_idle = reports.figure(idle, arguments.idle, "power_mw", "power")
        macros_full = reports.figure(workload, arguments.workload, "macro_power_mw", "power")
        macros_idle = reports.figure(idle, arguments.idle, "macro_power_mw", "power")
        tile_counted = reports.figure(tile_run, arguments.tile_run, "power_mw", "power")
        tile_full = reports.figure(tile_workload, arguments.tile_workload, "power_mw", "power")
        tile_rest = reports.figure(tile_idle, arguments.tile_idle, "power_mw", "power")
    except reports.ReportError as error:
        print("FAIL %s: %s" % (name, error))
        sys.exit(1)

    # The two runs of each level must judge one layout, or the ratio means nothing
    for level, first, second in (("top", workload, idle), ("tile", tile_workload, tile_idle)):
        one, other = reports.layout_inputs(first), reports.layout_inputs(second)
        differ = sorted(path for path in set(one) & set(other) if one[path] != other[path])
        if differ or not set(one) & set(other):
            print("FAIL %s: the %s runs read different layouts (%s)" % (name, level, " ".join(differ) or "no common layout file"))
            sys.exit(1)

    own_full = top_full - macros_full
    own_idle = top_idle - macros_idle
    memories_full = macros_full - (TILE_COPIES * tile_counted if tiles_counted(workload) else 0.0)
    memories_idle = macros_idle - (TILE_COPIES * tile_counted if tiles_counted(idle) else 0.0)
    if own_full <= 0 or tile_full <= 0 or own_idle < 0:
        print("FAIL %s: top's own part %.3f mW at full load and %.3f mW idle, tile %.3f mW at full load"
              % (name, own_full, own_idle, tile_full))
        sys.exit(1)

    block_full = own_full + TILE_COPIES * tile_full
    block_idle = own_idle + TILE_COPIES * tile_rest
    ratio = block_idle / block_full
    print("top's own cells: full load %.3f mW (%s), idle %.3f mW (%s)" % (own_full, arguments.workload, own_idle, arguments.idle))
    print("memories, left out: full load %.3f mW, idle %.3f mW" % (memories_full, memories_idle))
    print("tile: full load %.3f mW (%s), idle %.3f mW (%s), %d copies"
          % (tile_full, arguments.tile_workload, tile_rest, arguments.tile_idle, TILE_COPIES))
    print("FIGURE block_full_power_mw %.3f" % block_full)
    print("FIGURE block_idle_power_mw %.3f" % block_idle)
    print("FIGURE idle_power_pct %.2f" % (100 * ratio))
    verdict = "PASS" if ratio <= TARGET else "FAIL"
    print("%s %s: idle is %.2f%% of full load, target at most %.0f%%" % (verdict, name, 100 * ratio, 100 * TARGET))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
