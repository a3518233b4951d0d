"""Scan shift simulation of one level through every chain."""

import argparse
import json
import os
import random
import re
import sys

import netlist

MARGIN_CYCLES = 256
MINIMUM_COMPARED = 128


def chain_stops(graph, net, parity, seen):
    """Scan inputs, block scan inputs and scan outputs reached from a net through buffers and inverters."""
    stops = []
    for inst, pin in graph.loads.get(net, []):
        if inst == "PORT":
            if pin.startswith("scan_out["):
                stops.append(("out", pin, parity))
            continue
        if inst == "ASSIGN":
            stops += chain_stops(graph, pin, parity, seen)
            continue
        cell = graph.cells[inst]
        if cell.startswith("SDFH") and pin == "SI":
            stops.append(("flop", inst, parity))
        elif cell in graph.netlist.modules and pin.startswith("scan_in["):
            stops.append(("block", (inst, pin), parity))
        elif re.match(r"(BUF|HB|INV)", cell) and pin == "A" and inst not in seen:
            seen.add(inst)
            output = graph.pin_net.get((inst, "Y"))
            if output is not None:
                stops += chain_stops(graph, output, parity ^ cell.startswith("INV"), seen)
    return stops


def trace_chains(graph, blocks):
    """Per chain: flops, inversions and blocks passed, from scan_in[c] to scan_out[c]."""
    inputs = sorted(int(net[8:-1]) for net in graph.module.expand("scan_in"))
    chains = []
    covered = set()
    for chain in inputs:
        net = "scan_in[%d]" % chain
        length, parity, passed = 0, 0, []
        while True:
            stops = chain_stops(graph, net, 0, set())
            if len(stops) != 1:
                raise netlist.NetlistError("chain %d after %d flops reaches %d scan inputs (%s)" % (
                    chain, length, len(stops), " ".join(str(stop[1]) for stop in stops[:4])))
            kind, where, inversions = stops[0]
            parity ^= inversions
            if kind == "out":
                if where != "scan_out[%d]" % chain:
                    raise netlist.NetlistError("chain %d ends at %s" % (chain, where))
                break
            if kind == "flop":
                if where in covered:
                    raise netlist.NetlistError("chain %d loops at %s" % (chain, where))
                covered.add(where)
                length += 1
                parity ^= 1
                net = graph.pin_net.get((where, "QN"))
            else:
                inst, pin = where
                inner = int(pin[8:-1])
                block = blocks[graph.cells[inst]][inner]
                length += block["length"]
                parity ^= block["parity"]
                passed.append("%s:%d" % (inst, inner))
                net = graph.pin_net.get((inst, "scan_out[%d]" % inner))
            if net is None:
                raise netlist.NetlistError("chain %d stops at an unconnected output after %d flops" % (chain, length))
        chains.append({"chain": chain, "length": length, "parity": parity, "blocks": passed})
    scan_flops = {name for name, cell in graph.cells.items() if cell.startswith("SDFH")}
    outside = scan_flops - covered
    if outside:
        raise netlist.NetlistError("%d scan flops in no chain, such as %s" % (len(outside), sorted(outside)[0]))
    return chains


def wrapper(module, chains):
    lines = ["module scan_dut (", "  input  logic clock,", "  input  logic [%d:0] scan_input," % (chains - 1),
             "  output logic [%d:0] scan_output" % (chains - 1), ");", "", "  %s dut (" % module.name]
    connections = []
    for port in module.port_order:
        kind = module.ports[port]
        if port in ("clk", "pclk"):
            value = "clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_input"
        elif port == "scan_out":
            value = "scan_output"
        elif port in ("rst_n", "presetn"):
            value = "1'b1"
        elif kind == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def prepare(arguments):
    files = [arguments.netlist] + ([arguments.tile] if arguments.tile else [])
    design = netlist.Netlist(files)
    blocks = {}
    if arguments.tile:
        tile = netlist.Graph(design, "bic_tile")
        blocks["bic_tile"] = {entry["chain"]: entry for entry in trace_chains(tile, {})}
    graph = netlist.Graph(design, arguments.level)
    chains = trace_chains(graph, blocks)

    out = arguments.out
    os.makedirs(out, exist_ok=True)
    cycles = max(entry["length"] for entry in chains) + MARGIN_CYCLES
    generator = random.Random(arguments.seed)
    with open(os.path.join(out, "pattern.txt"), "w") as handle:
        for _ in range(cycles):
            handle.write("".join(str(generator.getrandbits(1)) for _ in chains) + "\n")
    with open(os.path.join(out, "scan_dut.sv"), "w") as handle:
        handle.write(wrapper(graph.module, len(chains)))
    here = os.path.dirname(os.path.abspath(__file__))
    bench = os.path.join(os.path.dirname(here), "tests", "scan", "scan_shift_tb.sv")
    with open(os.path.join(out, "sim.f"), "w") as handle:
        handle.write("+define+SCAN_CHAINS=%d\n+define+SCAN_CYCLES=%d\n+define+SCAN_PATTERN=\\\"%s\\\"\n" % (
            len(chains), cycles, os.path.abspath(os.path.join(out, "pattern.txt"))))
        for path in arguments.models + files:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(os.path.join(out, "scan_dut.sv")) + "\n" + bench + "\n")
    json.dump({"level": arguments.level, "netlists": [os.path.abspath(path) for path in files],
               "cycles": cycles, "chains": chains}, open(os.path.join(out, "chains.json"), "w"), indent=1)
    for entry in chains:
        print("chain %d: %d flops, %s, %d blocks" % (entry["chain"], entry["length"],
                                                  "inverting" if entry["parity"] else "not inverting", len(entry["blocks"])))


