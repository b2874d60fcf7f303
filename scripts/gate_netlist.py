"""Gate netlist reader"""

import re


class NetlistError(Exception):
    pass


# Liberty

class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.scan_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.capacitance = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    @property
    def buffer(self):
        inputs, outputs = self.inputs, self.outputs
        return (not self.sequential and len(inputs) == 1 and len(outputs) == 1
                and self.function.get(outputs[0]) == inputs[0])


LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
STATE_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, cells=None):
    """Cells of Liberty files by name, with pin directions, functions and roles"""
    cells = {} if cells is None else cells
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).split(",")[0].strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, LibraryCell(name))
                    elif cell and kind in ("pin", "bus") and stack[-2] in ("cell", "test_cell"):
                        pin = name
                    elif cell and kind in STATE_GROUPS and len(stack) == 3:
                        cell.sequential = True
                else:
                    attribute = LIBERTY_ATTRIBUTE.match(line)
                    if attribute and cell:
                        key, value = attribute.groups()
                        value = value.strip()
                        in_test = "test_cell" in stack
                        if key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif pin and key == "direction" and not in_test and stack[-1] in ("pin", "bus"):
                            cell.direction[pin] = value
                        elif pin and key == "function" and not in_test and stack[-1] in ("pin", "bus"):
                            cell.function[pin] = value
                        elif pin and key == "capacitance" and not in_test and stack[-1] in ("pin", "bus"):
                            cell.capacitance[pin] = float(value)
                        elif pin and key == "clock" and value == "true" and not in_test:
                            cell.clock_pins.add(pin)
                        elif pin and key == "signal_type" and in_test and value in ("test_scan_in", "test_scan_enable"):
                            cell.scan_pins.add(pin)
                        elif pin and key == "clock_gate_test_pin" and value == "true":
                            cell.scan_pins.add(pin)
                # Close groups, counting braces after the group's own opening
                opened = line.count("{") - (1 if group else 0)
                closed = line.count("}")
                stack.extend(["?"] * max(opened, 0))
                for _ in range(closed):
                    kind = stack.pop() if stack else None
                    if kind in ("pin", "bus"):
                        pin = None
                    elif kind == "cell":
                        cell = None
    # A clock gate latches its enable, but it is no register of the design
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = False
    return cells


# Verilog

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: instances, their pin connections, and the nets between them"""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.masters = {}
        self.pins = {}
        self.aliases = {}
        self.drivers = {}
        self.loads = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def instances_of(self, master):
        return [instance for instance, name in self.masters.items() if name == master]


def _tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        if match.lastgroup != "space":
            yield match.lastgroup, match.group()


class _Parser:
    def __init__(self, text):
        self.items = list(_tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of the netlist")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r} but found {value!r} at token {self.position}")
        self.position += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name but found {value!r} at token {self.position}")
        return unescape(value)

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def bits(self, netlist):
        """A connection as bit names, most significant first"""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.bits(netlist))
                if self.take()[1] == "}":
                    return bits
        kind, value = self.take()
        if kind == "number":
            size, _, digits = value.partition("'")
            width = int(size) if digits and size else 1
            if digits:
                base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
                number = int(digits[1:].replace("_", ""), base)
            else:
                number = int(value)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"bad connection at {value!r}, token {self.position}")
        name = unescape(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return netlist.bits(name)


def read_verilog(path, top=None):
    """The named module of a structural netlist, or its last module"""
    parser = _Parser(open(path).read())
    found = None
    while parser.peek() is not None:
        if parser.take()[1] != "module":
            continue
        netlist = Netlist(parser.name())
        _module_body(parser, netlist)
        if top is None or netlist.name == top:
            found = netlist
    if found is None:
        raise NetlistError(f"{path}: no module {top or ''}".rstrip())
    return found


def _module_body(parser, netlist):
    # Skip the port list, the declarations give the directions
    while parser.take()[1] != ";":
        pass
    while True:
        word = parser.peek()
        if word is None:
            raise NetlistError(f"module {netlist.name} has no endmodule")
        if word == "endmodule":
            parser.take()
            return
        if word in DECLARATIONS:
            parser.take()
            span = parser.range() if parser.peek() == "[" else None
            while True:
                name = parser.name()
                if span:
                    netlist.ranges[name] = span
                if word in ("input", "output", "inout"):
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = word
                if parser.take()[1] == ";":
                    break
        elif word == "assign":
            parser.take()
            left = parser.bits(netlist)
            parser.take("=")
            right = parser.bits(netlist)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {netlist.name}")
            for target, source in zip(left, right):
                if target != source:
                    netlist.aliases[target] = source
        else:
            master = parser.name()
            if parser.peek() == "#":
                raise NetlistError(f"parameters on {master} in a gate netlist")
            instance = parser.name()
            pins = {}
            parser.take("(")
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.name()
                parser.take("(")
                bits = parser.bits(netlist) if parser.peek() != ")" else []
                parser.take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            netlist.masters[instance] = master
            netlist.pins[instance] = pins


def connect(netlist, cells):
    """Fill in the driver and the loads of every net from the cells' pin directions"""
    unknown = sorted({master for master in netlist.masters.values() if master not in cells})
    if unknown:
        raise NetlistError(f"no Liberty for {', '.join(unknown[:5])}" + (" and more" if len(unknown) > 5 else ""))
    for port, direction in netlist.ports.items():
        net = netlist.net(port)
        if direction == "input":
            netlist.drivers[net] = ("", port)
        else:
            netlist.loads.setdefault(net, []).append(("", port))
    for instance, pins in netlist.pins.items():
        cell = cells[netlist.masters[instance]]
        for pin, bit in pins.items():
            net = netlist.net(bit)
            pins[pin] = net
            direction = cell.direction.get(pin.split("[")[0])
            if direction == "output":
                if net in netlist.drivers and not net.startswith("1'b"):
                    other = netlist.drivers[net]
                    raise NetlistError(f"net {net} has two drivers, {other[0]}/{other[1]} and {instance}/{pin}")
                netlist.drivers[net] = (instance, pin)
            elif direction in ("input", "inout"):
                netlist.loads.setdefault(net, []).append((instance, pin))
            else:
                raise NetlistError(f"pin {pin} of {netlist.masters[instance]} has no direction in Liberty")


def base_pin(pin):
    return pin.split("[")[0]


def register_group(instance):
    """A register's name without its bit index and the synthesis suffix"""
    name = re.sub(r"\$\w+$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


def fanout(netlist, cells, nets):
    """Sequential, clock gate and port pins that the nets reach through combinational cells"""
    reached = set()
    visited = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads.get(net, ()):
            if not instance:
                reached.add(("", pin))
                continue
            cell = cells[netlist.masters[instance]]
            if cell.sequential or cell.clock_gate:
                reached.add((instance, pin))
            elif instance not in visited:
                visited.add(instance)
                pending.extend(output_nets(netlist, cells, instance))
    return reached


def output_nets(netlist, cells, instance):
    cell = cells[netlist.masters[instance]]
    return [net for pin, net in netlist.pins[instance].items() if cell.direction.get(base_pin(pin)) == "output"]
