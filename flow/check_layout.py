"""Holds a placed level and its flow settings to the floorplan and scan targets.

Usage: check_layout.py LEVEL FLOORPLAN_DEF PLACED_DEF LEF...  (exits 1 and lists each miss)
"""

import os
import re
import sys
import tomllib

from defread import Def, read_lefs
import place_objects

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Tile targets: 66% at the floorplan, and room left for repair once placed
TILE_UTILIZATION = (65.0, 67.0)
TILE_PLACED_UTILIZATION = (65.0, 72.0)
TILE_PIN_LAYERS = {"M3", "M5"}

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")


class Report:
    def __init__(self):
        self.misses = []
        self.lines = []

    def check(self, name, passed, detail):
        self.lines.append("%-5s %-18s %s" % ("ok" if passed else "MISS", name, detail))
        if not passed:
            self.misses.append(name)


def read_settings(level):
    settings = {}
    for line in open(os.path.join(ROOT, "flow", "settings", level + ".tcl")):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def check_utilization(report, name, design, lefs, bounds):
    rows = design.rows
    row_height = sorted(set(round(b["y"] - a["y"], 4) for a, b in zip(rows, rows[1:]) if b["y"] > a["y"]))[0]
    row_area = sum(row["sites"] * row["step"] * row_height for row in rows)
    cells = 0.0
    for component in design.components.values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if lefs.get(master, {}).get("class") == "CORE" or master.startswith("TAPCELL"):
            width, height = lefs[master]["size"]
            cells += width * height
    utilization = 100.0 * cells / row_area
    low, high = bounds
    report.check(name, low <= utilization <= high,
                 "%.1f%% of %.0f um2 of rows, target %.0f to %.0f%%" % (utilization, row_area, low, high))


def check_pins(report, design, edge_of, order, layers):
    x0, y0, x1, y1 = design.die
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["place"] is None]
    report.check("pins placed", not unplaced, "%d of %d unplaced %s" % (len(unplaced), len(signal), " ".join(unplaced[:5])))
    wrong_side, wrong_layer = [], []
    for name, pin in signal.items():
        if pin["place"] is None:
            continue
        x, y = pin["place"]
        side = {abs(y - y0): "south", abs(y - y1): "north", abs(x - x0): "west", abs(x - x1): "east"}
        nearest = side[min(side)]
        if min(side) > 0.5 or nearest != edge_of(name):
            wrong_side.append("%s (%s)" % (name, nearest))
        if pin["layer"] not in layers:
            wrong_layer.append("%s (%s)" % (name, pin["layer"]))
    report.check("pin sides", not wrong_side, "%d off their edge %s" % (len(wrong_side), " ".join(wrong_side[:5])))
    report.check("pin layers", not wrong_layer, "%d off %s %s" % (len(wrong_layer), "/".join(sorted(layers)), " ".join(wrong_layer[:5])))
    for edge, names in order.items():
        placed = [name for name in names if signal.get(name, {}).get("place")]
        axis = 0 if edge in ("south", "north") else 1
        swapped = [(a, b) for a, b in zip(placed, placed[1:]) if signal[a]["place"][axis] >= signal[b]["place"][axis]]
        report.check("pin order " + edge, not swapped,
                     "%d pins in port order%s" % (len(placed), "; first out of order: %s before %s" % swapped[0] if swapped else ""))


