"""Derives the tile outline from a synthesized netlist: cell area with scan flops and taps at the target
utilization, shaped so that the top's die keeps its aspect ratio."""

import math
import os
import re
import sys

from defread import read_lefs
import place_objects

UTILIZATION = 0.66
DIE_ASPECT = 1.6
SITE = (0.054, 0.27)
TAP_SHARE = 0.008


def cell_area(netlist, lefs):
    area = 0.0
    flops = 0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(netlist).read(), re.M):
        width, height = lefs[master]["size"]
        if master.startswith("DFFHQN"):
            flops += 1
            twin = lefs[re.sub(r"^DFFHQN", "SDFH", master)]["size"]
            width = twin[0]
        area += width * height
    return area, flops


def main():
    netlist = sys.argv[1]
    lefs = read_lefs(sys.argv[2:])
    area, flops = cell_area(netlist, lefs)
    cells = area * (1 + TAP_SHARE)
    core = cells / UTILIZATION
    settings = place_objects.read_settings("bic_top")
    best = None
    for sites in range(800, 1400, 8):
        width = sites * SITE[0]
        rows = math.ceil(core / width / SITE[1])
        height = rows * SITE[1]
        trial = dict(settings, tile_width=width, tile_height=height)
        die = place_objects.top_plan(trial)["die"]
        aspect = die[2] / die[3]
        if best is None or abs(aspect - DIE_ASPECT) < abs(best[4] - DIE_ASPECT):
            best = (sites, rows, width, height, aspect, die)
    sites, rows, width, height, aspect, die = best
    print("cells with scan flops: %.0f um2 (%d flops), with taps %.0f um2" % (area, flops, cells))
    print("core at %.0f%%: %.0f um2" % (100 * UTILIZATION, core))
    print("tile: %d sites x %d rows = %.3f x %.3f um, %.1f%% used" % (sites, rows, width, height, 100 * cells / (width * height)))
    print("die: %.3f x %.3f um, aspect %.2f" % (die[2], die[3], aspect))


if __name__ == "__main__":
    main()
