"""Opens the blockage of a block's LEF abstract around its pins, so that the level above can reach them.

The abstract blocks every layer that the block uses over the whole block, pins included, and each wire that
the top brings to a pin then shorts with the blockage. Each signal pin keeps a clear box on its own layer, from
outside the edge to a spacing past its inner end, and the router reaches it along that layer. Layers that the
block keeps out of a band along its pin edge (arguments: the band in um, then the layers) are opened over it.
"""

import re
import sys

import klayout.db as db

UNITS = 1000

# The blockage counts as wide metal, which M4 to M6 keep 0.072 um from, so a clear box of 0.06 left every wire
# on a pin in a spacing fault with the blockage beside it
SPACING = 0.08


def main():
    path = sys.argv[1]
    band = float(sys.argv[2]) if len(sys.argv) > 2 else 0.0
    band_layers = sys.argv[3:]
    text = open(path).read()
    head, rest = text.split("  OBS\n", 1)
    body, tail = rest.split("  END\n", 1)

    clear = {}
    signal = "".join(re.findall(r"  PIN \S+\n(?:(?!  END ).*\n)*?\s+USE SIGNAL ;\n(?:(?!  END ).*\n)*", head))
    for layer, box in re.findall(r"LAYER (\S+) ;\s+RECT\s+([-\d. ]+) ;", signal):
        x0, y0, x1, y1 = [float(value) for value in box.split()]
        grown = db.Box(round((x0 - SPACING) * UNITS), round((y0 - 1.0) * UNITS),
                       round((x1 + SPACING) * UNITS), round((y1 + SPACING) * UNITS))
        clear.setdefault(layer, db.Region()).insert(grown)

    width = float(re.search(r"SIZE ([\d.]+) BY", head).group(1))
    for layer in band_layers:
        edge = db.Box(-UNITS, -UNITS, round((width + 1.0) * UNITS), round(band * UNITS))
        clear.setdefault(layer, db.Region()).insert(edge)

    lines = []
    layer = None
    blocked = {}
    order = []
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            order.append(layer)
            continue
        found = re.match(r"\s*RECT\s+([-\d. ]+) ;", line)
        x0, y0, x1, y1 = [round(float(value) * UNITS) for value in found.group(1).split()]
        blocked.setdefault(layer, db.Region()).insert(db.Box(x0, y0, x1, y1))

    opened = 0
    for layer in order:
        region = blocked[layer]
        if layer in clear:
            region = region - clear[layer]
            opened += 1
        lines.append("    LAYER %s ;" % layer)
        for polygon in region.each_merged():
            points = " ".join("%g %g" % (point.x / UNITS, point.y / UNITS) for point in polygon.each_point_hull())
            lines.append("     POLYGON %s ;" % points)
    open(path, "w").write(head + "  OBS\n" + "\n".join(lines) + "\n  END\n" + tail)
    print("lef_pin_access: %s opened on %d layers" % (path, opened))


if __name__ == "__main__":
    main()
