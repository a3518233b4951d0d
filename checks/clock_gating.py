"""Share of flops behind a clock gate, from a level's netlist; at the top the tiles' flops count too."""

import argparse
import re
import sys

import netlist

TARGET = 0.95
FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def clock_source(graph, net, depth=0):
    """What drives a clock net, through buffers and inverters: ('gate', name), ('port', name) or ('other', cell)."""
    if depth > 64:
        return ("other", "a buffer loop")
    drivers = graph.drivers.get(net, [])
    if len(drivers) != 1:
        return ("other", "%d drivers of %s" % (len(drivers), net))
    inst, pin = drivers[0]
    if inst == "PORT":
        return ("port", pin)
    if inst == "ASSIGN":
        return clock_source(graph, pin, depth + 1)
    cell = graph.cells[inst]
    if GATE.match(cell):
        return ("gate", inst)
    if PASS_THROUGH.match(cell):
        return clock_source(graph, graph.pin_net[(inst, "A")], depth + 1)
    return ("other", cell)


def count(graph):
    flops, gated, sources = 0, 0, {}
    for name, cell in graph.cells.items():
        if not FLOP.match(cell):
            continue
        net = graph.pin_net.get((name, "CLK"))
        if net is None:
            raise netlist.NetlistError("flop %s has no clock" % name)
        kind, source = clock_source(graph, net)
        flops += 1
        if kind == "gate":
            gated += 1
        else:
            key = "%s %s" % (kind, source)
            sources[key] = sources.get(key, 0) + 1
    return flops, gated, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--tile", help="the tile's netlist, for the top")
    arguments = parser.parse_args()
    name = "clock_gating_" + arguments.level
    try:
        design = netlist.Netlist([arguments.netlist])
        graph = netlist.Graph(design, arguments.level)
        flops, gated, sources = count(graph)
        print("%s own flops: %d, %d gated" % (arguments.level, flops, gated))
        for key, number in sorted(sources.items(), key=lambda item: -item[1]):
            print("  ungated, clock from %s: %d" % (key, number))

        tiles = [inst for inst, cell in graph.cells.items() if cell == "bic_tile"]
        if tiles:
            if not arguments.tile:
                netlist.fail(name, "%d tiles in the netlist and no tile netlist given" % len(tiles))
            tile_graph = netlist.Graph(netlist.Netlist([arguments.tile]), "bic_tile")
            tile_flops, tile_gated, tile_sources = count(tile_graph)
            if tile_flops == 0:
                netlist.fail(name, "no flops in the tile netlist")
            print("bic_tile flops: %d, %d gated" % (tile_flops, tile_gated))
            for key, number in sorted(tile_sources.items(), key=lambda item: -item[1]):
                print("  ungated in the tile, clock from %s: %d" % (key, number))
            for inst in tiles:
                kind, source = clock_source(graph, graph.pin_net[(inst, "clk")])
                flops += tile_flops
                # A gate in front of a tile's clock pin gates every flop inside it
                gated += tile_flops if kind == "gate" else tile_gated
            print("%d tiles, flops of both levels: %d, %d gated" % (len(tiles), flops, gated))
        elif arguments.tile:
            netlist.fail(name, "a tile netlist was given, and %s has no tile" % arguments.level)
    except netlist.NetlistError as error:
        netlist.fail(name, str(error))

    if flops == 0:
        netlist.fail(name, "no flops in %s" % arguments.netlist)
    share = gated / flops
    print("FIGURE gated_flops_pct_%s %.2f" % (arguments.level, 100 * share))
    if share < TARGET:
        print("FAIL %s: %.2f%% of %d flops gated, target at least %.0f%%" % (name, 100 * share, flops, 100 * TARGET))
        sys.exit(1)
    print("PASS %s: %.2f%% of %d flops gated, target at least %.0f%%" % (name, 100 * share, flops, 100 * TARGET))


if __name__ == "__main__":
    main()
