#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                            "sg13g2_tech.lef")
TURNED = {"E", "W", "FE", "FW"}


class Check:
    def __init__(self):
        self.failed = []

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)


# Settings and limits

def read_settings(path):
    script = f"""
        source {{{path}}}
        foreach name [lsort [info vars]] {{
            if {{[array exists $name] || $name in {{name tcl_interactive}}}} continue
            if {{$name eq "pin_groups"}} continue
            puts "$name\\t[string map {{"\\n" " "}} [set $name]]"
        }}
        foreach {{edge patterns}} $pin_groups {{
            foreach pattern $patterns {{ puts "pin_group\\t$edge $pattern" }}
        }}
    """
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {"pin_group": []}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name == "pin_group":
            settings["pin_group"].append(value.split())
        else:
            settings[name] = value
    return settings


def number(settings, name):
    return float(settings[name])


# LEF

def read_lef(path, masters, layers, vias):
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            use = re.search(r"USE (\w+)", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
        masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    for match in re.finditer(r"^LAYER (\S+)\s+TYPE\s+(\w+)", text, re.M):
        if match.group(2) == "ROUTING" and match.group(1) not in layers:
            layers.append(match.group(1))
    # The technology LEF spells the keyword "Via" and pads it with spaces
    for match in re.finditer(r"^VIA\s+(\S+).*?^\s*END \1", text, re.S | re.M | re.I):
        vias[match.group(1)] = set(re.findall(r"LAYER (\S+) ;", match.group(0)))


# DEF

def statements(section):
    return [part.strip() for part in section.split(";") if part.strip().startswith("-")]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def parse_routes(tokens, special):
    """Wires as (layer, box) and vias as (name, point) of one routed net."""
    wires, vias = [], []
    layer = point = None
    width = 0.0
    index = 0

    def start(at):
        nonlocal layer, width, point
        layer = tokens[at]
        width = 0.0
        point = None
        at += 1
        if special and at < len(tokens) and re.fullmatch(r"\d+", tokens[at]):
            width = float(tokens[at])
            at += 1
        return at

    while index < len(tokens):
        token = tokens[index]
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "+":
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = start(index + 2)
            elif keyword == "SHIELD":
                index = start(index + 3)
            elif keyword in ("SHAPE", "MASK", "STYLE") and layer is not None:
                index += 3
            else:
                layer = None
                index += 2
        elif token == "NEW" and layer is not None:
            index = start(index + 1)
        elif layer is None:
            index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            if point is not None:
                # Special wires end flush with their points and spread only across
                across_x = width / 2.0 if x == point[0] else 0.0
                across_y = width / 2.0 if y == point[1] else 0.0
                wires.append((layer, (min(point[0], x) - across_x, min(point[1], y) - across_y,
                                      max(point[0], x) + across_x, max(point[1], y) + across_y)))
            point = (x, y)
            index = end + 1
        elif token in ("RECT", "VIRTUAL"):
            end = tokens.index(")", index)
            if token == "RECT" and point is not None:
                dx0, dy0, dx1, dy1 = (float(value) for value in tokens[index + 2:end])
                wires.append((layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)))
            index = end + 1
        elif token == "MASK":
            index += 2
        else:
            if point is not None:
                vias.append((token, point))
            index += 1
    return wires, vias


