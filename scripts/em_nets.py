#!/usr/bin/env python3
"""Signal and clock net electromigration screen."""

import argparse
import csv
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import em_limits  # noqa: E402

WORST = 10
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SPEF_NET = {"*CONN", "*CAP", "*RES", "*INDUC", "*P", "*I", "*N", "*END"}
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


class CheckError(Exception):
    pass


class SetupError(Exception):
    pass


def say(message):
    print(f"em_nets: {message}", flush=True)


def plain(name):
    """Name without escapes, which the DEF, the SPEF and the activity file each place differently."""
    return name.replace("\\", "") if "\\" in name else name


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is empty")
    with open(path) as handle:
        return handle.read()


def to_float(word):
    try:
        return float(word)
    except ValueError:
        return None


class Technology:
    """Routing layer widths and via cuts of the technology LEF."""

    def __init__(self, path):
        text = re.sub(r"#[^\n]*", "", read_text(path, "technology LEF"))
        self.widths = {}
        self.cut_layers = set()
        self.vias = {}
        flags = re.MULTILINE | re.DOTALL | re.IGNORECASE
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags):
            name, kind, width = match.group(1), None, None
            for statement in match.group(2).split(";"):
                words = statement.split()
                key = words[0].upper() if words else ""
                if key == "TYPE":
                    kind = words[1].upper()
                elif key == "WIDTH" and len(words) == 2:
                    width = float(words[1])
            if kind == "ROUTING":
                if width is None:
                    raise CheckError(f"{path}: routing layer {name} has no WIDTH")
                self.widths[name] = width
            elif kind == "CUT":
                self.cut_layers.add(name)
        for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT|\s+GENERATED)?\s*$(.*?)^\s*END\s+\1\s*$", text, flags):
            self.vias[match.group(1)] = self.via(path, match.group(1), match.group(2).split(";"))
        if not self.widths or not self.vias:
            raise CheckError(f"{path} holds no routing layer or no via")

    def via(self, path, name, statements):
        """Cut layer, cut count and metal layers of a fixed or generated via."""
        layer = None
        layers = []
        cuts = {}
        rows = None
        generated = False
        for statement in statements:
            words = statement.split()
            key = words[0].upper() if words else ""
            if key == "LAYER":
                layer = words[1]
                layers.append(layer)
            elif key in ("RECT", "POLYGON") and layer in self.cut_layers:
                cuts.setdefault(layer, set()).add(tuple(words[1:]))
            elif key == "LAYERS":
                layers = words[1:4]
                cuts = {words[2]: set()}
                generated = True
            elif key == "ROWCOL":
                rows = int(words[1]) * int(words[2])
        if generated:
            cuts = {layer: rows or 1 for layer in cuts}
        else:
            cuts = {layer: len(shapes) for layer, shapes in cuts.items()}
        metals = [layer for layer in layers if layer in self.widths]
        if len(cuts) != 1 or len(metals) != 2 or not all(cuts.values()):
            raise CheckError(f"{path}: via {name} has no single cut layer with cuts between two routing layers")
        (cut_layer, count), = cuts.items()
        return cut_layer, count, tuple(metals)


class Net:
    __slots__ = ("name", "use", "rule", "pins", "wires", "vias")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rule = None
        self.pins = []
        self.wires = set()
        self.vias = set()


