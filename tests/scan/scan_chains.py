#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
MODEL = re.compile(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule\b", re.DOTALL)
PORT_DECLARATION = re.compile(
    r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", re.MULTILINE)

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")


class NetlistError(Exception):
    pass


def tokens(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        yield kind, match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared port or wire, most significant first"""
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return kind, value

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise NetlistError(f"expected a name, found {value!r}")
        return value

    def parse_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """A connection as a list of bit names, most significant first"""
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        kind, value = self.take()
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [f"const:{value}"] * width
        if kind == "escaped":
            return [value]
        if kind != "name":
            raise NetlistError(f"bad connection at {value!r}")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            value = self.take()[1]
            if value != "module":
                continue
            module = Module(self.identifier())
            modules[module.name] = module
            self.parse_module(module)
        return modules

    def parse_module(self, module):
        if self.peek() == "#":
            self.skip_to(")")
        self.take("(")
        while self.peek() != ")":
            value = self.take()[1]
            if value in ("input", "output", "inout", "wire", "reg", "logic"):
                continue
            if value != ",":
                module.ports.append(value)
        self.take(")")
        self.take(";")
        while True:
            value = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()[1]
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        bounds = self.parse_range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if bounds is not None:
                module.range[name] = bounds
            while self.peek() == "[":
                self.skip_to("]")
            if self.peek() == "=":
                self.skip_to(";")
                return
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_models(text):
    """Port directions and widths of the cell and macro models"""
    models = {}
    for name, header, body in MODEL.findall(COMMENT.sub(" ", text)):
        model = Module(name)
        model.ports = [port.strip() for port in header.split(",")]
        for direction, msb, lsb, names in PORT_DECLARATION.findall(body):
            for port in names.split(","):
                port = port.strip()
                if port in model.ports:
                    model.direction[port] = direction
                    if msb:
                        model.range[port] = (int(msb), int(lsb))
        models[name] = model
    return models


class Design:
    """The flattened netlist: leaf cells with their pins on global nets"""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.alias = {}
        self.leaves = []
        self.drivers = {}
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.top = modules[top]
        ports = {bit: bit for port in self.top.ports for bit in self.top.bits(port)}
        self.flatten(self.top, "", ports)
        self.index_drivers()

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def flatten(self, module, prefix, ports):
        def net_of(bit):
            if bit.startswith("const:"):
                return bit
            return ports.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(net_of(left), net_of(right))
        for cell, name, pins in module.instances:
            path = prefix + name.lstrip("\\") + "/"
            if cell in self.modules:
                child = self.modules[cell]
                child_ports = {}
                for pin, bits in pins.items():
                    if pin not in child.direction:
                        raise NetlistError(f"{cell} has no port {pin} (instance {path})")
                    targets = child.bits(pin)
                    if bits and len(bits) != len(targets):
                        raise NetlistError(f"{path}{pin} connects {len(bits)} bits to {len(targets)}")
                    for target, bit in zip(targets, bits):
                        child_ports[target] = net_of(bit)
                self.flatten(child, path, child_ports)
            elif cell in self.cells:
                model = self.cells[cell]
                leaf_pins = {}
                for pin, bits in pins.items():
                    for target, bit in zip(model.bits(pin), bits):
                        leaf_pins[target] = net_of(bit)
                self.leaves.append((cell, path[:-1], leaf_pins))
            else:
                raise NetlistError(f"no model of {cell} (instance {path[:-1]})")

    def index_drivers(self):
        for port in self.top.ports:
            if self.top.direction.get(port) == "input":
                for bit in self.top.bits(port):
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit, None))
        for cell, name, pins in self.leaves:
            model = self.cells[cell]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if model.direction.get(base) == "output" and not net.startswith("const:"):
                    self.drivers.setdefault(self.find(net), []).append((cell, name, pins, pin))

    def driver(self, net):
        found = self.drivers.get(self.find(net), [])
        if len(found) != 1:
            raise NetlistError(f"net {net} has {len(found)} drivers")
        return found[0]


def trace(design, output_bit):
    """Follow one chain back from its scan output to its scan input"""
    net = output_bit
    flops = []
    inverted = 0
    while True:
        driver = design.driver(net)
        if driver[0] == "port":
            if not driver[1].startswith("scan_in["):
                raise NetlistError(f"chain of {output_bit} starts at port {driver[1]}")
            return driver[1], flops, inverted
        cell, name, pins, pin = driver
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            inverted ^= 1
            net = pins["A"]
        elif SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            if pin == "Q_N":
                inverted ^= 1
            flops.append(name)
            if "SCD" not in pins:
                raise NetlistError(f"scan flop {name} has no SCD connection")
            net = pins["SCD"]
        else:
            raise NetlistError(f"chain of {output_bit} passes {cell} {name} pin {pin}")
        if net.startswith("const:"):
            raise NetlistError(f"chain of {output_bit} is tied to {net[6:]} at {name}")
        if len(flops) > len(design.leaves):
            raise NetlistError(f"chain of {output_bit} loops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="cell model file")
    parser.add_argument("--args", required=True, help="simulator argument file to write")
    parser.add_argument("--report", required=True, help="chain report to write")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    # Read the cell models and the netlists
    cells = {}
    for path in options.cells:
        with open(path) as handle:
            cells.update(read_models(handle.read()))
    modules = {}
    for path in options.netlists:
        print(f"reading {path}")
        with open(path) as handle:
            modules.update(Parser(handle.read()).parse())
    design = Design(modules, cells, options.top)
    scan_flops = {name for cell, name, pins in design.leaves if SCAN_FLOP.match(cell)}
    print(f"{options.top}: {len(design.leaves)} cells, {len(scan_flops)} scan flops")

    # Trace every chain from its scan output
    outputs = design.top.bits("scan_out")
    chains = []
    seen = {}
    inputs = set()
    for output_bit in reversed(outputs):
        input_bit, flops, inverted = trace(design, output_bit)
        if input_bit in inputs:
            raise NetlistError(f"{input_bit} feeds two chains")
        inputs.add(input_bit)
        for flop in flops:
            if flop in seen:
                raise NetlistError(f"{flop} is on the chains of {seen[flop]} and {output_bit}")
            seen[flop] = output_bit
        chains.append((output_bit, input_bit, len(flops), inverted))
        print(f"chain {input_bit} to {output_bit}: {len(flops)} flops{', inverted' if inverted else ''}")

    # Every scan flop must sit on exactly one chain
    missing = scan_flops - set(seen)
    if missing:
        example = sorted(missing)[0]
        raise NetlistError(f"{len(missing)} scan flops are on no chain, such as {example}")

    # Write the report and the simulator's arguments
    with open(options.report, "w") as handle:
        handle.write(f"Scan chains of {options.top}\n\n")
        handle.write(f"{'Input':<14}{'Output':<14}{'Flops':>7}  Inverted\n")
        for output_bit, input_bit, length, inverted in chains:
            handle.write(f"{input_bit:<14}{output_bit:<14}{length:>7}  {'yes' if inverted else 'no'}\n")
        handle.write(f"\n{len(chains)} chains, {len(seen)} of {len(scan_flops)} scan flops\n")
    with open(options.args, "w") as handle:
        handle.write(f"+define+SCAN_LEVEL={options.top}\n")
        handle.write(f"+define+SCAN_WIDTH={len(outputs)}\n")
        for output_bit, input_bit, length, inverted in chains:
            chain = output_bit[len("scan_out["):-1]
            handle.write(f"+scan_input{chain}={input_bit[len('scan_in['):-1]}\n")
            handle.write(f"+scan_length{chain}={length}\n")
            handle.write(f"+scan_invert{chain}={inverted}\n")
    print(f"wrote {options.report} and {options.args}")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        sys.exit(1)
