"""Counts the cells of a netlist or DEF by threshold flavour and fails if SLVT exceeds its share."""

import re
import sys
from collections import Counter

SLVT_LIMIT = 0.32
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not body:
            sys.exit("cell_mix: no COMPONENTS in %s" % path)
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", body.group(1), re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)


def main():
    path = sys.argv[1]
    flavours = Counter()
    for master in masters(path):
        if master.startswith(PHYSICAL):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if match:
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit("cell_mix: no standard cells in %s" % path)
    for flavour in ("R", "L", "SL", "SRAM"):
        if flavours[flavour]:
            print("%-4s %7d  %5.1f%%" % (flavour, flavours[flavour], 100.0 * flavours[flavour] / total))
    share = flavours["SL"] / total
    print("cells %d, SLVT %.1f%% (limit %.0f%%)" % (total, 100 * share, 100 * SLVT_LIMIT))
    if share > SLVT_LIMIT:
        sys.exit("cell_mix: SLVT share %.1f%% is over %.0f%%" % (100 * share, 100 * SLVT_LIMIT))


if __name__ == "__main__":
    main()