def judge(arguments):
    name = "scan_" + arguments.level
    out = arguments.out
    try:
        setup = json.load(open(os.path.join(out, "chains.json")))
        pattern = [line.strip() for line in open(os.path.join(out, "pattern.txt")) if line.strip()]
        log = open(arguments.log).read().splitlines()
    except OSError as error:
        netlist.fail(name, "missing input: %s" % error)
    exits = [line for line in log if line.startswith("SIM_EXIT ")]
    if exits != ["SIM_EXIT 0"]:
        netlist.fail(name, "the simulation did not end cleanly (%s)" % (exits[-1] if exits else "no exit status"))
    if "SHIFT END" not in log:
        netlist.fail(name, "the bench stopped before the last cycle")
    chains = setup["chains"]
    width = len(chains)
    observed = {}
    for line in log:
        match = re.match(r"SHIFT (\d+) ([01xXzZ]+)$", line)
        if match:
            if len(match.group(2)) != width:
                netlist.fail(name, "unread line: %s" % line)
            observed[int(match.group(1))] = match.group(2).lower()
    cycles = setup["cycles"]
    if sorted(observed) != list(range(cycles + 1)):
        netlist.fail(name, "%d of %d cycles printed" % (len(observed), cycles + 1))

    failing = 0
    print("%-6s %8s %8s %12s %9s %7s  %s" % ("chain", "flops", "inverts", "first known", "compared", "wrong", "result"))
    for entry in chains:
        bit = width - 1 - entry["chain"]
        sent = [int(pattern[cycle][bit]) for cycle in range(cycles)]
        seen = [observed[cycle][bit] for cycle in range(cycles + 1)]
        length, parity = entry["length"], entry["parity"]
        compared = cycles + 1 - length
        wrong = sum(1 for cycle in range(length, cycles + 1) if seen[cycle] != str(sent[cycle - length] ^ parity))
        # From the all-X start the output turns known exactly when the first pattern bit arrives
        known = next((cycle for cycle in range(cycles + 1) if seen[cycle] in "01"), None)
        result = "intact"
        if compared < MINIMUM_COMPARED or wrong or known != length:
            failing += 1
            result = "broken"
        print("%-6d %8d %8s %12s %9d %7d  %s" % (entry["chain"], length, "yes" if parity else "no", known, compared, wrong, result))
        print("FIGURE scan_chain_%d_flops_%s %d" % (entry["chain"], arguments.level, length))
    print("FIGURE scan_failing_chains_%s %d" % (arguments.level, failing))
    print("FIGURE scan_flops_shifted_%s %d" % (arguments.level, sum(entry["length"] for entry in chains)))
    if failing:
        print("FAIL %s: %d of %d chains did not pass the pattern" % (name, failing, width))
        sys.exit(1)
    print("PASS %s: %d chains, every pattern bit arrived at its traced length and polarity" % (name, width))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("level")
    first.add_argument("netlist")
    first.add_argument("--tile", help="the tile's netlist, for the top")
    first.add_argument("--models", nargs="*", default=[])
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)
    second = commands.add_parser("judge")
    second.add_argument("level")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
        else:
            judge(arguments)
    except netlist.NetlistError as error:
        netlist.fail("scan_" + arguments.level, str(error))


if __name__ == "__main__":
    main()
