"""Routing demand against capacity per gcell, from the global router's guides, as a PNG and a text summary.

Usage: congestion_map.py GUIDE DEF PNG [LEF...]   Macros block the layers that their LEF obstructs.
"""

import re
import struct
import sys
import zlib

import numpy

from defread import Def

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def blocked_layers(lef_paths):
    """Layers that each macro's LEF obstructs, by macro name."""
    layers = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", match.group(2), re.M | re.S)
            if obstruction:
                layers[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1)))
    return layers


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    guide_path, def_path, png_path = sys.argv[1:4]
    design = Def(def_path)
    units = design.units
    die = design.die
    text = open(guide_path).read()
    rects = re.findall(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$", text, re.M)
    sizes = sorted({int(x1) - int(x0) for x0, y0, x1, y1, layer in rects[:20000] if layer in HORIZONTAL and int(y1) - int(y0) > 0})
    gcell = min(size for size in sizes if size > 0)
    columns = int(die[2] * units // gcell) + 1
    rows = int(die[3] * units // gcell) + 1
    usage = {layer: numpy.zeros((rows, columns)) for layer in PITCH}
    for x0, y0, x1, y1, layer in rects:
        if layer not in usage:
            continue
        c0, r0 = int(x0) // gcell, int(y0) // gcell
        c1, r1 = max(c0 + 1, int(x1) // gcell), max(r0 + 1, int(y1) // gcell)
        usage[layer][r0:r1, c0:c1] += 1
    capacity = {layer: numpy.full((rows, columns), gcell / units / PITCH[layer]) for layer in PITCH}
    blocked = blocked_layers(sys.argv[4:])
    for component in design.components.values():
        layers = blocked.get(component["master"])
        if not layers or component["place"] is None:
            continue
        x, y = component["place"]
        for lef_path in sys.argv[4:]:
            found = re.search(r"^MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(component["master"]), open(lef_path).read(), re.M | re.S)
            if found:
                width, height = float(found.group(1)), float(found.group(2))
                if component["orient"] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                c0, r0 = int(x * units // gcell), int(y * units // gcell)
                c1, r1 = int((x + width) * units // gcell), int((y + height) * units // gcell)
                for layer in layers & set(PITCH):
                    capacity[layer][r0:r1, c0:c1] = 0
                break

    lines = []
    maps = {}
    for name, layers in (("horizontal", HORIZONTAL), ("vertical", VERTICAL)):
        demand = sum(usage[layer] for layer in layers)
        room = sum(capacity[layer] for layer in layers)
        share = numpy.where(room > 0, demand / numpy.maximum(room, 1e-9), numpy.where(demand > 0, 9.9, 0.0))
        maps[name] = share
        over = (share > 1.0).sum() / share.size
        lines.append("%s: %.1f%% of gcells over capacity, %.1f%% over 90%%, worst %.2f" % (name, 100 * over, 100 * (share > 0.9).sum() / share.size, share.max()))
    print("\n".join(lines))

    # Red for horizontal demand, green for vertical, on a scale up to 120% of capacity
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[:, :, 0] = numpy.clip(maps["horizontal"] / 1.2 * 255, 0, 255)
    image[:, :, 1] = numpy.clip(maps["vertical"] / 1.2 * 255, 0, 255)
    write_png(png_path, image)


if __name__ == "__main__":
    main()
