"""Places the pins and macros of a level from the objects found in its outline DEF, and writes them as Tcl."""

import math
import os
import re
import sys

from defread import Def, read_lefs

# Tile ports in the order of the specification, west to east along the strip-facing (south) edge
TILE_PORTS = [
    "clk", "rst_n", "scan_en", "scan_in", "scan_out",
    "cfg_lane", "cfg_leak", "cfg_shift",
    "seq_inv_valid", "seq_inv_first", "seq_init_valid",
    "rb_dec_l", "rb_dec_r", "rb_tap_l", "rb_tap_r",
    "xi_out_l", "xi_out_r", "xi_in_l", "xi_in_r",
    "xf_out_l", "xf_out_r", "xf_in_l", "xf_in_r",
    "eq_rx_l", "eq_rx_r", "eq_tap_l", "eq_tap_r",
    "res_dec_l", "res_dec_r", "res_z_l", "res_z_r",
]

# Keep pins this far from the corners, where the neighbouring edges' wires turn
CORNER_SPACE = 1.0


def split_name(pin):
    match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


def ordered(pins, bases):
    """Pins of the given ports in port order, bits in ascending order; fails on a pin of no listed port."""
    by_base = {}
    for pin in pins:
        base, bit = split_name(pin)
        by_base.setdefault(base, []).append((bit, pin))
    missing = [base for base in by_base if base not in bases]
    if missing:
        sys.exit("place_objects: ports without a place: %s" % " ".join(sorted(missing)))
    result = []
    for base in bases:
        result += [pin for bit, pin in sorted(by_base.get(base, []))]
    return result


def track_positions(design, layer, axis):
    for track in design.tracks:
        if track["layer"] == layer and track["axis"] == axis:
            return track["start"], track["step"]
    sys.exit("place_objects: no %s tracks on %s" % (axis, layer))


def spread(design, pins, edge, start, end, layers):
    """Tcl lines that spread the pins evenly from start to end along one edge, taking the layers in turn."""
    x0, y0, x1, y1 = design.die
    axis = "X" if edge in ("south", "north") else "Y"
    grids = [track_positions(design, layer, axis) for layer in layers]
    pitch = (end - start) / len(pins)
    lines = []
    used = set()
    for index, pin in enumerate(pins):
        layer = layers[index % len(layers)]
        first, step = grids[index % len(layers)]
        along = start + pitch * (index + 0.5)
        track = round((along - first) / step)
        while (layer, track) in used:
            track += 1
        used.add((layer, track))
        along = first + track * step
        if edge == "south":
            location = (along, y0)
        elif edge == "north":
            location = (along, y1)
        elif edge == "west":
            location = (x0, along)
        else:
            location = (x1, along)
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -force_to_die_boundary"
                     % (pin, layer, location[0], location[1]))
    return lines


def tile(design):
    x0, y0, x1, y1 = design.die
    signal = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    pins = ordered(signal, TILE_PORTS)
    lines = ["# Tile pins: %d on the south edge, M3 and M5 in turn" % len(pins)]
    lines += spread(design, pins, "south", x0 + CORNER_SPACE, x1 - CORNER_SPACE, ["M5", "M3"])
    return lines


# Top ports by edge, in order along the edge (south to north, or west to east)
TOP_WEST = ["in_valid", "in_ready", "in_first", "in_data"]
TOP_EAST = ["out_valid", "out_ready", "out_first", "out_data"]
TOP_SOUTH = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
             "clk", "pclk", "rst_n", "presetn", "scan_en", "scan_in", "scan_out",
             "apb_prdata", "apb_pready", "apb_pslverr"]

# Site and track grid that macro origins keep to: 0.054 um sites, 0.036 and 0.048 um tracks, 0.27 um rows
GRID_X = 0.432
GRID_Y = 0.27

# Unmirrored macros sit on a multiple of both the row height and the M4 pitch, so that the top's M4 tracks meet
# their pins as the macro's own tracks do. On the row grid alone the memories' M4 pins fell between tracks, and
# the nearest track missed the north tiles' short M3 pins by 0.012 um. The south tiles are mirrored, and their
# pins meet the top's tracks at the row grid.
GRID_MACRO_Y = 2.16


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def read_settings(level):
    settings = {}
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings", level + ".tcl")
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            try:
                settings[match.group(1)] = float(match.group(2))
            except ValueError:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def top_plan(settings):
    """Tile columns and rows, strip and center gap of the top, in um. Channels round down to the grid."""
    width, height = settings["tile_width"], settings["tile_height"]
    pitch = math.floor((width + settings["channel"]) / GRID_X) * GRID_X
    center = math.floor((width + settings["center_channel"]) / GRID_X) * GRID_X
    first = snap(settings["margin_x"], GRID_X)
    columns = [round(first + column * pitch + (center - pitch if column >= 4 else 0), 4) for column in range(8)]
    south = snap(settings["margin_y"], GRID_Y)
    strip = (round(south + height, 4), round(south + height + settings["strip_height"], 4))
    north = round(math.floor(round(strip[1] / GRID_MACRO_Y, 6)) * GRID_MACRO_Y, 4)
    strip = (strip[0], north)
    die = (0.0, 0.0, round(columns[-1] + width + first, 4), round(north + height + south, 4))
    return {"columns": columns, "south": south, "north": north, "strip": strip, "die": die,
            "center_gap": (round(columns[3] + width, 4), columns[4])}