class Design:
    """Routed nets of a DEF, each with its pins, wire layers and widths, and vias."""

    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        text = read_text(path, "DEF")
        self.text = text
        match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
        if not match or not units:
            raise CheckError(f"{path} has no DESIGN or no UNITS DISTANCE MICRONS")
        self.design = match.group(1)
        self.units = float(units.group(1))
        self.vias = dict(technology.vias)
        self.rules = {}
        self.nets = []
        self.supplies = set()
        self.clock_ports = set()
        vias = self.section("VIAS", required=False)
        if vias:
            self.read_vias(*vias)
        rules = self.section("NONDEFAULTRULES", required=False)
        if rules:
            self.read_rules(*rules)
        special = self.section("SPECIALNETS", required=False)
        if special:
            self.read_special(*special)
        self.read_nets(*self.section("NETS"))
        if not self.nets:
            raise CheckError(f"{path} holds no net")
        del self.text

    def section(self, keyword, required=True):
        start = re.search(rf"^{keyword}\s+\d+\s*;", self.text, re.MULTILINE)
        if not start:
            if required:
                raise CheckError(f"{self.path} has no {keyword} section")
            return None
        end = self.text.find(f"\nEND {keyword}", start.end())
        if end < 0:
            raise CheckError(f"{self.path}: {keyword} section has no END")
        return start.end(), end

    def statements(self, begin, end):
        """Yield the offset and words of each statement between two offsets."""
        position = begin
        while True:
            stop = self.text.find(";", position, end)
            if stop < 0:
                if self.text[position:end].strip():
                    self.fail(position, "statement without its closing semicolon")
                return
            words = self.text[position:stop].split()
            if words:
                yield position, words
            position = stop + 1

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}, statement from line {line}: {message}")

    def read_vias(self, begin, end):
        for offset, words in self.statements(begin, end):
            if words[0] != "-":
                self.fail(offset, f"unparsed via definition '{' '.join(words[:6])}'")
            name = words[1]
            layers, rows, cuts = None, 1, {}
            index = 2
            while index < len(words):
                if words[index] != "+":
                    self.fail(offset, f"via {name}: unparsed word '{words[index]}'")
                key = words[index + 1]
                if key == "LAYERS":
                    layers = words[index + 2:index + 5]
                elif key == "ROWCOL":
                    rows = int(words[index + 2]) * int(words[index + 3])
                elif key in ("RECT", "POLYGON"):
                    layer = words[index + 2]
                    if layer in self.technology.cut_layers:
                        cuts[layer] = cuts.get(layer, 0) + 1
                    layers = layers or []
                    if layer in self.technology.widths and layer not in layers:
                        layers.append(layer)
                elif key not in ("VIARULE", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "OFFSET", "ORIGIN", "MASK"):
                    self.fail(offset, f"via {name}: unparsed keyword + {key}")
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            if layers is not None and len(layers) == 3 and layers[1] in self.technology.cut_layers:
                self.vias[name] = (layers[1], rows, (layers[0], layers[2]))
            elif len(cuts) == 1 and layers and len(layers) == 2:
                (cut_layer, count), = cuts.items()
                self.vias[name] = (cut_layer, count, tuple(layers))
            else:
                self.fail(offset, f"via {name} has no cut count")

    def read_rules(self, begin, end):
        for offset, words in self.statements(begin, end):
            if words[0] != "-":
                self.fail(offset, f"unparsed non-default rule '{' '.join(words[:6])}'")
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index - 1] == "+":
                    if words[index + 2] != "WIDTH":
                        self.fail(offset, f"rule {words[1]}: layer {words[index + 1]} without WIDTH")
                    widths[words[index + 1]] = float(words[index + 3]) / self.units
            self.rules[words[1]] = widths

    def read_special(self, begin, end):
        for offset, words in self.statements(begin, end):
            if words[0] != "-":
                self.fail(offset, f"unparsed special net '{' '.join(words[:6])}'")
            use = words[words.index("USE") + 1] if "USE" in words else None
            if use not in ("POWER", "GROUND"):
                self.fail(offset, f"special net {words[1]} is not a supply, and its special wiring is not read")
            self.supplies.add(plain(words[1]))

    def read_nets(self, begin, end):
        count = 0
        for offset, words in self.statements(begin, end):
            try:
                net = self.read_net(words)
            except (IndexError, ValueError) as error:
                self.fail(offset, f"unparsed net statement ({error}): '{' '.join(words[:8])} ...'")
            except CheckError as error:
                self.fail(offset, str(error))
            if net.use in ("POWER", "GROUND"):
                self.supplies.add(net.name)
                continue
            self.nets.append(net)
            if net.use == "CLOCK":
                self.clock_ports.update(pin for instance, pin in net.pins if instance is None)
            count += 1
            if count % 20000 == 0:
                say(f"{count} nets read")

    def read_net(self, words):
        if words[0] != "-":
            raise CheckError(f"unparsed word '{words[0]}' where a net begins")
        net = Net(plain(words[1]))
        index = 2
        size = len(words)
        while index < size and words[index] == "(":
            close = words.index(")", index)
            inner = words[index + 1:close]
            if len(inner) == 4 and inner[2:] == ["+", "SYNTHESIZED"]:
                inner = inner[:2]
            if len(inner) != 2:
                raise CheckError(f"net {net.name}: unparsed connection '( {' '.join(inner)} )'")
            instance, pin = inner
            net.pins.append((None, plain(pin)) if instance == "PIN" else (plain(instance), plain(pin)))
            index = close + 1
        while index < size:
            if words[index] != "+":
                raise CheckError(f"net {net.name}: unparsed word '{words[index]}'")
            key = words[index + 1]
            if key == "USE":
                net.use = words[index + 2]
                index += 3
            elif key == "NONDEFAULTRULE":
                net.rule = words[index + 2]
                index += 3
            elif key in ("SOURCE", "WEIGHT"):
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_wiring(net, words, index + 2)
            else:
                raise CheckError(f"net {net.name}: unparsed keyword + {key}")
        if net.rule is not None and net.rule not in self.rules:
            raise CheckError(f"net {net.name}: non-default rule {net.rule} is not defined")
        return net

    def read_wiring(self, net, words, index):
        """Collect the wire layers with their width rule, and the vias, up to the next keyword."""
        size = len(words)
        widths = self.technology.widths
        while True:
            layer = words[index]
            if layer not in widths:
                raise CheckError(f"net {net.name}: {layer} is not a routing layer of the technology LEF")
            index += 1
            width = None
            if words[index] == "TAPER":
                width = ("default",)
                index += 1
            elif words[index] == "TAPERRULE":
                if words[index + 1] not in self.rules:
                    raise CheckError(f"net {net.name}: taper rule {words[index + 1]} is not defined")
                width = ("rule", words[index + 1])
                index += 2
            if words[index] == "STYLE":
                raise CheckError(f"net {net.name}: STYLE wiring is not read")
            if to_float(words[index]) is not None:
                width = ("explicit", float(words[index]) / self.units)
                index += 1
            points = 0
            while index < size:
                word = words[index]
                if word == "(":
                    close = index + 3 if words[index + 3] == ")" else index + 4
                    if words[close] != ")":
                        raise CheckError(f"net {net.name}: unparsed point at '{' '.join(words[index:index + 5])}'")
                    points += 1
                    if points > 1:
                        net.wires.add((layer, width))
                    index = close + 1
                elif word == "RECT":
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        raise CheckError(f"net {net.name}: unparsed RECT '{' '.join(words[index:index + 7])}'")
                    # Judge a patch at the width of the route on its layer. It only pads a
                    # wire end or a via landing, and a sliver that fills a notch carries no current.
                    net.wires.add((layer, width))
                    index += 7
                elif word == "VIRTUAL":
                    points = 1
                    index += 5
                elif word == "MASK":
                    index += 2
                elif word in ("NEW", "+"):
                    break
                else:
                    via = self.vias.get(word)
                    if via is None:
                        raise CheckError(f"net {net.name}: unparsed word '{word}', which is no via of the"
                                         f" technology LEF or the DEF, so it has no cut count")
                    if layer not in via[2]:
                        raise CheckError(f"net {net.name}: via {word} does not land on {layer}")
                    net.vias.add(word)
                    layer = via[2][1] if layer == via[2][0] else via[2][0]
                    points = 1
                    index += 1
                    if index < size and words[index] in ORIENTATIONS:
                        index += 1
            if index >= size or words[index] == "+":
                return index
            index += 1

    def width(self, net, layer, rule):
        """Width in um of a wire of a net on a layer."""
        if rule is None:
            if net.rule is not None:
                return self.rules[net.rule].get(layer, self.technology.widths[layer])
            return self.technology.widths[layer]
        if rule[0] == "default":
            return self.technology.widths[layer]
        if rule[0] == "rule":
            return self.rules[rule[1]].get(layer, self.technology.widths[layer])
        return rule[1]


