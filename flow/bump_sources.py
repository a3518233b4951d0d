"""Prints signoff's [power] sources for the top: one bump a crossing of a rail's M8 and M9 straps.

Each rail has a strap on M8 and on M9 every 40 um, so its bumps stand 40 um apart. A bump's pad covers some
16 um of both straps, and five points stand for it: its centre and 6 um to each side along both straps.
"""

import re
import sys

REACH = 6.0


def straps(block, layer):
    found = re.findall(r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)" % layer, block)
    return [tuple(int(value) for value in coords) for width, *coords in found]


def main():
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    for net in ("VDD", "VSS"):
        block = special[special.index("- %s " % net):]
        block = block[:block.index(";\n")]
        rows = sorted({y0 for x0, y0, x1, y1 in straps(block, "M8") if y0 == y1})
        columns = sorted({x0 for x0, y0, x1, y1 in straps(block, "M9") if x0 == x1})
        die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        points = []
        for column in columns:
            for row in rows:
                x, y = column / units, row / units
                pad = [("M9", x, y), ("M9", x, y - REACH), ("M9", x, y + REACH),
                       ("M8", x - REACH, y), ("M8", x + REACH, y)]
                points += [point for point in pad if die[0] <= point[1] <= die[2] and die[1] <= point[2] <= die[3]]
        print("# %s: %d bumps, %d columns by %d rows" % (net, len(columns) * len(rows), len(columns), len(rows)))
        print("sources.%s = [%s]" % (net, ", ".join('["%s", %.3f, %.3f]' % point for point in points)))


if __name__ == "__main__":
    main()
