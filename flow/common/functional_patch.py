#!/usr/bin/env python3
"""Functional patch of a routed netlist"""

import argparse
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 8192
# Leaves switch with these probabilities in successive slices of the
# patterns, so that wide decodes and rare enables are exercised too.
LEAF_BIASES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.sequential = False


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def register_name(instance):
    return instance.split("$")[0]


# Liberty cell functions
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    depth = 0
    cell_depth = 0
    pin_depth = 0
    test_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell and re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", stripped):
                cell.sequential = True
            elif cell and stripped.startswith("clock_gating_integrated_cell"):
                cell.sequential = True
            if cell and stripped.startswith("test_cell"):
                test_depth = depth
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if cell and match and test_depth is None:
                pin = match.group(1)
                pin_depth = depth
                direction = None
            if cell and pin:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match:
                    direction = match.group(1)
                    if direction == "input":
                        cell.inputs.append(pin)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match and direction == "output":
                    cell.functions[pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if test_depth is not None and depth <= test_depth:
                test_depth = None
            if cell and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        if any(re.search(r"\bI?QN?\b", function) for function in cell.functions.values()):
            cell.sequential = True
    return cells


def compile_function(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    if not names:
        text = "mask if (%s) else 0" % text
    code = compile(text, "<liberty>", "eval")
    return names, code


# Structural Verilog, top module only
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("no module %s in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]
    netlist = Netlist(top)
    # Split into statements, keeping escaped names whole
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end] + " ")
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    ranges = {}
    for statement in statements[1:]:
        statement = " ".join(statement.split())
        keyword = statement.split(" ", 1)[0]
        if keyword in ("input", "output", "wire", "inout"):
            match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement)
            names = [plain(name) for name in match.group(4).split(",") if name.strip()]
            for name in names:
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                    ranges[name] = bits
                else:
                    bits = [name]
                if keyword == "input":
                    netlist.inputs.extend(bits)
                elif keyword == "output":
                    netlist.outputs.extend(bits)
        elif keyword == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement)
            netlist.assigns.append((plain(match.group(1)), plain(match.group(2))))
        else:
            match = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement)
            if not match:
                continue
            master = match.group(1)
            name = plain(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+ )|[^()]*?)\s*\)", match.group(3)):
                if net.strip():
                    pins[pin] = plain(net)
            netlist.instances[name] = Instance(name, master, pins)
    return netlist