def pin_key(instance, pin):
    """Name of a pin or port as the activity file gives it, with dots for hierarchy."""
    name = pin if instance is None else f"{instance}.{pin}"
    return name.replace("/", ".") if "/" in name else name


def read_parasitics(path, design_name):
    """Total capacitance in fF of every net of a SPEF."""
    if not os.path.isfile(path):
        raise CheckError(f"SPEF {path} is missing")
    if os.path.getsize(path) == 0:
        raise CheckError(f"SPEF {path} is empty")
    names = {}
    caps = {}
    unit = None
    design = None
    part = "header"
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if part == "net" and (head[0].isdigit() or head in SPEF_NET):
                continue
            if head == "*D_NET":
                if len(words) != 3:
                    raise CheckError(f"{path}, line {line_number}: unparsed *D_NET line")
                name = words[1]
                if name.startswith("*"):
                    if name not in names:
                        raise CheckError(f"{path}, line {line_number}: net {name} is not in the name map")
                    name = names[name]
                name = plain(name)
                if name in caps:
                    raise CheckError(f"{path}, line {line_number}: net {name} is given twice")
                if unit is None:
                    raise CheckError(f"{path}: *C_UNIT is missing ahead of the nets")
                try:
                    caps[name] = max(float(value) for value in words[2].split(":")) * unit
                except ValueError:
                    raise CheckError(f"{path}, line {line_number}: capacitance '{words[2]}' is not a number")
                part = "net"
                if len(caps) % 20000 == 0:
                    say(f"{len(caps)} parasitic nets read")
            elif part == "header" and head in SPEF_HEADER:
                if head == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in CAP_UNITS or to_float(words[1]) is None:
                        raise CheckError(f"{path}, line {line_number}: unparsed *C_UNIT line")
                    unit = float(words[1]) * CAP_UNITS[words[2].upper()]
                elif head == "*DESIGN":
                    design = words[1].strip('"')
            elif head in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS") and part != "net":
                part = head
            elif part == "*NAME_MAP" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif part == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                continue
            elif part in ("*POWER_NETS", "*GROUND_NETS"):
                continue
            else:
                raise CheckError(f"{path}, line {line_number}: unparsed line '{line.strip()[:80]}'")
    if not caps:
        raise CheckError(f"SPEF {path} holds no net")
    if design != design_name:
        raise CheckError(f"SPEF {path} is of design {design}, the DEF of {design_name}")
    return caps


