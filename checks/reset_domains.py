"""Reset-domain crossings in a level's synthesized netlist: each clock domain may see only its own reset pin."""

import argparse
import fnmatch
import gzip
import re

import netlist

LISTED = 20

LIBERTY = re.compile(
    r"^\s*(cell|pin|bus|ff|latch)\s*\(([^)]*)\)"
    r"|^\s*(direction|clock|clocked_on|next_state|clear|preset|enable|data_in"
    r"|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin)\s*:\s*(\"[^\"]*\"|[^;\s]+)",
    re.M)
NAME = re.compile(r"[A-Za-z_][\w\[\]]*")


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.directions = {}
        self.clocks = set()
        self.sync = set()
        self.asynchronous = set()
        self.gate = False
        self.storage = None

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[")[0])

    def inputs(self):
        return [pin for pin, kind in self.directions.items() if kind == "input"]

    def outputs(self):
        return [pin for pin, kind in self.directions.items() if kind == "output"]

    @property
    def kind(self):
        if self.macro:
            return "macro"
        if self.gate:
            return "gate"
        return self.storage or "logic"


def read_liberty(paths, macro, cells):
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise netlist.NetlistError("cannot read %s: %s" % (path, error))
        cell = pin = None
        for match in LIBERTY.finditer(text):
            group, name, key, value = match.groups()
            if group == "cell":
                cell = Cell(name.strip().strip('"'), macro)
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            if group in ("pin", "bus"):
                pin = [part.strip().strip('"') for part in name.split(",")]
                continue
            if group in ("ff", "latch"):
                cell.storage = "flop" if group == "ff" else "latch"
                continue
            value = value.strip('"')
            if key == "direction" and pin:
                for each in pin:
                    cell.directions[each] = value
            elif key == "clock" and pin and value == "true" and cell.macro:
                cell.clocks.update(pin)
            elif key in ("clocked_on", "enable"):
                cell.clocks.update(NAME.findall(value))
            elif key in ("next_state", "data_in"):
                cell.sync.update(NAME.findall(value))
            elif key in ("clear", "preset"):
                cell.asynchronous.update(NAME.findall(value))
            elif key == "clock_gate_clock_pin" and pin and value == "true":
                cell.gate = True
                cell.clocks.update(pin)
            elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and pin and value == "true":
                cell.sync.update(pin)
        if cell is None:
            raise netlist.NetlistError("no cell in %s" % path)

    # Every input of a register or clock gate must have a role, or the cell can't be judged
    for cell in cells.values():
        if cell.kind in ("flop", "latch", "gate"):
            loose = set(cell.inputs()) - cell.clocks - cell.sync - cell.asynchronous
            if loose:
                raise netlist.NetlistError("%s: input %s is neither clock, data nor set/reset in the Liberty"
                                           % (cell.name, ", ".join(sorted(loose))))


def register_name(instance):
    """The RTL name of a register: the instance name without the suffix that synthesis appends."""
    return instance.split("$")[0]


def matches(instance, pattern):
    return fnmatch.fnmatchcase(instance, pattern) or fnmatch.fnmatchcase(register_name(instance), pattern)


class Design:
    def __init__(self, graph, cells):
        self.graph = graph
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for instance, cell_name in graph.cells.items():
            if cell_name not in cells:
                raise netlist.NetlistError("cell %s of %s is in no Liberty" % (cell_name, instance))
            self.cells[instance] = cells[cell_name]
            self.pins[instance] = {}
        for (instance, pin), net in graph.pin_net.items():
            cell = self.cells[instance]
            direction = cell.direction(pin)
            if direction is None:
                raise netlist.NetlistError("%s (%s) has no pin %s in the Liberty" % (instance, cell.name, pin))
            self.pins[instance][pin] = net
            if direction == "output":
                self.drivers.setdefault(net, []).append((instance, pin))
            elif direction == "input":
                self.loads.setdefault(net, []).append((instance, pin))
            else:
                raise netlist.NetlistError("%s pin %s is %s" % (instance, pin, direction))
        module = graph.module
        for port, kind in module.ports.items():
            if kind == "inout":
                raise netlist.NetlistError("inout port %s" % port)
            for net in module.expand(port):
                if kind == "input":
                    self.drivers.setdefault(net, []).append(("PORT", net))
        for left, right in module.assigns:
            self.drivers.setdefault(left, []).append(("ASSIGN", right))
            self.loads.setdefault(right, []).append(("ASSIGN", left))

        # Every loaded net needs exactly one driver, since its taint is read from there
        for net in self.loads:
            count = len(self.drivers.get(net, []))
            if count != 1 and not net.startswith("1'b"):
                raise netlist.NetlistError("net %s has %d drivers" % (net, count))

    def output_nets(self, instance):
        return [net for pin, net in self.pins[instance].items() if self.cells[instance].direction(pin) == "output"]

    def taint(self, sources, quiet=()):
        """Reset pins carried by each net; the instances in quiet carry nothing."""
        taint = {}
        queue = []

        def carry(net, mask):
            if mask & ~taint.get(net, 0):
                taint[net] = taint.get(net, 0) | mask
                queue.append(net)

        for net, mask in sources.items():
            carry(net, mask)
        while queue:
            net = queue.pop()
            mask = taint[net]
            for instance, pin in self.loads.get(net, []):
                if instance == "PORT":
                    continue
                if instance == "ASSIGN":
                    carry(pin, mask)
                    continue
                if instance in quiet:
                    continue
                cell = self.cells[instance]
                kind = cell.kind
                # A latch passes its data while open, so its output carries that too
                passes = (kind == "logic"
                          or (kind in ("flop", "latch") and pin in cell.asynchronous)
                          or (kind == "latch" and pin in cell.sync))
                if passes:
                    for output in self.output_nets(instance):
                        carry(output, mask)
        return taint

    def clock_source(self, net, seen=None):
        """The port that clocks a net, through buffers, inverters and clock gates, or what stops the trace."""
        seen = seen or set()
        if net in seen:
            return None, "a loop at %s" % net
        seen.add(net)
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None, "%d drivers of %s" % (len(drivers), net)
        instance, pin = drivers[0]
        if instance == "PORT":
            return pin, None
        if instance == "ASSIGN":
            return self.clock_source(pin, seen)
        cell = self.cells[instance]
        if cell.kind == "gate":
            clocks = sorted(cell.clocks)
            return self.clock_source(self.pins[instance][clocks[0]], seen)
        if cell.kind == "logic" and len(cell.inputs()) == 1 and len(cell.outputs()) == 1:
            return self.clock_source(self.pins[instance][cell.inputs()[0]], seen)
        return None, "%s %s" % (cell.name, instance)


def plural(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "es" if word.endswith("ch") else "s")


def describe(mask, pins):
    return "{%s}" % ", ".join(pin for index, pin in enumerate(pins) if mask & (1 << index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="the standard cells")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="tiles and memories")
    parser.add_argument("--domain", action="append", required=True, metavar="CLOCK=RESET",
                        help="a clock port and the reset pin that its domain owns")
    parser.add_argument("--synchronizer", action="append", default=[], metavar="PATTERN",
                        help="stages of a reset synchronizer that takes another domain's pin")
    parser.add_argument("--sampler", action="append", default=[], metavar="PATTERN",
                        help="a flop that samples such a synchronizer on its own clock")
    arguments = parser.parse_args()
    name = "reset_domains_" + arguments.level

    owners = {}
    resets = []
    for pair in arguments.domain:
        clock, _, reset = pair.partition("=")
        if not clock or not reset or clock in owners or reset in resets:
            netlist.fail(name, "domain %s is not CLOCK=RESET, or repeats a clock or reset" % pair)
        owners[clock] = len(resets)
        resets.append(reset)

    try:
        cells = {}
        read_liberty(arguments.liberty, False, cells)
        read_liberty(arguments.macro_liberty, True, cells)
        graph = netlist.Graph(netlist.Netlist([arguments.netlist]), arguments.level)
        design = Design(graph, cells)
    except netlist.NetlistError as error:
        netlist.fail(name, str(error))

    ports = graph.module.ports
    for port in list(owners) + resets:
        if ports.get(port) != "input":
            netlist.fail(name, "%s has no input port %s" % (arguments.level, port))

    problems = []
    listed = {}
    for pattern in arguments.synchronizer + arguments.sampler:
        listed[pattern] = [instance for instance, cell in design.cells.items()
                           if cell.kind == "flop" and matches(instance, pattern)]
        if not listed[pattern]:
            problems.append("listed %s matches no flop" % pattern)
    synchronizers = {instance for pattern in arguments.synchronizer for instance in listed[pattern]}
    samplers = {instance for pattern in arguments.sampler for instance in listed[pattern]}

    # Taint from the reset pins. The synchronizer stages are judged a second time with the other stages quiet, so
    # that only what enters the synchronizer from outside counts against it.
    sources = {reset: 1 << index for index, reset in enumerate(resets)}
    taint = design.taint(sources)
    taint_outside = design.taint(sources, quiet=synchronizers)

    # Domain of every register, clock gate and macro
    domains = {}
    unjudged = []
    for instance, cell in sorted(design.cells.items()):
        if cell.kind == "logic":
            continue
        found = set()
        for clock in sorted(cell.clocks):
            net = design.pins[instance].get(clock)
            source, stop = design.clock_source(net) if net else (None, "%s unconnected" % clock)
            if source not in owners:
                unjudged.append("%s (%s): clock %s from %s" % (instance, cell.name, clock, stop or "port " + source))
            else:
                found.add(source)
        if not cell.clocks:
            unjudged.append("%s (%s): no clock pin" % (instance, cell.name))
        elif len(found) > 1:
            unjudged.append("%s (%s): clocked from %s" % (instance, cell.name, " and ".join(sorted(found))))
        elif found:
            domains[instance] = found.pop()

    # Violations
    violations = {}
    allowed = {}
    for instance, domain in domains.items():
        cell = design.cells[instance]
        foreign = ((1 << len(resets)) - 1) & ~(1 << owners[domain])
        if cell.kind == "macro":
            judged = [(pin, "c") for pin in design.pins[instance]
                      if cell.direction(pin) == "input" and pin not in cell.clocks]
        else:
            judged = [(pin, "a" if pin in cell.asynchronous else "b")
                      for pin in design.pins[instance] if pin in cell.asynchronous or pin in cell.sync]
        for pin, rule in judged:
            net = design.pins[instance][pin]
            if (rule == "a" and instance in synchronizers) or (rule == "b" and instance in samplers):
                allowed[instance] = allowed.get(instance, 0) | (taint.get(net, 0) & foreign)
                continue
            carried = (taint_outside if instance in synchronizers else taint).get(net, 0) & foreign
            if carried:
                entry = violations.setdefault(instance, {"domain": domain, "rules": set(), "pins": {}})
                entry["rules"].add(rule)
                entry["pins"][pin] = entry["pins"].get(pin, 0) | carried

    kinds = {}
    for instance in domains:
        key = (design.cells[instance].kind.replace("gate", "clock gate"), domains[instance])
        kinds[key] = kinds.get(key, 0) + 1
    for domain in owners:
        print("domain %s (owns %s): %s" % (domain, resets[owners[domain]], ", ".join(
            plural(kinds.get((kind, domain), 0), kind) for kind in ("flop", "latch", "clock gate", "macro"))))
    for pattern in arguments.synchronizer + arguments.sampler:
        what = "reset synchronizer" if pattern in arguments.synchronizer else "sampling stage"
        mask = 0
        for instance in listed[pattern]:
            mask |= allowed.get(instance, 0)
        print("%s %s: %s, allowed to take %s" % (what, pattern, plural(len(listed[pattern]), "flop"),
                                                 describe(mask, resets)))
        # A listed flop that takes no other domain's pin is on the wrong clock or names the wrong cell
        idle = [instance for instance in listed[pattern] if not allowed.get(instance)]
        if idle:
            problems.append("listed %s takes no other domain's pin at %s" % (pattern, ", ".join(sorted(idle)[:4])))

    # One line a register, its bits together, shared between the domains
    registers = {}
    for instance, entry in violations.items():
        key = (entry["domain"], re.sub(r"\[\d+\]$", "[*]", register_name(instance)))
        line = registers.setdefault(key, {"count": 0, "rules": set(), "pins": {}})
        line["count"] += 1
        line["rules"] |= entry["rules"]
        for pin, mask in entry["pins"].items():
            line["pins"][pin] = line["pins"].get(pin, 0) | mask
    print("FIGURE reset_domain_violations %d" % len(violations))
    order = sorted(registers, key=lambda key: (key[0], min(registers[key]["rules"]), key[1]))
    by_domain = {}
    for key in order:
        by_domain.setdefault(key[0], []).append(key)
    share = LISTED // max(len(by_domain), 1)
    for domain, keys in sorted(by_domain.items()):
        for key in keys[:share]:
            line = registers[key]
            pins = ", ".join("%s carries %s" % (pin, describe(mask, resets)) for pin, mask in sorted(line["pins"].items()))
            print("  %s (%s) %s%s: %s" % (domain, "".join(sorted(line["rules"])), key[1],
                                          " %d bits" % line["count"] if line["count"] > 1 else "", pins))
        if len(keys) > share:
            print("  %s: %s more" % (domain, plural(len(keys) - share, "register")))

    for text in unjudged[:LISTED]:
        print("  not judged: %s" % text)
    if unjudged:
        problems.append("%s not clocked from exactly one of %s" % (plural(len(unjudged), "cell"), ", ".join(owners)))
    if violations:
        problems.insert(0, "%s in %s" % (plural(len(violations), "violating cell"), plural(len(registers), "register")))
    if problems:
        netlist.fail(name, "; ".join(problems))
    print("PASS %s: %d registers, clock gates and macros, none sees the other domain's reset pin"
          % (name, len(domains)))


if __name__ == "__main__":
    main()