class Model:
    """Combinational view of a netlist: drivers, loads and leaves"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf_of = {}
        self.leaf_source = {}
        for port in netlist.inputs:
            self.leaf_of[port] = "port/" + port
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if cell and cell.sequential and pin not in cell.inputs:
                    self.leaf_of[net] = register_name(instance.name) + "/" + pin
                    self.leaf_source[net] = instance.name
                elif cell and pin in cell.functions:
                    self.driver[net] = (instance.name, pin)
                elif cell and pin in cell.inputs:
                    self.loads[net].append((instance.name, pin))
                elif not cell:
                    self.loads[net].append((instance.name, pin))
        self.macro_outputs = set()
        self.aliases = {}
        for left, right in netlist.assigns:
            self.aliases[left] = right

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def mark_macro_outputs(self, loads_elsewhere):
        # A net of a macro pin with no cell driver is taken as that macro's output
        for instance in self.netlist.instances.values():
            if instance.master in self.cells:
                continue
            for pin, net in instance.pins.items():
                if net not in self.driver and net not in self.leaf_of and not re.match(r"1'b[01]$", net):
                    self.leaf_of[net] = register_name(instance.name) + "/" + pin
                    self.leaf_source[net] = instance.name
                    self.macro_outputs.add(net)


def leaf_values(keys, seed):
    generator = random.Random(seed)
    values = {}
    slice_bits = PATTERN_BITS // len(LEAF_BIASES)
    for key in sorted(keys):
        value = 0
        for index, bias in enumerate(LEAF_BIASES):
            bits = 0
            for bit in range(slice_bits):
                if generator.random() < bias:
                    bits |= 1 << bit
            value |= bits << (index * slice_bits)
        values[key] = value
    return values


def simulate(model, leaves, mask):
    values = {}
    compiled = {}

    def value(net):
        net = model.resolve(net)
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current == "1'b0":
                values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                values[current] = mask
                stack.pop()
                continue
            if current in model.leaf_of:
                values[current] = leaves.get(model.leaf_of[current], 0)
                stack.pop()
                continue
            if current not in model.driver:
                values[current] = 0
                stack.pop()
                continue
            name, pin = model.driver[current]
            instance = model.netlist.instances[name]
            cell = model.cells[instance.master]
            key = (instance.master, pin)
            if key not in compiled:
                compiled[key] = compile_function(cell.functions[pin])
            names, code = compiled[key]
            pending = [model.resolve(instance.pins.get(input_pin, "1'b0")) for input_pin in names]
            missing = [input_net for input_net in pending if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: values[input_net] for input_pin, input_net in zip(names, pending)}
            scope["mask"] = mask
            values[current] = eval(code, {}, scope) & mask
            stack.pop()
        return values[net]

    return value


def data_pin(model, instance):
    """The functional data pin of a register, D of a scan flop too"""
    cell = model.cells.get(instance.master)
    if cell and cell.sequential and "D" in instance.pins:
        return instance.pins["D"]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="patch for the layout session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--places", required=True, help="instance names and places in the start database")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    cells = {}
    for path in options.liberty:
        print("reading %s" % path)
        cells.update(read_liberty(path))
    print("reading %s" % options.start)
    start = Model(read_netlist(options.start, options.top), cells)
    print("reading %s" % options.synth)
    synth = Model(read_netlist(options.synth, options.top), cells)
    start.mark_macro_outputs(synth)
    synth.mark_macro_outputs(start)

    # Simulate both netlists from the same leaf values
    mask = (1 << PATTERN_BITS) - 1
    keys = set(start.leaf_of.values()) | set(synth.leaf_of.values())
    leaves = leaf_values(keys, options.seed)
    start_value = simulate(start, leaves, mask)
    synth_value = simulate(synth, leaves, mask)
    print("simulated %d patterns over %d leaves" % (PATTERN_BITS, len(keys)))

    # Find the registers whose next state changed
    start_registers = {register_name(name): instance for name, instance in start.netlist.instances.items()
                       if data_pin(start, instance)}
    synth_registers = {register_name(name): instance for name, instance in synth.netlist.instances.items()
                       if data_pin(synth, instance)}
    missing = sorted(set(synth_registers) - set(start_registers))
    if missing:
        sys.exit("registers missing from the start netlist: %s" % " ".join(missing[:20]))
    extra = sorted(set(start_registers) - set(synth_registers))
    print("registers of the start netlist alone (lockup latches): %d" % len(extra))
    changed = [name for name in sorted(synth_registers)
               if start_value(data_pin(start, start_registers[name])) != synth_value(data_pin(synth, synth_registers[name]))]
    print("registers with a changed next state: %s" % (" ".join(changed) or "none"))

    # Outputs and macro inputs must not change, since only registers are patched
    endpoints = []
    for port in synth.netlist.outputs:
        if not port.startswith("scan_out"):
            endpoints.append((port, port, port))
    for name, instance in synth.netlist.instances.items():
        if instance.master not in cells:
            for pin, net in instance.pins.items():
                if net not in synth.macro_outputs:
                    start_instance = start.netlist.instances.get(name)
                    if start_instance and pin in start_instance.pins:
                        endpoints.append(("%s/%s" % (name, pin), start_instance.pins[pin], net))
    moved = [label for label, start_net, synth_net in endpoints if start_value(start_net) != synth_value(synth_net)]
    if moved:
        sys.exit("outputs or macro inputs changed, which a register patch cannot mend: %s" % " ".join(moved[:20]))
    print("outputs and macro inputs unchanged: %d compared" % len(endpoints))

    # Index the start netlist's nets by their values
    by_value = defaultdict(list)
    for net in sorted(set(start.driver) | set(start.leaf_of)):
        if net in start.leaf_of or start.netlist.instances[start.driver[net][0]].master in cells:
            by_value[start_value(net)].append(net)

    # Read where each start instance stands
    places = {}
    with open(options.places) as handle:
        for line in handle:
            name, x, y = line.rsplit(None, 2)
            places[name] = (float(x), float(y))

    def distance(net, anchor):
        if net in start.driver:
            source = start.driver[net][0]
        elif net in start.leaf_source:
            source = start.leaf_source[net]
        else:
            return 0.0
        x, y = places[source]
        return abs(x - anchor[0]) + abs(y - anchor[1])

    # Build each changed register's new cone down to nets that exist
    # Of the start nets that carry a value, the one driven nearest to the
    # register is taken, to keep the new wires short.
    added = []
    new_nets = []
    reuse = {}
    created = {}

    def build(net):
        net = synth.resolve(net)
        if net in created:
            return created[net]
        # A net that stayed constant over every pattern may only be a decode
        # too rare for them, so it is never taken for a constant net.
        if net in ("1'b0", "1'b1"):
            matches = by_value.get(0 if net == "1'b0" else mask, [])
        elif synth_value(net) in (0, mask) and net not in synth.leaf_of:
            matches = []
        else:
            matches = by_value.get(synth_value(net), [])
        if matches:
            choice = min(matches, key=lambda match: (distance(match, anchor), match))
            created[net] = choice
            reuse[net] = choice
            return choice
        if net in synth.leaf_of:
            sys.exit("leaf %s has no net of equal value in the start netlist" % synth.leaf_of[net])
        name, output_pin = synth.driver[net]
        instance = synth.netlist.instances[name]
        cell = cells[instance.master]
        pins = {}
        for pin in cell.inputs:
            if pin in instance.pins:
                pins[pin] = build(instance.pins[pin])
        new_net = "%s_net_%d" % (options.prefix, len(new_nets))
        new_nets.append(new_net)
        pins[output_pin] = new_net
        added.append(("%s_cell_%d" % (options.prefix, len(added)), instance.master, pins, name))
        created[net] = new_net
        return new_net

    connections = []
    for register in changed:
        anchor = places[start_registers[register].name]
        source = build(data_pin(synth, synth_registers[register]))
        connections.append((start_registers[register].name, "D", source))

    # Sweep the start gates that no longer drive anything
    load_count = defaultdict(int)
    for net, loads in start.loads.items():
        load_count[net] = len([load for load in loads if start.netlist.instances[load[0]].master != "sg13g2_antennanp"])
    for port in start.netlist.outputs:
        load_count[port] += 1
    for register in changed:
        load_count[data_pin(start, start_registers[register])] -= 1
    for name, pins, _ in [(cell_name, pins, 0) for cell_name, _, pins, _ in added]:
        for pin, net in pins.items():
            if net in start.driver or net in start.leaf_of:
                load_count[net] += 1
    removed = []
    queue = [data_pin(start, start_registers[register]) for register in changed]
    while queue:
        net = queue.pop()
        if load_count[net] > 0 or net not in start.driver:
            continue
        name, _ = start.driver[net]
        instance = start.netlist.instances[name]
        cell = cells.get(instance.master)
        if not cell or cell.sequential or name in removed:
            continue
        outputs = [pin_net for pin, pin_net in instance.pins.items() if pin in cell.functions]
        if any(load_count[output] > 0 for output in outputs):
            continue
        removed.append(name)
        for pin, input_net in instance.pins.items():
            if pin in cell.inputs:
                load_count[input_net] -= 1
                queue.append(input_net)
    diodes = []
    for name in removed:
        instance = start.netlist.instances[name]
        for pin, net in instance.pins.items():
            if pin in cells[instance.master].functions:
                diodes += [load[0] for load in start.loads.get(net, [])
                           if start.netlist.instances[load[0]].master == "sg13g2_antennanp"]

    # Write the patch for the layout session
    with open(options.tcl, "w") as handle:
        handle.write("# Functional patch, written by flow/common/functional_patch.py\n")
        handle.write("set patch_registers {%s}\n" % " ".join("{%s}" % name for name in changed))
        handle.write("set patch_nets {%s}\n" % " ".join(new_nets))
        handle.write("set patch_cells {\n")
        for name, master, pins, origin in added:
            pin_list = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))
            handle.write("    {%s %s {%s}}\n" % (name, master, pin_list))
        handle.write("}\n")
        handle.write("set patch_connections {\n")
        for instance, pin, net in connections:
            handle.write("    {{%s} %s {%s}}\n" % (instance, pin, net))
        handle.write("}\n")
        handle.write("set patch_removed {\n")
        for name in removed + diodes:
            handle.write("    {%s}\n" % name)
        handle.write("}\n")

    # Report the patch
    with open(options.report, "w") as handle:
        lines = ["changed registers: %s" % " ".join(changed)]
        for name, master, pins, origin in added:
            lines.append("add %s %s (synthesized as %s) %s" % (
                name, master, origin, " ".join("%s=%s" % item for item in sorted(pins.items()))))
        for net, start_net in sorted(reuse.items()):
            lines.append("reuse %s for %s" % (start_net, net))
        for instance, pin, net in connections:
            lines.append("connect %s/%s to %s" % (instance, pin, net))
        for name in removed:
            instance = start.netlist.instances[name]
            lines.append("remove %s %s" % (name, instance.master))
        for name in diodes:
            lines.append("remove %s sg13g2_antennanp (guarded a removed gate's output)" % name)
        lines.append("cells added %d, removed %d" % (len(added), len(removed) + len(diodes)))
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