def read_activity(path):
    """Transitions per second of every pin and port of an activity file."""
    if not os.path.isfile(path):
        raise CheckError(f"activity file {path} is missing")
    rates = {}
    tail = None
    depth = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            if tail is not None:
                if depth == 0:
                    raise CheckError(f"{path}, line {line_number}: line after the closing foreach block")
                braces = re.sub(r"\\.", "", line)
                depth += braces.count("{") - braces.count("}")
                continue
            match = ACTIVITY.fullmatch(line.rstrip("\n"))
            if match:
                rate, high = to_float(match.group(2)), to_float(match.group(3))
                if rate is None or high is None or rate < 0 or not 0 <= high <= 1:
                    raise CheckError(f"{path}, line {line_number}: activity"
                                     f" '{match.group(2)} {match.group(3)}' is not valid")
                rates[plain(re.sub(r"\\(.)", r"\1", match.group(1)))] = rate
            elif line.startswith("foreach "):
                tail = line_number
                braces = re.sub(r"\\.", "", line)
                depth = braces.count("{") - braces.count("}")
            elif line.strip():
                raise CheckError(f"{path}, line {line_number}: unparsed line '{line.strip()[:80]}'")
    if tail is not None and depth != 0:
        raise CheckError(f"{path}: the foreach block from line {tail} does not close")
    if not rates:
        raise CheckError(f"activity file {path} holds no activity")
    return rates