def transform(rect, location, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    rotate = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [rotate(x, y) for x, y in corners]
    xs = [x + location[0] for x, _ in points]
    ys = [y + location[1] for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(float(value) for value in die.groups())

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        tokens = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[tokens[1]] = {
            "master": tokens[2],
            "location": (float(place.group(2)), float(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        tokens = statement.split()
        name = tokens[1]
        net = re.search(r"\+ NET (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            location = (float(place.group(1)), float(place.group(2)))
            for layer, *box in layers:
                shapes.append((layer, transform(tuple(float(value) for value in box), location, place.group(3))))
        pins[name] = {"net": net, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    design["pins"] = pins

    blockages = []
    for statement in statements(section(text, "BLOCKAGES")):
        kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", statement)
        name = kind.group(2) or ("PARTIAL" if re.search(r"\+ (PARTIAL|SOFT)", statement) else "PLACEMENT")
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append((name, tuple(float(value) for value in box)))
    design["blockages"] = blockages

    nets = {}
    for statement in statements(section(text, "NETS")):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = tokens[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        wires, vias = parse_routes(tokens, special=False)
        nets[name] = {"connections": connections, "wires": wires, "vias": vias}
    design["nets"] = nets

    special = []
    special_vias = []
    for statement in statements(section(text, "SPECIALNETS")):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        wires, vias = parse_routes(tokens, special=True)
        special.extend(wires)
        special_vias.extend(vias)
    design["special_wires"] = special
    design["special_vias"] = special_vias

    def_vias = {}
    for statement in statements(section(text, "VIAS")):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        def_vias[name] = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", statement))
    design["vias"] = def_vias
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def footprint(component, masters, units):
    width, height, _ = masters[component["master"]]
    return transform((0, 0, width * units, height * units), (0, 0), component["orient"]), component["location"]


def component_box(component, masters, units):
    box, location = footprint(component, masters, units)
    return (location[0], location[1], location[0] + box[2] - box[0], location[1] + box[3] - box[1])


# Checks

def check_top(design, settings, masters, routing_layers, check):
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width = (die_x1 - die_x0) / units
    height = (die_y1 - die_y0) / units
    components = design["components"]

    # Outline and utilization
    ratio = width / height
    check.report("outline", abs(ratio - number(settings, "aspect_ratio")) < 0.01
                 and abs(width - number(settings, "die_width")) < 0.01
                 and abs(height - number(settings, "die_height")) < 0.01,
                 f"{width:.2f} x {height:.2f} um, ratio {ratio:.3f}, settings {float(settings['die_width']):.2f} x "
                 f"{float(settings['die_height']):.2f}")

    bank_master = settings["bank_master"]
    table_master = settings["table_master"]
    engine_master = settings["engine_master"]
    banks = sorted((name for name, item in components.items() if item["master"] == bank_master),
                   key=lambda name: components[name]["location"][0])
    tables = [name for name, item in components.items() if item["master"] == table_master]
    engines = sorted((name for name, item in components.items() if item["master"] == engine_master),
                     key=lambda name: components[name]["location"][0])
    engine_count = int(settings["engine_count"])
    check.report("macro count", len(banks) == 8 and len(tables) == 1 and len(engines) == engine_count,
                 f"{len(banks)} banks, {len(tables)} phase table, {len(engines)} engines (settings {engine_count})")

    sram_area = sum(masters[components[name]["master"]][0] * masters[components[name]["master"]][1]
                    for name in banks + tables)
    keepout = number(settings, "keepout_fraction") * width
    margin_x = number(settings, "core_margin_x")
    margin_y = number(settings, "core_margin_y")
    margin_top = number(settings, "core_margin_top")
    core_area = (width - 2 * margin_x) * (height - margin_y - margin_top) - (keepout - margin_x) * (keepout - margin_top)
    sized = number(settings, "cell_area_top") + engine_count * number(settings, "cell_area_engine") + sram_area
    utilization = sized / core_area
    target = number(settings, "target_utilization")
    check.report("utilization at the outline", abs(utilization - target) <= 0.005,
                 f"{100 * utilization:.2f}% (target {100 * target:.0f}%), cells {settings['cell_area_source']}: "
                 f"top {float(settings['cell_area_top']):.0f} um2, engine {float(settings['cell_area_engine']):.0f} um2 "
                 f"x {engine_count}, SRAM {sram_area:.0f} um2, core outside the keep-out {core_area:.0f} um2")
    placed = sum(masters[item["master"]][0] * masters[item["master"]][1] for item in components.values()
                 if item["master"] in masters and item["master"].startswith("sg13g2_")
                 and not item["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    placed_utilization = (placed + engine_count * number(settings, "cell_area_engine") + sram_area) / core_area
    print(f"note  placed top cells {placed:.0f} um2, {100 * placed_utilization:.2f}% at the outline with them", flush=True)

    # Keep-out
    box = (die_x1 - keepout * units, die_y1 - keepout * units, die_x1, die_y1)
    inside = [name for name, item in components.items() if item["location"] and item["master"] in masters
              and overlaps(component_box(item, masters, units), box)]
    check.report("keep-out cells", not inside, f"{len(inside)} instances inside" + (f", such as {inside[0]}" if inside else ""))
    inside = [name for name, pin in design["pins"].items() if any(overlaps(shape, box) for _, shape in pin["shapes"])]
    check.report("keep-out pins", not inside, f"{len(inside)} pins inside" + (f", such as {inside[0]}" if inside else ""))
    signal = [(net, layer) for net, item in design["nets"].items() for layer, wire in item["wires"] if overlaps(wire, box)]
    signal += [(net, via) for net, item in design["nets"].items() for via, point in item["vias"]
               if box[0] < point[0] < box[2] and box[1] < point[1] < box[3]]
    supply = [layer for layer, wire in design["special_wires"] if overlaps(wire, box)]
    supply += [via for via, point in design["special_vias"] if box[0] < point[0] < box[2] and box[1] < point[1] < box[3]]
    check.report("keep-out wires", not signal and not supply,
                 f"{len(signal)} signal and {len(supply)} supply shapes inside")
    placement = any(kind == "PLACEMENT" and covers(rect, box) for kind, rect in design["blockages"])
    blocked = {kind for kind, rect in design["blockages"] if kind not in ("PLACEMENT", "PARTIAL") and covers(rect, box)}
    missing = [layer for layer in routing_layers if layer not in blocked]
    check.report("keep-out blockages", placement and not missing,
                 f"placement {'blocked' if placement else 'open'}, routing open on {', '.join(missing) or 'no layer'}")

    # Pins
    band_bottom = height - margin_top - number(settings, "bank_width")
    limits = {"west": band_bottom, "east": height - keepout, "south": None}
    layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
              "south": settings["pin_layer_vertical"], "north": settings["stripe_layer"]}
    groups = settings["pin_group"]
    misplaced = []
    counts = {}
    for name, pin in sorted(design["pins"].items()):
        if not pin["shapes"]:
            misplaced.append(f"{name} unplaced")
            continue
        supply_pin = pin["use"] in ("POWER", "GROUND")
        wanted = "north" if supply_pin else next((edge for edge, pattern in groups
                                                  if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            misplaced.append(f"{name} in no group")
            continue
        counts[wanted] = counts.get(wanted, 0) + 1
        for layer, shape in pin["shapes"]:
            edges = {edge for edge, touch in (("west", shape[0] <= die_x0), ("east", shape[2] >= die_x1),
                                              ("south", shape[1] <= die_y0), ("north", shape[3] >= die_y1)) if touch}
            if wanted not in edges or layer != layers[wanted]:
                misplaced.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'} in {layer}")
            elif limits.get(wanted) is not None and shape[3] / units > limits[wanted]:
                misplaced.append(f"{name} above {limits[wanted]:.2f} um")
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    check.report("pin edges", not misplaced, summary + (f"; misplaced: {', '.join(misplaced[:5])}" if misplaced else ""))

    # Macros
    problems = []
    kinds = ["ring" if "u_ring_bank" in name else "xpose" if "u_xpose_bank" in name else "?" for name in banks]
    if kinds != ["ring"] * 4 + ["xpose"] * 4:
        problems.append(f"bank order west to east is {' '.join(kinds)}")
    for index, name in enumerate(banks):
        wanted = "W" if index % 2 == 0 else "E"
        if components[name]["orient"] != wanted:
            problems.append(f"{name} is {components[name]['orient']}, not {wanted}")
        top = component_box(components[name], masters, units)[3] / units
        if abs(top - (height - margin_top)) > 0.01:
            problems.append(f"{name} top at {top:.2f} um, off the band")
    for west, east in zip(banks[0::2], banks[1::2]):
        channel = (component_box(components[east], masters, units)[0]
                   - component_box(components[west], masters, units)[2]) / units
        if channel < number(settings, "bank_channel_min"):
            problems.append(f"channel of {channel:.2f} um after {west}")
    if tables and components[tables[0]]["orient"] not in TURNED:
        problems.append(f"phase table is {components[tables[0]]['orient']}, not turned")
    wanted = ["N", "FN", "N"][:len(engines)]
    if [components[name]["orient"] for name in engines] != wanted:
        problems.append(f"engines are {' '.join(components[name]['orient'] for name in engines)}, not {' '.join(wanted)}")
    for name in engines:
        if component_box(components[name], masters, units)[3] / units > band_bottom:
            problems.append(f"{name} reaches into the band")
    check.report("macro orientation", not problems,
                 "banks W/E in facing pairs, ring banks west, table turned, second engine mirrored"
                 if not problems else "; ".join(problems))


def check_chains(design, masters, chain_count, check):
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, item in nets.items():
        for instance, pin in item["connections"]:
            net_of[(instance, pin)] = net

    def loads(net, inverted, seen):
        """Loads of a net as (instance, pin, inverted), looking through buffers and inverters."""
        found = []
        for instance, pin in nets.get(net, {"connections": []})["connections"]:
            if instance == "PIN":
                found.append(("PIN", pin, inverted))
                continue
            master = masters.get(components[instance]["master"])
            if master is None or master[2].get(pin, ("INOUT",))[0] != "INPUT":
                continue
            kind = re.match(r"sg13g2_(buf|dlygate\w*|inv)_\d+$", components[instance]["master"])
            if kind:
                output = net_of.get((instance, "Y" if kind.group(1) == "inv" else "X"))
                if output and output not in seen:
                    seen.add(output)
                    found.extend(loads(output, inverted ^ (kind.group(1) == "inv"), seen))
            else:
                found.append((instance, pin, inverted))
        return found

    present = 0
    lengths = []
    for bit in range(chain_count):
        start = design["pins"].get(f"scan_in[{bit}]", {}).get("net")
        if start is None or f"scan_out[{bit}]" not in design["pins"]:
            lengths.append(f"{bit}: no port")
            continue
        flops = 0
        inversions = 0
        through = None
        net = start
        ok = False
        while net is not None and flops <= len(components):
            found = loads(net, False, set())
            end = next((inverted for instance, pin, inverted in found
                        if instance == "PIN" and pin == f"scan_out[{bit}]"), None)
            if end is not None:
                inversions += end
                ok = True
                break
            step = next(((instance, pin, inverted) for instance, pin, inverted in found if instance != "PIN"
                         and (pin == "SCD" or pin.startswith("scan_in"))), None)
            if step is None:
                break
            instance, pin, inverted = step
            inversions += inverted
            if pin == "SCD":
                flops += 1
                net = net_of.get((instance, "Q"))
            else:
                through = instance
                net = net_of.get((instance, pin.replace("scan_in", "scan_out")))
        if ok:
            present += 1
            detail = f"{bit}: {flops} flops" if through is None else f"{bit}: through {through}"
            lengths.append(detail + (f", {inversions} inversions" if inversions else ""))
        else:
            lengths.append(f"{bit}: broken after {flops} flops")
    check.report("scan chains", present == chain_count, f"{present} of {chain_count} from scan_in to scan_out ("
                 + "; ".join(lengths) + ")")


def check_layers(design, top_layer, routing_layers, vias, check):
    allowed = set(routing_layers[:routing_layers.index(top_layer) + 1])
    all_vias = dict(vias)
    all_vias.update(design["vias"])
    wires = 0
    above = []
    for net, item in design["nets"].items():
        for layer, _ in item["wires"]:
            wires += 1
            if layer not in allowed:
                above.append(f"{net} on {layer}")
        for via, _ in item["vias"]:
            metals = all_vias.get(via)
            if metals is None:
                above.append(f"{net} through unknown via {via}")
            elif metals & set(routing_layers) - allowed:
                above.append(f"{net} through {via}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin["shapes"]:
            if layer not in allowed:
                above.append(f"pin {name} on {layer}")
    detail = f"{wires} signal wire segments, top layer {top_layer}"
    if not wires:
        detail += " (no signal wiring in this DEF yet)"
    check.report("routing layers", not above, detail + (f"; above it: {', '.join(above[:5])}" if above else ""))


def run(arguments):
    check = Check()
    print(f"check_floorplan: {arguments.def_file} as {arguments.level}", flush=True)
    if not os.path.exists(arguments.def_file):
        check.report("DEF", False, "missing")
        return check.failed
    masters, routing_layers, vias = {}, [], {}
    for path in CELL_LEFS + arguments.lef:
        if not os.path.exists(path):
            check.report("LEF", False, f"{path} missing")
            return check.failed
        read_lef(path, masters, routing_layers, vias)

    # Take the fixed vias of the place-and-route platform's technology LEF too
    if os.path.exists(PLATFORM_LEF):
        read_lef(PLATFORM_LEF, {}, routing_layers, vias)
    limits = tomllib.load(open(os.path.join(arguments.root, "signoff", f"{arguments.level}.limits.toml"), "rb"))
    design = read_def(arguments.def_file)
    unknown = sorted({item["master"] for item in design["components"].values()} - set(masters))
    check.report("masters", not unknown, f"{len(design['components'])} instances"
                 + (f"; no LEF for {', '.join(unknown)}" if unknown else ""))
    if arguments.level == "cnr_top":
        settings = read_settings(os.path.join(arguments.root, "flow", "cnr_top", "settings.tcl"))
        check_top(design, settings, masters, routing_layers, check)
        chain_count = 4 * (int(settings["engine_count"]) + 1)
    else:
        chain_count = 4
    check_chains(design, masters, chain_count, check)
    check_layers(design, limits["routing"]["top_layer"], routing_layers, vias, check)
    print(f"check_floorplan: {len(check.failed)} failed", flush=True)
    return check.failed


# Test mode

def self_test(arguments):
    """Run the check on the DEF, then on copies that each break one target."""
    original = open(arguments.def_file).read()
    failures = 0
    print("self-test: the DEF as it is", flush=True)
    if run(arguments):
        print("self-test: FAIL, the unchanged DEF does not pass", flush=True)
        failures += 1

    def move_pin(text):
        pattern = r"(- s_axis_tdata\[0\] .*?\+ PLACED \( )(\d+) (\d+)( \) \w+)"
        match = re.search(pattern, text, re.S)
        die = re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \)", text)
        return text[:match.start()] + match.group(1) + f"{int(die.group(1)) - 360} {match.group(3)}" \
            + match.group(4) + text[match.end():]

    def unturn_bank(text):
        return re.sub(r"(u_ring_bank\.\S+ RM_IHPSG13_2P_512x32_c2_bm_bist \+ \w+ \( \d+ \d+ \) )W", r"\1N", text, count=1)

    def cell_in_keepout(text):
        die = re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \)", text)
        spot = f"( {int(die.group(1)) - 20000} {int(die.group(2)) - 20000} )"
        return re.sub(r"(- \S+ sg13g2_\w+ \+ PLACED )\( \d+ \d+ \)", lambda m: m.group(1) + spot, text, count=1)

    def wire_on_top_metal(text):
        return re.sub(r"(- s_axis_tvalid \( PIN s_axis_tvalid \)[^;]*?)( ;)",
                      r"\1 + ROUTED TopMetal1 ( 1000 1000 ) ( 1000 5000 )\2", text, count=1)

    def break_chain(text):
        return re.sub(r"\( PIN scan_out\[9\] \)", "", text, count=1)

    cases = [("a moved pin", move_pin, "pin edges"), ("an upright bank", unturn_bank, "macro orientation"),
             ("a cell in the keep-out", cell_in_keepout, "keep-out cells"),
             ("a signal wire on TopMetal1", wire_on_top_metal, "routing layers"),
             ("a broken scan chain", break_chain, "scan chains")]
    folder = tempfile.mkdtemp(prefix="check_floorplan_")
    try:
        for label, change, expected in cases:
            print(f"self-test: a copy with {label}, expecting '{expected}' to fail", flush=True)
            changed = change(original)
            if changed == original:
                print(f"self-test: FAIL, could not make the copy with {label}", flush=True)
                failures += 1
                continue
            path = os.path.join(folder, "bad.def")
            open(path, "w").write(changed)
            copy = argparse.Namespace(**vars(arguments))
            copy.def_file = path
            failed = run(copy)
            if expected not in failed:
                print(f"self-test: FAIL, the copy with {label} did not fail '{expected}'", flush=True)
                failures += 1
    finally:
        shutil.rmtree(folder)
    print(f"self-test: {'PASS' if failures == 0 else 'FAIL'}, {len(cases) + 1} cases, {failures} wrong", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", default="build/cnr_top/place.def")
    parser.add_argument("--level", choices=["cnr_top", "cnr_engine"], default="cnr_top")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--root", default=".", help="root of the checkout")
    parser.add_argument("--self-test", action="store_true", help="also check broken copies of the DEF")
    arguments = parser.parse_args()
    if arguments.level == "cnr_top" and not arguments.lef:
        arguments.lef = [os.path.join(arguments.root, "build", "cnr_engine", "views", "cnr_engine.lef")]
    failures = self_test(arguments) if arguments.self_test else len(run(arguments))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