def find(design, pattern, master):
    """The one component whose name matches the pattern and whose master starts as given."""
    found = [name for name, component in design.components.items()
             if re.search(pattern, name) and component["master"].startswith(master)]
    if len(found) != 1:
        sys.exit("place_objects: %d instances of %s match %s" % (len(found), master, pattern))
    return found[0]


def macro(name, x, y, orient):
    return "place_macro -macro_name {%s} -location {%.4f %.4f} -orientation %s -exact" % (name, x, y, orient)


def keepout(x, y, width, height, margin):
    return "::keep_out %.4f %.4f %.4f %.4f" % (x - margin, y - margin, x + width + margin, y + height + margin)


def top(design):
    settings = read_settings("bic_top")
    plan = top_plan(settings)
    lines = ["source $::env(FLOW_DIR)/keep_out.tcl",
             "# Tiles: lanes 0 to 7 north in R0, lanes 8 to 15 south in MX, so tile i faces tile i + 8"]
    for lane in range(16):
        name = find(design, r"g_tile\[%d\]\.u_tile$" % lane, "bic_tile")
        column = lane % 8
        if lane < 8:
            lines.append(macro(name, plan["columns"][column], plan["north"], "R0"))
        else:
            lines.append(macro(name, plan["columns"][column], plan["south"], "MX"))

    # Memories on the strip's center line, pins west, each at the east side of its column
    sizes = read_lefs(os.environ["MACRO_LEFS"].split())
    sram_width, sram_height = sizes["fakeram7_64x256"]["size"]
    file_width, file_height = sizes["fakeregfile_64x64"]["size"]
    center = (plan["strip"][0] + plan["strip"][1]) / 2
    sram_y = snap(center - sram_height / 2, GRID_MACRO_Y)
    # The input stage at the west end writes both rx halves and the output stage at the east end reads both, so
    # the rx macros go next to the center and the tap macros to the ends.
    lines.append("# SRAMs: tap at the ends, rx next to the center, west half under columns 0 to 3")
    order = [("tap", 0, 0), ("tap", 1, 0), ("rx", 0, 0), ("rx", 1, 0),
             ("rx", 0, 1), ("rx", 1, 1), ("tap", 0, 1), ("tap", 1, 1)]
    for column, (kind, side, half) in enumerate(order):
        name = find(design, r"g_side\[%d\]\.g_half\[%d\]\.u_%s\." % (side, half, kind), "fakeram7_64x256")
        x = snap(plan["columns"][column] + settings["tile_width"] - sram_width, GRID_X)
        lines.append(macro(name, x, sram_y, "R0"))
        lines.append(keepout(x, sram_y, sram_width, sram_height, settings["memory_keepout"]))

    lines.append("# Decision register files back to back in the center gap, pins outward")
    gap_west = plan["center_gap"][0]
    gap_east = snap(plan["columns"][4] + settings["tile_width"] - sram_width, GRID_X)
    middle = (gap_west + gap_east) / 2
    file_y = snap(center - file_height / 2, GRID_MACRO_Y)
    file_x = snap(middle - file_width, GRID_X)
    lines.append(macro(find(design, r"g_side\[0\]\.u_dec\.", "fakeregfile_64x64"), file_x, file_y, "R0"))
    second_x = math.ceil((file_x + file_width) / GRID_X) * GRID_X
    lines.append(macro(find(design, r"g_side\[1\]\.u_dec\.", "fakeregfile_64x64"), second_x, file_y, "MY"))
    lines.append(keepout(file_x, file_y, second_x + file_width - file_x, file_height, settings["memory_keepout"]))

    # Pins
    signal = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    by_edge = {"west": [], "east": [], "south": []}
    for pin in signal:
        base = split_name(pin)[0]
        edge = "west" if base in TOP_WEST else "east" if base in TOP_EAST else "south"
        by_edge[edge].append(pin)
    strip_low, strip_high = plan["strip"]
    lines.append("# Stream pins within the strip's height, ports south")
    lines += spread(design, ordered(by_edge["west"], TOP_WEST), "west", strip_low + 1, strip_high - 1, ["M4", "M6"])
    lines += spread(design, ordered(by_edge["east"], TOP_EAST), "east", strip_low + 1, strip_high - 1, ["M4", "M6"])
    channel_low = plan["columns"][3] + settings["tile_width"]
    lines += spread(design, ordered(by_edge["south"], TOP_SOUTH), "south", channel_low + 0.5, plan["columns"][4] - 0.5, ["M5", "M7"])
    return lines


def outline(level):
    """The die as x0 y0 x1 y1 in um."""
    settings = read_settings(level)
    if level == "bic_top":
        return top_plan(settings)["die"]
    return (0.0, 0.0, settings["die_width"], settings["die_height"])


def main():
    if sys.argv[2] == "outline":
        print(" ".join("%.4f" % value for value in outline(sys.argv[1])))
        return
    level, def_path, tcl_path = sys.argv[1:4]
    design = Def(def_path)
    handlers = {"bic_tile": tile, "bic_top": top}
    if level not in handlers:
        sys.exit("place_objects: no floorplan for %s" % level)
    lines = handlers[level](design)
    with open(tcl_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