def screen(design, caps, rates, limits, volts, mhz, bound):
    """Current, limit and ratio of every routed signal and clock net."""
    hertz = mhz * 1e6
    results = []
    unrouted = 0
    missing_caps = []
    missing_activity = []
    limit_cache = {}

    # Match the nets of the DEF and the SPEF
    names = set()
    for net in design.nets:
        if net.name in names:
            raise CheckError(f"{design.path}: net {net.name} is given twice")
        names.add(net.name)
    unknown = sorted(name for name in caps if name not in names and name not in design.supplies)
    if unknown:
        raise CheckError(f"{len(unknown)} nets of the SPEF are not in the DEF, such as {', '.join(unknown[:5])}")

    # Check the clock rate of the activity
    if rates is not None:
        for port in sorted(design.clock_ports):
            if port in rates and abs(rates[port] / 2 / hertz - 1) > 0.02:
                raise CheckError(f"clock port {port} toggles at {rates[port] / 2e6:.1f} MHz in the activity file,"
                                 f" not at {mhz} MHz")

    for net in design.nets:
        if not net.wires and not net.vias:
            if len(net.pins) > 1:
                raise CheckError(f"{design.path}: net {net.name} joins {len(net.pins)} pins without routing")
            unrouted += 1
            continue
        if net.name not in caps:
            missing_caps.append(net.name)
            continue
        kind = "clock" if net.use == "CLOCK" else "data"

        # Count rising transitions a cycle
        if kind == "clock":
            activity = 1.0
        else:
            found = [] if rates is None else [
                rates[key] for key in (pin_key(instance, pin) for instance, pin in net.pins) if key in rates]
            if found:
                activity = max(found) / 2 / hertz
            elif bound:
                activity = 1.0
            else:
                missing_activity.append(net.name)
                continue

        # Find the narrowest wire and the smallest via
        items = []
        for layer, rule in net.wires:
            width = design.width(net, layer, rule)
            key = (layer, width)
            if key not in limit_cache:
                limit_cache[key] = (em_limits.wire_limit_ma(limits, layer, width), f"{layer} {width:.2f} um")
            items.append(limit_cache[key])
        for via in net.vias:
            if via not in limit_cache:
                cut_layer, cuts, _ = design.vias[via]
                limit_cache[via] = (em_limits.cut_limit_ma(limits, cut_layer) * cuts,
                                    f"{via} {cuts} cut{'s' if cuts > 1 else ''}")
            items.append(limit_cache[via])
        limit, binding = min(items)
        cap = caps[net.name]
        current = cap * 1e-15 * volts * hertz * activity * 1e3
        results.append((net.name, kind, cap, activity, current, binding, limit, current / limit))

    if missing_caps:
        raise CheckError(f"{len(missing_caps)} routed nets of the DEF have no capacitance in the SPEF,"
                         f" such as {', '.join(missing_caps[:5])}")
    if missing_activity:
        raise CheckError(f"{len(missing_activity)} data nets have no pin in the activity file,"
                         f" such as {', '.join(missing_activity[:5])}")
    if not results:
        raise CheckError("no net was screened")
    return results, unrouted


