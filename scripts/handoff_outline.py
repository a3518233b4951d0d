#!/usr/bin/env python3
"""Shapes of the hand-off abstracts and mask data against their outlines.

Reads each LEF given, takes the macro's SIZE as its outline (origin at 0 0), and lists every RECT of a PIN
or of OBS that reaches past it, by level, pin and layer, with the largest overshoot. With --gds, it also
reads the level's GDS of the same name beside the LEF, flattens each layer in a band around the outline,
and lists the parts that lie outside it, by layer and edge. Writes one line a level, kind and layer, then a
FAULT line for each group outside, and exits 1 if there is any, or 2 if a file cannot be read as one macro
with a size and shapes, or the GDS has no top cell of the level's name.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def shapes(path):
    text = Path(path).read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if len(macros) != 1 or not size:
        raise ValueError(f"{path}: {len(macros)} macros, size {'found' if size else 'missing'}")
    width, height = float(size.group(1)), float(size.group(2))
    owner = None
    layer = None
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            owner = words[1]
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "LAYER" and owner is not None:
            layer = words[1]
        elif words[0] == "RECT":
            if owner is None or layer is None:
                raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
            values = [word for word in words[1:] if word != ";"]
            if len(values) != 4:
                raise ValueError(f"{path}:{number}: unparsed RECT: {line.strip()}")
            found.append((owner, layer, *map(float, values)))
        elif words[0] == "END" and len(words) > 1 and words[1] == owner:
            owner = None
            layer = None
        elif words[0] == "END" and owner == "OBS" and len(words) == 1:
            owner = None
            layer = None
    if not found:
        raise ValueError(f"{path}: no shapes")
    return macros[0], width, height, found


# width of the band around the outline in which the mask data is searched, um
BAND = 2.0


def gds_outside(path, macro, width, height):
    """Per layer: pieces outside the outline within BAND of it, and the overshoot at each edge in nm."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(macro)
    if cell is None:
        raise ValueError(f"{path}: no cell {macro}")
    to_dbu = db.CplxTrans(layout.dbu).inverted()
    outline = (to_dbu * db.DBox(0, 0, width, height))
    strips = [
        to_dbu * db.DBox(-BAND, -BAND, 0, height + BAND), to_dbu * db.DBox(width, -BAND, width + BAND, height + BAND),
        to_dbu * db.DBox(0, -BAND, width, 0), to_dbu * db.DBox(0, height, width, height + BAND),
    ]
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pieces = db.Region()
        for strip in strips:
            pieces += db.Region(cell.begin_shapes_rec_overlapping(index, strip)) & db.Region(strip)
        pieces.merge()
        if pieces.is_empty():
            continue
        extent = pieces.bbox()
        edges = {
            "west": -extent.left, "south": -extent.bottom,
            "east": extent.right - outline.right, "north": extent.top - outline.top,
        }
        over = {edge: round(value * layout.dbu * 1000) for edge, value in edges.items() if value > 0}
        found[f"{info.layer}/{info.datatype}"] = (pieces.count(), over)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out", required=True, help="table of every level and layer")
    parser.add_argument("--gds", action="store_true", help="also check LEVEL.gds beside each LEVEL.lef")
    args = parser.parse_args()
    lines = ["level\tview\tlayer\tshapes\toutside\tlargest overshoot (um)"]
    faults = []
    for path in args.lefs:
        try:
            macro, width, height, found = shapes(path)
        except (OSError, ValueError) as error:
            print(f"handoff_outline: {error}")
            sys.exit(2)
        by_layer = defaultdict(lambda: [0, 0, 0.0])
        outside = defaultdict(lambda: [0, 0.0])
        for owner, layer, x1, y1, x2, y2 in found:
            over = max(0.0 - x1, 0.0 - y1, x2 - width, y2 - height)
            entry = by_layer[layer]
            entry[0] += 1
            if over > 1e-6:
                entry[1] += 1
                entry[2] = max(entry[2], over)
                outside[(owner, layer)][0] += 1
                outside[(owner, layer)][1] = max(outside[(owner, layer)][1], over)
        for layer in sorted(by_layer):
            count, out, over = by_layer[layer]
            lines.append(f"{macro}\tLEF\t{layer}\t{count}\t{out}\t{over:.3f}")
        for (owner, layer), (count, over) in sorted(outside.items()):
            faults.append(f"FAULT {macro} {owner} {layer}: {count} shapes reach up to {over * 1000:.0f} nm past "
                          f"the outline of {width} x {height} um")
        print(f"{macro}: {len(found)} shapes, outline {width} x {height} um, "
              f"{sum(v[1] for v in by_layer.values())} outside")
        if args.gds:
            gds = Path(path).with_suffix(".gds")
            try:
                layers = gds_outside(gds, macro, width, height)
            except (OSError, RuntimeError, ValueError) as error:
                print(f"handoff_outline: {error}")
                sys.exit(2)
            for layer, (count, over) in sorted(layers.items()):
                largest = max(over.values()) / 1000 if over else 0.0
                lines.append(f"{macro}\tGDS\t{layer}\t\t{count}\t{largest:.3f}")
                sides = ", ".join(f"{nm} nm {edge}" for edge, nm in over.items())
                faults.append(f"FAULT {macro} GDS layer {layer}: {count} pieces outside the outline, up to {sides}")
            print(f"{macro}: GDS {gds.name}, {len(layers)} layers with shapes outside the outline")
    Path(args.out).write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
