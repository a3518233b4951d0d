"""SLVT share of cells at each level and over both levels, counted by the flow's cell_mix.py."""

import argparse
import os
import re
import subprocess
import sys

TARGET = 0.32
TILES = 16
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def counts(path):
    """Cells and SLVT cells of one netlist or DEF, from cell_mix.py's table."""
    if not os.path.exists(path):
        raise RuntimeError("missing %s" % path)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "cell_mix.py"), path],
                            capture_output=True, text=True, timeout=600)
    total = re.search(r"^cells (\d+), SLVT", result.stdout, re.M)
    if not total:
        raise RuntimeError("cell_mix.py gave no cell count for %s: %s" % (path, (result.stderr or result.stdout).strip()[-200:]))
    slvt = re.search(r"^SL\s+(\d+)\s", result.stdout, re.M)
    return int(total.group(1)), int(slvt.group(1)) if slvt else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("cells", help="the level's netlist or DEF")
    parser.add_argument("--tile", help="the tile's netlist or DEF, for the top")
    arguments = parser.parse_args()
    name = "slvt_" + arguments.level
    try:
        total, slvt = counts(arguments.cells)
        rows = [(arguments.level, total, slvt)]
        if arguments.tile:
            tile_total, tile_slvt = counts(arguments.tile)
            rows.append(("bic_tile", tile_total, tile_slvt))
            total += TILES * tile_total
            slvt += TILES * tile_slvt
            rows.append(("both levels", total, slvt))
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print("FAIL %s: %s" % (name, error))
        sys.exit(1)

    for level, cells, flavour in rows:
        print("%-12s %8d cells %7d SLVT %6.2f%%" % (level, cells, flavour, 100.0 * flavour / cells))
    figure = "slvt_pct_%s%s" % (arguments.level, "_with_tiles" if arguments.tile else "")
    over = [level for level, cells, flavour in rows if flavour / cells > TARGET]
    share = slvt / total
    print("FIGURE %s %.2f" % (figure, 100 * share))
    if over:
        print("FAIL %s: SLVT over %.0f%% at %s" % (name, 100 * TARGET, ", ".join(over)))
        sys.exit(1)
    print("PASS %s: %.2f%% SLVT of %d cells, target at most %.0f%%" % (name, 100 * share, total, 100 * TARGET))


if __name__ == "__main__":
    main()
