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


def check_scan(report, design, chains):
    scan = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in design.components.items() if PLAIN_FLOP.match(component["master"])]
    report.check("scan flops", bool(scan) and not plain,
                 "%d scan flops, %d plain %s" % (len(scan), len(plain), " ".join(plain[:5])))

    pin_net = {}
    loads = {}
    for net_name, net in design.nets.items():
        for inst, pin in net["connections"]:
            pin_net[(inst, pin)] = net_name
            loads.setdefault(net_name, []).append((inst, pin))
    outputs = {}
    for name, component in design.components.items():
        if PASS_THROUGH.match(component["master"]):
            for pin in ("Y",):
                if (name, pin) in pin_net:
                    outputs[name] = pin_net[(name, pin)]

    def next_stop(net_name, seen):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        stops = []
        for inst, pin in loads.get(net_name, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                stops.append(("PIN", pin))
            elif inst in scan and pin == "SI":
                stops.append((inst, pin))
            elif inst in outputs and inst not in seen and pin == "A":
                seen.add(inst)
                stops += next_stop(outputs[inst], seen)
        return stops

    lengths, problems, covered = [], [], set()
    for chain in range(chains):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        count = 0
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
            if inst in covered:
                problems.append("chain %d loops at %s" % (chain, inst))
                break
            covered.add(inst)
            count += 1
            net = pin_net.get((inst, "QN"))
        else:
            problems.append("chain %d has no scan input net" % chain)
        lengths.append(count)
    missing = scan - covered
    report.check("scan chains", not problems and not missing,
                 "%d chains of %s flops; %d flops outside%s" % (chains, "/".join(map(str, lengths)), len(missing),
                                                               "; " + problems[0] if problems else ""))
    report.check("chain balance", lengths and max(lengths) - min(lengths) <= 1, "longest %d, shortest %d" % (max(lengths), min(lengths)))
    enable = pin_net
    off = [inst for inst in scan if not enable.get((inst, "SE"))]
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
    check_scan(report, design, int(settings["scan_chains"]))
    check_cells(report, design)


def main():
    level, floorplan_path, def_path = sys.argv[1:4]
    lefs = read_lefs(sys.argv[4:])
    floorplan = Def(floorplan_path)
    design = Def(def_path)
    settings = read_settings(level)
    report = Report()
    handlers = {"bic_tile": tile}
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
