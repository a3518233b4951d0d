"""Reader of flat gate-level Verilog: modules, ports, instances and their bit-level connections."""

import re
import sys

TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,:;#=]")

# Output pins of the kit's cells
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def expand(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            try:
                text = open(path).read()
            except OSError as error:
                raise NetlistError("cannot read %s: %s" % (path, error))
            self.parse(strip_comments(text), path)
        if not self.modules:
            raise NetlistError("no module in %s" % " ".join(paths))

    def parse(self, text, path):
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            if tokens[position] == "endmodule":
                module = None
                position += 1
                continue
            end = position
            depth = 0
            while end < len(tokens) and not (tokens[end] == ";" and depth == 0):
                if tokens[end] in "({":
                    depth += 1
                elif tokens[end] in ")}":
                    depth -= 1
                end += 1
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(plain(statement[1]))
                module.port_order = [plain(token) for token in statement[2:] if token not in "(),"]
                self.modules[module.name] = module
            elif module is None:
                raise NetlistError("%s: text outside a module: %s" % (path, " ".join(statement[:6])))
            elif head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declare(module, statement)
            elif head == "assign":
                equal = statement.index("=")
                left = self.bits(module, statement[1:equal])
                right = self.bits(module, statement[equal + 1:])
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits from %d" % (path, len(left), len(right)))
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, statement, path)
        if module is not None:
            raise NetlistError("%s: module %s has no end" % (path, module.name))

    def declare(self, module, statement):
        kind = statement[0]
        rest = statement[1:]
        if rest and rest[0] in ("wire", "reg", "logic", "signed"):
            rest = rest[1:]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            width = (int(rest[1]), int(rest[3]))
            rest = rest[close + 1:]
        for token in rest:
            if token == ",":
                continue
            name = plain(token)
            if width is not None:
                module.vectors[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind

    def bits(self, module, tokens):
        """Bits of an expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            inner = tokens[1:-1]
            parts, depth, current = [], 0, []
            for token in inner:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token in "({[" and 1 or 0
                depth -= token in ")}]" and 1 or 0
                current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(module, part)]
        if "'" in tokens[0]:
            return constant_bits(tokens[0])
        name = plain(tokens[0])
        if len(tokens) == 1:
            return module.expand(name)
        if tokens[1] == "[" and tokens[3] == "]":
            return ["%s[%s]" % (name, tokens[2])]
        if tokens[1] == "[" and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        raise NetlistError("unread expression in %s: %s" % (module.name, " ".join(tokens)))

    def instance(self, module, statement, path):
        cell = plain(statement[0])
        rest = statement[1:]
        if rest and rest[0] == "#":
            depth = 0
            for index, token in enumerate(rest[1:], 1):
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        if len(rest) < 3 or rest[1] != "(":
            raise NetlistError("%s: unread statement in %s: %s" % (path, module.name, " ".join(statement[:8])))
        name = plain(rest[0])
        body = rest[2:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != ".":
                raise NetlistError("%s: %s %s has an unnamed connection" % (path, cell, name))
            pin = plain(body[index + 1])
            depth = 0
            close = index + 2
            while True:
                depth += body[close] == "("
                depth -= body[close] == ")"
                if depth == 0:
                    break
                close += 1
            pins[pin] = self.bits(module, body[index + 3:close])
            index = close + 1
        module.instances.append((cell, name, pins))


class Graph:
    """Drivers and loads of every net of one module, with the pins of instances split into bits."""

    def __init__(self, netlist, top):
        if top not in netlist.modules:
            raise NetlistError("no module %s" % top)
        self.netlist = netlist
        self.module = module = netlist.modules[top]
        self.cells = {}
        self.pin_net = {}
        self.loads = {}
        self.drivers = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            for pin, nets in pins.items():
                names = self.pin_bits(cell, pin, len(nets))
                for pin_bit, net in zip(names, nets):
                    self.pin_net[(name, pin_bit)] = net
                    if self.is_output(cell, pin):
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for port, kind in module.ports.items():
            for net in module.expand(port):
                if kind == "input":
                    self.drivers.setdefault(net, []).append(("PORT", net))
                else:
                    self.loads.setdefault(net, []).append(("PORT", net))
        for left, right in module.assigns:
            self.drivers.setdefault(left, []).append(("ASSIGN", right))
            self.loads.setdefault(right, []).append(("ASSIGN", left))

    def pin_bits(self, cell, pin, width):
        child = self.netlist.modules.get(cell)
        if child is not None and pin in child.vectors:
            return child.expand(pin)
        if width != 1:
            msb = width - 1
            return ["%s[%d]" % (pin, index) for index in range(msb, -1, -1)]
        return [pin]

    def is_output(self, cell, pin):
        child = self.netlist.modules.get(cell)
        if child is not None:
            return child.ports.get(pin) == "output"
        return pin in CELL_OUTPUTS or (cell.startswith("fake") and pin.startswith("rd_out"))


def fail(name, reason):
    print("FAIL %s: %s" % (name, reason))
    sys.exit(1)