def report(results, unrouted, supplies, arguments):
    """Summary of each class, and its worst nets."""
    title = f"Electromigration screen of {arguments.level} at {arguments.mhz:g} MHz"
    source = (f"activity from {arguments.activity}" if arguments.activity else "one rising transition a cycle")
    if arguments.activity and arguments.activity_bound:
        source += ", or one rising transition a cycle where it gives none"
    lines = [title, "=" * len(title), "",
             f"Each net carries I = C V f a at {arguments.volts:g} V and {arguments.mhz:g} MHz,"
             f" with C from {arguments.spef} and a of 1 on clock nets and {source} on data nets."
             f" {len(results)} nets were screened, and {unrouted} unrouted nets of one pin"
             f" and {len(supplies)} supply nets were left out.", ""]
    totals = []
    worst = []
    for kind in ("clock", "data"):
        nets = sorted((row for row in results if row[1] == kind), key=lambda row: -row[7])
        totals.append([kind.capitalize(), str(len(nets)), str(sum(1 for row in nets if row[7] > 0.8)),
                       str(sum(1 for row in nets if row[7] > 1.0)), f"{nets[0][7] * 100:.2f}%" if nets else "none"])
        if nets:
            heading = f"Worst {min(WORST, len(nets))} {kind} nets"
            rows = [[f"``{name}``", f"{cap:.2f}", f"{activity:.3f}", f"{current:.4f}", binding, f"{limit:.3f}",
                     f"{ratio * 100:.2f}%"]
                    for name, _, cap, activity, current, binding, limit, ratio in nets[:WORST]]
            worst += [heading, "-" * len(heading), "",
                      *rst_table(["Net", "C (fF)", "a", "I (mA)", "Binding", "Limit (mA)", "Ratio"], rows), ""]
    return lines + rst_table(["Class", "Nets", "Over 80%", "Over 100%", "Worst"], totals) + [""] + worst


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule]


def load(arguments):
    """Read every input, the large ones once."""
    started = time.time()
    for path, what in ((arguments.limits, "limit table"), (arguments.lef, "technology LEF"),
                       (arguments.def_, "DEF"), (arguments.spef, "SPEF")):
        if not os.path.isfile(path):
            raise CheckError(f"{what} {path} is missing")
    if arguments.activity and not os.path.isfile(arguments.activity):
        raise CheckError(f"activity file {arguments.activity} is missing")
    limits = em_limits.read_limits(arguments.limits)
    technology = Technology(arguments.lef)
    say(f"reading {arguments.def_}")
    design = Design(arguments.def_, technology)
    if design.design != arguments.level:
        raise CheckError(f"{arguments.def_} is of design {design.design}, not {arguments.level}")
    say(f"{len(design.nets)} nets in {time.time() - started:.1f} s, reading {arguments.spef}")
    caps = read_parasitics(arguments.spef, design.design)
    say(f"{len(caps)} parasitic nets in {time.time() - started:.1f} s")
    rates = None
    if arguments.activity:
        rates = read_activity(arguments.activity)
        say(f"{len(rates)} pins and ports with activity in {time.time() - started:.1f} s")
    return {"limits": limits, "design": design, "caps": caps, "rates": rates}


