"""Static drop of the tile and the top against their shares of the 2.5% budget."""

import argparse
import sys

import reports

TILE_LIMIT = 0.3
TOP_LIMIT = 2.2
SUM_LIMIT = 2.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default="build/signoff/bic_tile/report.json")
    parser.add_argument("--top", default="build/signoff/bic_top/report.json")
    arguments = parser.parse_args()
    name = "ir_split"
    try:
        tile = reports.figure(reports.load(arguments.tile), arguments.tile, "ir_drop_pct", "ir")
        top = reports.figure(reports.load(arguments.top), arguments.top, "ir_drop_pct", "ir")
    except reports.ReportError as error:
        print("FAIL %s: %s" % (name, error))
        sys.exit(1)

    total = tile + top
    rows = [("tile", tile, TILE_LIMIT), ("top", top, TOP_LIMIT), ("sum", total, SUM_LIMIT)]
    for level, value, limit in rows:
        print("%-5s %6.3f%%  limit %.1f%%" % (level, value, limit))
    print("FIGURE ir_drop_tile_pct %.3f" % tile)
    print("FIGURE ir_drop_top_pct %.3f" % top)
    print("FIGURE ir_drop_sum_pct %.3f" % total)
    over = [level for level, value, limit in rows if value > limit]
    if over:
        print("FAIL %s: over the limit at %s" % (name, ", ".join(over)))
        sys.exit(1)
    print("PASS %s: tile %.3f%%, top %.3f%%, sum %.3f%% of the supply" % (name, tile, top, total))


if __name__ == "__main__":
    main()