def check_layers(report, design, level, settings):
    limits = tomllib.load(open(os.path.join(ROOT, "signoff", level + ".limits.toml", ), "rb"))
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    highest = settings["signal_layers"].split("-")[1]
    report.check("signal layers", LAYER_ORDER.index(highest) <= LAYER_ORDER.index(top),
                 "flow routes up to %s, limit %s" % (highest, top))
    clock_highest = settings["clock_layers"].split("-")[1]
    report.check("clock layers", LAYER_ORDER.index(clock_highest) <= LAYER_ORDER.index(top),
                 "clock up to %s, limit %s" % (clock_highest, top))
    above = [name for name, pin in design.pins.items()
             if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top)]
    report.check("pins under top", not above, "%d signal pins above %s" % (len(above), top))
    wired = [name for name, net in design.nets.items() if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(top) for layer in net["layers"] if layer in LAYER_ORDER)]
    report.check("wires under top", not wired, "%d signal nets above %s" % (len(wired), top))
    supplies = {name: pin for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
    report.check("supply pins", bool(supplies) and all(pin["layer"] == supply for pin in supplies.values()) if supplies else False,
                 "%s on %s, limit %s" % (" ".join(sorted(supplies)), " ".join(sorted(set(str(pin["layer"]) for pin in supplies.values()))), supply))


def check_scan(report, design, chains, balanced, blocks=None):
    """Traces each chain from scan_in[c] to scan_out[c] through buffers, inverters and, for a block, in at its
    scan_in[k] and out at its scan_out[k]; blocks(c) lists the blocks that chain c must pass, in order."""
    scan = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in design.components.items()
             if PLAIN_FLOP.match(component["master"]) and not component["master"].startswith("DFFASRHQN")]
    synchronizers = [name for name, component in design.components.items() if component["master"].startswith("DFFASRHQN")]
    report.check("scan flops", bool(scan) and not plain,
                 "%d scan flops, %d plain, %d synchronizer flops with a clear %s" % (len(scan), len(plain), len(synchronizers), " ".join(plain[:5])))
    hardened = {name for name, component in design.components.items() if component["master"] == "bic_tile"}

    pin_net = {}
    loads = {}
    for net_name, net in design.nets.items():
        for inst, pin in net["connections"]:
            pin_net[(inst, pin)] = net_name
            loads.setdefault(net_name, []).append((inst, pin))
    outputs = {}
    for name, component in design.components.items():
        if PASS_THROUGH.match(component["master"]) and (name, "Y") in pin_net:
            outputs[name] = pin_net[(name, "Y")]

    def next_stop(net_name, seen):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        stops = []
        for inst, pin in loads.get(net_name, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                stops.append(("PIN", pin))
            elif inst in scan and pin == "SI":
                stops.append((inst, pin))
            elif inst in hardened and pin.startswith("scan_in"):
                stops.append((inst, pin))
            elif inst in outputs and inst not in seen and pin == "A":
                seen.add(inst)
                stops += next_stop(outputs[inst], seen)
        return stops

    lengths, problems, covered = [], [], set()
    for chain in range(chains):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        count = 0
        passed = []
        if net is None:
            problems.append("chain %d has no scan input net" % chain)
        while net is not None:
            stops = next_stop(net, set())
            if len(stops) != 1:
                problems.append("chain %d after %d flops reaches %d scan inputs" % (chain, count, len(stops)))
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % chain:
                    problems.append("chain %d ends at %s" % (chain, pin))
                break
            if inst in hardened:
                if not passed or passed[-1] != inst:
                    passed.append(inst)
                net = pin_net.get((inst, pin.replace("scan_in", "scan_out")))
                continue
            if inst in covered:
                problems.append("chain %d loops at %s" % (chain, inst))
                break
            covered.add(inst)
            count += 1
            net = pin_net.get((inst, "QN"))
        if blocks is not None and passed != blocks(chain):
            problems.append("chain %d passes %s" % (chain, " ".join(passed) or "no block"))
        lengths.append(count)
    missing = scan - covered
    report.check("scan chains", not problems and not missing,
                 "%d chains of %s flops; %d flops outside%s" % (chains, "/".join(map(str, lengths)), len(missing),
                                                               "; " + problems[0] if problems else ""))
    even = [lengths[chain] for chain in balanced]
    report.check("chain balance", even and max(even) - min(even) <= 1, "longest %d, shortest %d of chains %s" % (max(even), min(even), ",".join(map(str, balanced))))
    off = [inst for inst in scan if not pin_net.get((inst, "SE"))]
    report.check("scan enable", not off, "%d scan flops with a free SE" % len(off))


def check_cells(report, design):
    count = {}
    for component in design.components.values():
        master = component["master"]
        if master.startswith(PHYSICAL):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            count[match.group(1)] = count.get(match.group(1), 0) + 1
    total = sum(count.values())
    share = 100.0 * count.get("SL", 0) / total if total else 100.0
    report.check("slvt share", share <= 32.0, "%.1f%% of %d cells, limit 32%%" % (share, total))


def tile(report, floorplan, design, lefs, settings):
    check_utilization(report, "utilization", floorplan, lefs, TILE_UTILIZATION)
    check_utilization(report, "placed use", design, lefs, TILE_PLACED_UTILIZATION)
    pins = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    order = place_objects.ordered(pins, place_objects.TILE_PORTS)
    check_pins(report, design, lambda name: "south", {"south": order}, TILE_PIN_LAYERS)
    macros = [name for name, component in design.components.items() if lefs.get(component["master"], {}).get("class") == "BLOCK"]
    report.check("no macros", not macros, "%d macros in the tile" % len(macros))
    check_layers(report, design, "bic_tile", settings)
    chains = int(settings["scan_chains"])
    check_scan(report, design, chains, list(range(chains)))
    check_cells(report, design)


# Top targets
DIE_ASPECT = (1.5, 1.7)
CHANNEL_MAX = 10.0
TOP_EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
GRID = 0.001


def oriented_size(lefs, component):
    width, height = lefs[component["master"]]["size"]
    return (height, width) if component["orient"] in ("E", "W", "FE", "FW") else (width, height)


def top(report, floorplan, design, lefs, settings):
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    report.check("die aspect", DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1], "%.1f x %.1f um, %.2f:1" % (x1 - x0, y1 - y0, aspect))

    # Macros: tiles by lane, memories by their wrappers' names
    blocks = {name: component for name, component in design.components.items()
              if lefs.get(component["master"], {}).get("class") == "BLOCK"}
    tiles = {}
    for name in blocks:
        match = re.search(r"g_tile\[(\d+)\]\.u_tile$", name)
        if match:
            tiles[int(match.group(1))] = name
    report.check("tiles", sorted(tiles) == list(range(16)), "%d tiles found" % len(tiles))
    wrong = []
    for lane, name in tiles.items():
        want = "N" if lane < 8 else "FS"
        if blocks[name]["orient"] != want:
            wrong.append("%s %s" % (name, blocks[name]["orient"]))
    for name, component in blocks.items():
        if component["master"] == "fakeram7_64x256" and component["orient"] != "N":
            wrong.append("%s %s" % (name, component["orient"]))
        if component["master"] == "fakeregfile_64x64":
            want = "N" if "g_side[0]" in name else "FN"
            if component["orient"] != want:
                wrong.append("%s %s" % (name, component["orient"]))
    report.check("macro orientation", not wrong, "tiles north R0, south MX; memories pins outward; %d wrong %s" % (len(wrong), " ".join(wrong[:3])))

    facing = [lane for lane in range(8) if lane in tiles and lane + 8 in tiles
              and abs(blocks[tiles[lane]]["place"][0] - blocks[tiles[lane + 8]]["place"][0]) > GRID]
    report.check("tiles face", not facing, "tile i above tile i + 8 in every column; %d columns off" % len(facing))

    # Macros legal: inside the die, on the site grid, apart
    boxes = {}
    illegal = []
    for name, component in blocks.items():
        if component["place"] is None or component["status"] not in ("FIXED", "PLACED"):
            illegal.append(name + " unplaced")
            continue
        x, y = component["place"]
        width, height = oriented_size(lefs, component)
        boxes[name] = (x, y, x + width, y + height)
        if x < x0 or y < y0 or x + width > x1 + GRID or y + height > y1 + GRID:
            illegal.append(name + " outside")
        if abs(x / 0.054 - round(x / 0.054)) > 0.01 or abs(y / 0.27 - round(y / 0.27)) > 0.01:
            illegal.append(name + " off the site grid")
    names = sorted(boxes)
    for first in range(len(names)):
        a = boxes[names[first]]
        for second in range(first + 1, len(names)):
            b = boxes[names[second]]
            if a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID:
                illegal.append("%s overlaps %s" % (names[first], names[second]))
    report.check("macros legal", not illegal, "%d macros; %s" % (len(blocks), "; ".join(illegal[:3]) or "inside, on grid, apart"))

    # Channels between tile columns
    columns = sorted({boxes[tiles[lane]][0] for lane in range(8) if lane in tiles})
    widths = [columns[index + 1] - (columns[index] + lefs["bic_tile"]["size"][0]) for index in range(len(columns) - 1)]
    report.check("channels", widths and max(widths) <= CHANNEL_MAX, "%s um" % " ".join("%.2f" % width for width in widths))

    # Keep-outs: no row within the tile halo or the memory keep-out
    row_halo = float(settings["row_halo"].split()[0])
    keepout = float(settings["memory_keepout"])
    height = 0.27
    intruders = []
    for row in design.rows:
        row_box = (row["x"], row["y"], row["x"] + row["sites"] * row["step"], row["y"] + height)
        for name, box in boxes.items():
            margin = keepout if blocks[name]["master"] != "bic_tile" else row_halo
            if (row_box[0] < box[2] + margin - GRID and box[0] - margin + GRID < row_box[2]
                    and row_box[1] < box[3] + margin - GRID and box[1] - margin + GRID < row_box[3]):
                intruders.append("%s near %s" % (row["name"], name))
                break
    report.check("keep-outs", not intruders, "%d rows inside a keep-out %s" % (len(intruders), " ".join(intruders[:2])))

    # Pins by edge and order
    signal = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    edges = {}
    for pin in signal:
        base = place_objects.split_name(pin)[0]
        edges[pin] = "west" if base in place_objects.TOP_WEST else "east" if base in place_objects.TOP_EAST else "south"
    order = {"west": place_objects.ordered([p for p in signal if edges[p] == "west"], place_objects.TOP_WEST),
             "east": place_objects.ordered([p for p in signal if edges[p] == "east"], place_objects.TOP_EAST),
             "south": place_objects.ordered([p for p in signal if edges[p] == "south"], place_objects.TOP_SOUTH)}
    check_pins(report, design, lambda name: edges[name], order, set().union(*TOP_EDGE_LAYERS.values()))
    wrong_layer = [pin for pin in signal if design.pins[pin]["layer"] not in TOP_EDGE_LAYERS[edges[pin]]]
    report.check("edge layers", not wrong_layer, "%d pins off their edge's layers %s" % (len(wrong_layer), " ".join(wrong_layer[:3])))

    check_layers(report, design, "bic_top", settings)

    # Scan: clk chain c through tiles 2c and 2c + 1, chain 8 in the strip alone
    def chain_tiles(chain):
        return [tiles.get(2 * chain), tiles.get(2 * chain + 1)] if chain < 8 else []
    check_scan(report, design, int(settings["scan_chains"]), list(range(8)), chain_tiles)
    check_cells(report, design)


def main():
    level, floorplan_path, def_path = sys.argv[1:4]
    lefs = read_lefs(sys.argv[4:])
    floorplan = Def(floorplan_path)
    design = Def(def_path)
    settings = read_settings(level)
    report = Report()
    handlers = {"bic_tile": tile, "bic_top": top}
    if level not in handlers:
        sys.exit("check_layout: no targets for %s" % level)
    handlers[level](report, floorplan, design, lefs, settings)
    print("\n".join(report.lines))
    if report.misses:
        print("check_layout: %d misses: %s" % (len(report.misses), ", ".join(report.misses)))
        sys.exit(1)
    print("check_layout: %s meets its floorplan and scan targets" % level)


if __name__ == "__main__":
    main()