def check(arguments, inputs, out=None):
    """Screen the nets, write the tables and return the results."""
    results, unrouted = screen(inputs["design"], inputs["caps"], inputs["rates"], inputs["limits"],
                               arguments.volts, arguments.mhz, arguments.activity_bound)
    lines = report(results, unrouted, inputs["design"].supplies, arguments)
    if out:
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "em_nets.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "class", "cap_ff", "activity", "current_ma", "binding", "limit_ma", "ratio"])
            for name, kind, cap, activity, current, binding, limit, ratio in results:
                writer.writerow([name, kind, f"{cap:.4f}", f"{activity:.5f}", f"{current:.6f}", binding,
                                 f"{limit:.4f}", f"{ratio:.6f}"])
        with open(os.path.join(out, "em_nets.rst"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        say(f"wrote em_nets.csv and em_nets.rst in {out}")
    return results, lines


def run(arguments):
    inputs = load(arguments)
    results, lines = check(arguments, inputs, arguments.out)
    print("\n".join(lines))
    over = [row for row in results if row[7] > 1.0]
    if over:
        say(f"FAIL, {len(over)} nets over their limit")
        return 1
    say("PASS")
    return 0


def self_test(arguments):
    """See the screen fail on each bad input, then pass on the real ones."""
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    started = time.time()
    inputs = load(arguments)
    failures = []

    def expect_fail(case, build):
        try:
            changed = build()
        except SetupError as error:
            say(f"self-test: case {case} cannot be built: {error}")
            failures.append(case)
            return None
        except (CheckError, em_limits.LimitError) as error:
            say(f"case {case} failed as it must: {error}")
            return None
        case_arguments = argparse.Namespace(**vars(arguments))
        vars(case_arguments).update(changed.pop("arguments", {}))
        try:
            results, _ = check(case_arguments, dict(inputs, **changed))
        except (CheckError, em_limits.LimitError) as error:
            say(f"case {case} failed as it must: {error}")
            return None
        over = sum(1 for row in results if row[7] > 1.0)
        if over:
            say(f"case {case} failed as it must, {over} nets over their limit")
        else:
            say(f"self-test: case {case} passed, where it must fail")
            failures.append(case)
        return results

    def doctored(source, name, pattern, replacement, start=""):
        """Copy of a file with the first match after a start text replaced."""
        with open(source) as handle:
            text = handle.read()
        offset = text.find(start)
        match = re.compile(pattern, re.MULTILINE).search(text, max(offset, 0))
        if offset < 0 or not match:
            raise SetupError(f"{pattern} matches nothing in {source}")
        path = os.path.join(work, name)
        with open(path, "w") as handle:
            handle.write(text[:match.start()] + match.expand(replacement) + text[match.end():])
        return path

    # Cut the limits until the worst net is over
    # A tenth leaves the top's worst net under its limit, so the limits are cut
    # by further tenths until the worst net must be over.
    real, _ = check(arguments, inputs)
    worst = max(real, key=lambda row: row[7])
    if worst[7] <= 0:
        raise CheckError("every net of the real inputs carries no current")
    factor = 0.1
    while worst[7] / factor <= 1.0:
        factor /= 10
    scaled_path = os.path.join(work, f"em_limits_{factor:g}.csv")
    em_limits.scaled_copy(arguments.limits, scaled_path, factor)
    results = expect_fail(f"limits at {factor:g}", lambda: {"limits": em_limits.read_limits(scaled_path)})
    if results is not None:
        scaled = {row[0]: row[7] for row in results}
        off = [row[0] for row in real if abs(scaled[row[0]] * factor - row[7]) > 1e-9 * row[7]]
        if off or scaled[worst[0]] <= 1.0:
            say(f"self-test: with limits at {factor:g}, {len(off)} nets do not scale and the worst net"
                f" {worst[0]} is at {scaled[worst[0]] * 100:.1f}%")
            failures.append("scaled limits")
        else:
            say(f"worst net {worst[0]} goes from {worst[7] * 100:.2f}% to {scaled[worst[0]] * 100:.1f}%")

    # Feed a bad limit table
    expect_fail("limit table without Via2", lambda: {"limits": em_limits.read_limits(
        doctored(arguments.limits, "em_limits_no_via2.csv", r"^Via2,.*\n", ""))})

    # Feed bad activity
    expect_fail("missing activity file", lambda: {"rates": read_activity(os.path.join(work, "missing.tcl"))})
    expect_fail("stray line in the activity file", lambda: {"rates": read_activity(
        doctored(arguments.activity, "activity_stray.tcl", r"^(set .*\n)", r"\1puts stray\n"))})

    def drop_activity():
        rates = inputs["rates"]
        net = next((net for net in inputs["design"].nets if net.use != "CLOCK" and (net.wires or net.vias)
                    and any(pin_key(*pin) in rates for pin in net.pins)), None)
        if net is None:
            raise SetupError("no data net has activity")
        keys = {pin_key(*pin) for pin in net.pins}
        say(f"dropping the activity of net {net.name}")
        return {"rates": {key: rate for key, rate in rates.items() if key not in keys},
                "arguments": {"activity_bound": False}}

    expect_fail("data net without activity", drop_activity)
    expect_fail("activity of another clock", lambda: {"arguments": {"mhz": arguments.mhz * 1.1}})

    # Feed bad parasitics
    empty = os.path.join(work, "empty.spef")
    open(empty, "w").close()
    design_name = inputs["design"].design
    expect_fail("empty SPEF", lambda: {"caps": read_parasitics(empty, design_name)})
    expect_fail("unparsed SPEF line", lambda: {"caps": read_parasitics(doctored(
        arguments.spef, "unparsed.spef", r"^(\*CONN\n)", r"\1*Q an unparsed line\n"), design_name)})
    expect_fail("SPEF without a routed net", lambda: {"caps": {
        name: cap for name, cap in inputs["caps"].items() if name != worst[0]}})
    expect_fail("SPEF net not in the DEF", lambda: {"caps": dict(inputs["caps"], no_such_net=1.0)})

    # Feed a bad DEF
    technology = inputs["design"].technology
    expect_fail("DEF without nets", lambda: {"design": Design(doctored(
        arguments.def_, "empty.def", r"^NETS \d+ ;\n[^\0]*?^END NETS\n", "NETS 0 ;\nEND NETS\n"), technology)})
    expect_fail("unparsed DEF line", lambda: {"design": Design(doctored(
        arguments.def_, "unparsed.def", r"^(      \+ ROUTED )", r"      an unparsed line\n\1", "\nNETS "), technology)})
    expect_fail("DEF via without cuts", lambda: {"design": Design(doctored(
        arguments.def_, "no_cuts.def", r"^(\s+NEW \w+ \( \S+ \S+ \) )Via1_\w+", r"\1Via1_none", "\nNETS "),
        technology)})
    for name in ("activity_stray.tcl", "unparsed.spef", "empty.def", "unparsed.def", "no_cuts.def"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    # Pass the real inputs
    try:
        real, _ = check(arguments, inputs, arguments.out)
        over = sum(1 for row in real if row[7] > 1.0)
    except (CheckError, em_limits.LimitError) as error:
        say(f"self-test: the real inputs fail: {error}")
        over = None
    if over == 0:
        say(f"case real inputs passed, worst net {worst[0]} at {worst[7] * 100:.2f}%")
    else:
        say(f"self-test: the real inputs fail, {over} nets over their limit")
        failures.append("real inputs")
    say(f"self-test took {time.time() - started:.0f} s")
    if failures:
        say(f"self-test cases that went wrong: {', '.join(failures)}")
    print(f"EM NETS SELF-TEST: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Screen every routed signal and clock net for electromigration"
                                     " with a one-direction bound I = C V f a.")
    parser.add_argument("--level", required=True, help="design name of the DEF and SPEF")
    parser.add_argument("--def", dest="def_", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="sign-off SPEF of the corner to screen")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--limits", required=True, help="limit table")
    parser.add_argument("--activity", help="activity file of the workload run")
    parser.add_argument("--activity-bound", action="store_true",
                        help="take one rising transition a cycle on every data net that --activity does not give")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--mhz", type=float, required=True)
    parser.add_argument("--out", help="folder for the CSV of every net and the table of the worst ones")
    parser.add_argument("--self-test", action="store_true", help="see bad inputs fail, then the real ones pass")
    parser.add_argument("--work", help="folder for the self-test's doctored inputs")
    arguments = parser.parse_args()
    if not arguments.activity and not arguments.activity_bound:
        parser.error("--activity or --activity-bound is needed")
    if arguments.self_test:
        if not arguments.work or not arguments.activity:
            parser.error("--self-test needs --work and --activity")
        try:
            return self_test(arguments)
        except (CheckError, em_limits.LimitError) as error:
            say(f"self-test: the real inputs cannot be screened: {error}")
            print("EM NETS SELF-TEST: FAIL")
            return 1
    try:
        return run(arguments)
    except (CheckError, em_limits.LimitError) as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
