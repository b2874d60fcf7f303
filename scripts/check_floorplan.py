#!/usr/bin/env python3
"""Floorplan, scan, read-register, spare and decap check."""

import argparse
import bisect
import fnmatch
import math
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
    # Stop at the first error, because tclsh reports errors in a script on its input and goes on
    script = f"""
        if {{[catch {{source {{{path}}}}} error]}} {{ puts stderr $error; exit 1 }}
        foreach name [lsort [info vars]] {{
            if {{[array exists $name] || $name in {{name error tcl_interactive}}}} continue
            if {{$name eq "pin_groups"}} continue
            puts "$name\\t[string map {{"\\n" " "}} [set $name]]"
        }}
        if {{[info exists pin_groups]}} {{
            foreach {{edge patterns}} $pin_groups {{
                foreach pattern $patterns {{ puts "pin_group\\t$edge $pattern" }}
            }}
        }}
    """
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"{path} does not run: {result.stderr.strip()}")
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
    design["rows"] = [(float(x), float(y), int(count), float(step)) for x, y, count, step in
                      re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    design["row_statements"] = len(re.findall(r"^ROW ", text, re.M))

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
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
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
        pins[name] = {"net": net, "use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                      "direction": direction.group(1) if direction else "INOUT"}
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


def follow_loads(design, masters, net_of, net, inverted=False, seen=None):
    """Loads of a net as (instance, pin, inverted), looking through buffers and inverters."""
    seen = set() if seen is None else seen
    found = []
    for instance, pin in design["nets"].get(net, {"connections": []})["connections"]:
        if instance == "PIN":
            found.append(("PIN", pin, inverted))
            continue
        master_name = design["components"][instance]["master"]
        master = masters.get(master_name)
        if master is None or master[2].get(pin, ("INOUT",))[0] != "INPUT":
            continue
        kind = re.match(r"sg13g2_(buf|dlygate\w*|inv)_\d+$", master_name)
        if kind:
            output = net_of.get((instance, "Y" if kind.group(1) == "inv" else "X"))
            if output and output not in seen:
                seen.add(output)
                found.extend(follow_loads(design, masters, net_of, output, inverted ^ (kind.group(1) == "inv"), seen))
        else:
            found.append((instance, pin, inverted))
    return found


def check_chains(design, masters, chain_count, check):
    components = design["components"]
    net_of = {}
    for net, item in design["nets"].items():
        for instance, pin in item["connections"]:
            net_of[(instance, pin)] = net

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
            found = follow_loads(design, masters, net_of, net)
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


# Read-data registers

REGISTER_MASTER = re.compile(r"sg13g2_s?df\w*$")


def read_pin_centres(paths, wanted):
    """Centre of each pin's shapes in its master's own coordinates, for the masters named."""
    centres = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            if name not in wanted:
                continue
            pins = centres.setdefault(name, {})
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                boxes = [[float(value) for value in box] for box in
                         re.findall(r"RECT (?:MASK \d+ )?([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin.group(2))]
                if boxes:
                    pins[pin.group(1)] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return centres


def placed_point(point, component, masters, units):
    """A point given in a master's own coordinates, on its placed instance."""
    width, height, _ = masters[component["master"]]
    box = transform((0, 0, width * units, height * units), (0, 0), component["orient"])
    x, y, _, _ = transform((point[0] * units, point[1] * units) * 2, (0, 0), component["orient"])
    return (component["location"][0] + x - box[0], component["location"][1] + y - box[1])


def read_paths(design, masters, settings, net_of):
    """(SRAM, pin, load, load pin, distance in um) for each load behind an SRAM output, through buffers."""
    components = design["components"]
    units = design["units"]
    sram_masters = {settings["bank_master"], settings["table_master"]}
    centres = read_pin_centres(CELL_LEFS, sram_masters | {item["master"] for item in components.values()
                                                          if REGISTER_MASTER.match(item["master"])})
    srams = sorted(name for name, item in components.items() if item["master"] in sram_masters)
    paths = []
    for sram in srams:
        master = components[sram]["master"]
        for pin, (direction, use) in sorted(masters[master][2].items()):
            net = net_of.get((sram, pin))
            if direction != "OUTPUT" or use != "SIGNAL" or net is None:
                continue
            start = placed_point(centres[master][pin], components[sram], masters, units)
            for load, load_pin, _ in follow_loads(design, masters, net_of, net):
                distance = None
                if load != "PIN" and components[load]["location"] is not None:
                    end = placed_point(centres[components[load]["master"]][load_pin], components[load], masters, units)
                    distance = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
                paths.append((sram, pin, load, load_pin, distance))
    return paths


def check_read_registers(design, masters, settings, connections, check):
    try:
        limit = settings_number(settings, "read_register_max_distance")
    except ValueError as error:
        check.report("read register distance", False, str(error))
        return
    try:
        paths = read_paths(design, masters, settings, connections[0])
    except KeyError as error:
        check.report("read register distance", False, f"no pin shape or setting for {error}")
        return
    problems = [f"{sram}/{pin} drives {load}/{load_pin}" for sram, pin, load, load_pin, _ in paths
                if load == "PIN" or not REGISTER_MASTER.match(design["components"][load]["master"])]
    problems += [f"{load} unplaced" for _, _, load, _, distance in paths if load != "PIN" and distance is None]
    placed = [path for path in paths if path[4] is not None]
    if not placed:
        check.report("read register distance", False, "no SRAM output drives a placed register")
        return
    farthest = {}
    for sram, _, _, _, distance in placed:
        farthest[sram] = max(farthest.get(sram, 0.0), distance)
    print("note  farthest read register of each SRAM: "
          + ", ".join(f"{plain(sram).split('.')[0]} {distance:.1f} um" for sram, distance in sorted(farthest.items())),
          flush=True)
    worst = max(placed, key=lambda path: path[4])
    over = [path for path in placed if path[4] > limit]
    check.report("read register distance", not problems and not over,
                 f"largest {worst[4]:.1f} um, from {worst[0]}/{worst[1]} to {worst[2]}/{worst[3]}, over {len(placed)} "
                 f"SRAM data-output pins (limit {limit:g} um)" + (f"; {len(over)} over the limit" if over else "")
                 + (f"; {faults(problems)}" if problems else ""))


# Tiles and regions

TILE_SITES = 80
TILE_ROWS = 10
SPARE_NAME = re.compile(r"spare_c(\d{3})_(\d{2})(?:_(tie|tiehi))?$")
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
SPARE_WINDOW_MARGIN = 10.0


def faults(problems):
    return f"{len(problems)} {'fault' if len(problems) == 1 else 'faults'}: {'; '.join(problems[:5])}"


def plain(name):
    return name.replace("\\", "")


def is_register(name, master):
    return master.startswith("sg13g2_sdfrbp") and not SPARE_NAME.match(name)


def layout_grid(design):
    rows = design["rows"]
    if not rows or len(rows) != design["row_statements"]:
        raise ValueError(f"{len(rows)} of the DEF's {design['row_statements']} rows are horizontal rows of sites")
    steps = {step for _, _, _, step in rows}
    heights = sorted({y for _, y, _, _ in rows})
    if len(steps) != 1 or len(heights) < 2:
        raise ValueError(f"rows of {len(steps)} site widths at {len(heights)} heights")
    site = steps.pop()
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return {"x0": min(x for x, _, _, _ in rows), "y0": heights[0], "site": site, "row": row_height,
            "tile_width": TILE_SITES * site, "tile_height": TILE_ROWS * row_height}


def tile_of(location, grid):
    return (int((location[0] - grid["x0"]) // grid["tile_width"]),
            int((location[1] - grid["y0"]) // grid["tile_height"]))


def reach(tiles):
    return {(column + dx, row + dy) for column, row in tiles for dx in (-1, 0, 1) for dy in (-1, 0, 1)}


def find_regions(design, level, grid):
    registers = {}
    gates = set()
    for name, item in design["components"].items():
        if item["location"] is None:
            continue
        tile = tile_of(item["location"], grid)
        if is_register(name, item["master"]):
            unit = plain(name).split(".")[0]
            registers.setdefault(tile, {})
            registers[tile][unit] = registers[tile].get(unit, 0) + 1
        elif item["master"] == "sg13g2_slgcp_1":
            gates.add(tile)

    # Break a tie between units by name
    units = {tile: min(counts.items(), key=lambda pair: (-pair[1], pair[0]))[0] for tile, counts in registers.items()}
    if level == "cnr_engine":
        return {"regfile": {tile for tile, unit in units.items() if unit == "u_regfile"},
                "butterfly": {tile for tile, unit in units.items() if unit == "u_butterfly"},
                "clock_gates": gates}
    return {"logic": set(units), "clock_gates": gates}


# Settings lists and generated files

def settings_pairs(settings, name):
    if name not in settings:
        raise ValueError(f"settings variable {name} missing")
    words = settings[name].split()
    try:
        pairs = [(key, float(value)) for key, value in zip(words[0::2], words[1::2])]
    except ValueError:
        pairs = []
    if not words or len(words) % 2 or not pairs:
        raise ValueError(f"settings variable {name} is not a list of names and numbers: '{' '.join(words)}'")
    return pairs


def settings_number(settings, name):
    if name not in settings:
        raise ValueError(f"settings variable {name} missing")
    try:
        return float(settings[name])
    except ValueError:
        raise ValueError(f"settings variable {name} is not a number: '{settings[name]}'") from None


def read_capacitance(path):
    if not os.path.exists(path):
        raise ValueError(f"{path} missing")
    script = f"if {{[catch {{source {{{path}}}; puts $decap_capacitance}} error]}} {{ puts stderr $error; exit 1 }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"{path} does not run: {result.stderr.strip()}")
    words = result.stdout.split()
    capacitance = {}
    for master, value in zip(words[0::2], words[1::2]):
        if not re.fullmatch(r"sg13g2_decap_\d+", master) or not re.fullmatch(r"\d+(\.\d*)?([eE][-+]?\d+)?", value):
            raise ValueError(f"{path} gives '{master} {value}', not a decap cell and its capacitance")
        capacitance[master] = float(value)
    if not capacitance or len(words) % 2:
        raise ValueError(f"{path} holds no list of decap cells and capacitances: '{result.stdout.strip()}'")
    return capacitance


# Connectivity

def connectivity(design, masters):
    """The net on each instance pin, and the drivers of each net."""
    net_of = {}
    drivers = {}
    for net, item in design["nets"].items():
        sources = []
        for instance, pin in item["connections"]:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction", "INOUT") in ("INPUT", "INOUT"):
                    sources.append(("PIN", pin))
                continue
            component = design["components"].get(instance)
            master = masters.get(component["master"]) if component else None
            if master and master[2].get(pin, ("INPUT",))[0] in ("OUTPUT", "INOUT"):
                sources.append((instance, pin))
        drivers[net] = sources
    return net_of, drivers


def input_pins(master):
    return [pin for pin, (direction, use) in master[2].items() if direction == "INPUT" and use == "SIGNAL"]


def check_inputs(design, masters, connections, check):
    net_of, drivers = connections
    count = 0
    open_pins = []
    floating = []
    for name, item in design["components"].items():
        master = masters.get(item["master"])
        if master is None:
            continue
        for pin in input_pins(master):
            count += 1
            net = net_of.get((name, pin))
            if net is None:
                open_pins.append(f"{name}/{pin}")
            elif not drivers[net]:
                floating.append(f"{name}/{pin}")
    problems = [f"{len(open_pins)} unconnected"] if open_pins else []
    problems += [f"{len(floating)} on undriven nets"] if floating else []
    check.report("input pins", not problems, f"{count} input pins of cells and macros"
                 + (f"; {', '.join(problems)}, such as {(open_pins + floating)[0]}" if problems else ", all driven"))


# Spares

def spare_clusters(design):
    """Spare cells by cluster and index, their ties by cluster, index and kind, and stray spare names."""
    clusters = {}
    strays = []
    for name in design["components"]:
        match = SPARE_NAME.match(name)
        if match is None:
            if plain(name).startswith("spare"):
                strays.append(name)
            continue
        cluster, index, tie = match.group(1), int(match.group(2)), match.group(3)
        members = clusters.setdefault(cluster, {"cells": {}, "ties": {}})
        if tie:
            members["ties"][(index, tie)] = name
        else:
            members["cells"][index] = name
    return clusters, strays


def cluster_position(design, members):
    locations = [design["components"][name]["location"] for name in members["cells"].values()]
    locations = [location for location in locations if location is not None]
    if not locations:
        return None
    return (sum(x for x, _ in locations) / len(locations), sum(y for _, y in locations) / len(locations))


def check_spare_count(design, clusters, strays, settings, check):
    components = design["components"]
    pairs = settings_pairs(settings, "spare_cells")
    wanted = settings_number(settings, "spare_clusters")
    if any(count != int(count) or count < 1 for _, count in pairs):
        raise ValueError(f"settings variable spare_cells has a count that is not a whole number: "
                         f"'{' '.join(settings['spare_cells'].split())}'")
    plan = [master for master, count in pairs for _ in range(int(count))]
    problems = [f"stray name {name}" for name in sorted(strays)]
    cells = {}
    for cluster, members in sorted(clusters.items()):
        for index in sorted(set(members["cells"]) - set(range(len(plan)))):
            problems.append(f"{members['cells'][index]} beyond the {len(plan)} cells of a cluster")
        for index, master in enumerate(plan):
            name = f"spare_c{cluster}_{index:02d}"
            if index not in members["cells"]:
                problems.append(f"{name} missing")
                continue
            actual = components[name]["master"]
            cells[actual] = cells.get(actual, 0) + 1
            if actual != master:
                problems.append(f"{name} is {actual}, not {master}")
            wanted_ties = {"tie": "sg13g2_tielo"}
            if master.startswith("sg13g2_sdf"):
                wanted_ties["tiehi"] = "sg13g2_tiehi"
            for kind, tie_master in wanted_ties.items():
                tie = members["ties"].get((index, kind))
                if tie is None:
                    problems.append(f"{name}_{kind} missing")
                elif components[tie]["master"] != tie_master:
                    problems.append(f"{tie} is {components[tie]['master']}, not {tie_master}")
        for index, kind in sorted(members["ties"]):
            if index >= len(plan) or kind == "tiehi" and not plan[index].startswith("sg13g2_sdf"):
                problems.append(f"{members['ties'][(index, kind)]} belongs to no spare")
    for master, count in pairs:
        if cells.get(master, 0) != wanted * count:
            problems.append(f"{cells.get(master, 0)} {master}, not {wanted * count:g}")
    if len(clusters) != wanted:
        problems.insert(0, f"{len(clusters)} clusters, not {wanted:g}")
    ties = sum(len(members["ties"]) for members in clusters.values())
    check.report("spare count", not problems,
                 f"{len(clusters)} clusters of {len(plan)} cells (settings {wanted:g}), {sum(cells.values())} spares "
                 f"and {ties} ties" + (f"; {faults(problems)}" if problems else ""))


def check_spare_distance(design, clusters, settings, check):
    units = design["units"]
    limit = settings_number(settings, "spare_max_distance")
    positions = {cluster: cluster_position(design, members) for cluster, members in clusters.items()}
    positions = {cluster: position for cluster, position in positions.items() if position is not None}
    registers = [(name, item["location"]) for name, item in design["components"].items()
                 if item["location"] is not None and is_register(name, item["master"])]
    if not positions or not registers:
        check.report("spare distance", False, f"{len(positions)} placed clusters and {len(registers)} registers")
        return
    worst = (-1.0, None, None)
    for name, (x, y) in registers:
        distance, cluster = min((abs(x - px) + abs(y - py), cluster) for cluster, (px, py) in positions.items())
        worst = max(worst, (distance, name, cluster))
    distance = worst[0] / units
    check.report("spare distance", distance <= limit,
                 f"largest {distance:.1f} um, from {worst[1]} to cluster {worst[2]}, over {len(registers)} registers "
                 f"and {len(positions)} clusters (limit {limit:g} um)")


def check_spare_ties(design, masters, clusters, connections, check):
    components = design["components"]
    nets = design["nets"]
    net_of, drivers = connections

    def describe(sources):
        return " and ".join(f"{instance}/{pin}" for instance, pin in sources) or "nothing"

    problems = []
    pins = 0
    taken = []
    for cluster, members in sorted(clusters.items()):
        for index, name in sorted(members["cells"].items()):
            master_name = components[name]["master"]
            master = masters.get(master_name)
            if master is None:
                continue
            flop = master_name.startswith("sg13g2_sdf")

            # Tell a free spare from one that a change took whole
            # A change takes every data input of the spare off its tie, so a
            # spare with some inputs on the tie and others not is a fault.
            data = [pin for pin in input_pins(master) if not (flop and pin in ("CLK", "SCE", "SCD", "RESET_B"))]
            own = (f"{name}_tie", "L_LO")
            tied = [pin for pin in data if net_of.get((name, pin)) and drivers[net_of[(name, pin)]] == [own]]
            used = bool(data) and not tied
            if used:
                taken.append(name)
            elif len(tied) != len(data):
                problems.append(f"{name} has {', '.join(pin for pin in data if pin not in tied)} off its tie "
                                f"and {', '.join(tied)} on it")
            for pin in input_pins(master):
                pins += 1
                net = net_of.get((name, pin))
                if net is None:
                    problems.append(f"{name}/{pin} unconnected")
                    continue
                sources = drivers[net]
                tied_sources = [instance for instance, _ in sources
                                if instance != "PIN" and components[instance]["master"] in TIE_OUTPUTS]
                if flop and pin in ("CLK", "SCE", "SCD"):
                    if len(sources) != 1 or tied_sources:
                        problems.append(f"{name}/{pin} driven by {describe(sources)}")
                    continue
                if used and pin in data:
                    if len(sources) != 1 or tied_sources:
                        problems.append(f"{name}/{pin} of a taken spare driven by {describe(sources)}")
                    continue
                wanted = (f"{name}_tiehi", "L_HI") if flop and pin == "RESET_B" else own
                if sources != [wanted]:
                    problems.append(f"{name}/{pin} driven by {describe(sources)}, not {wanted[0]}")
            if used and not flop:
                outputs = [pin for pin, (direction, _) in master[2].items() if direction == "OUTPUT"]
                loads = [load for pin in outputs if net_of.get((name, pin))
                         for load in follow_loads(design, masters, net_of, net_of[(name, pin)])]
                if not loads:
                    problems.append(f"{name} is taken off its tie but drives nothing")
            if flop:
                net = net_of.get((name, "Q"))
                loads = follow_loads(design, masters, net_of, net) if net else []
                if not any(pin == "SCD" or pin.startswith("scan_in") or instance == "PIN" for instance, pin, _ in loads):
                    problems.append(f"{name}/Q drives no scan input")

        # Hold each tie to its own spare
        for (index, kind), tie in sorted(members["ties"].items()):
            owner = f"spare_c{cluster}_{index:02d}"
            output = TIE_OUTPUTS.get(components[tie]["master"])
            net = net_of.get((tie, output))
            others = [f"{instance}/{pin}" for instance, pin in nets[net]["connections"]
                      if instance not in (tie, owner)] if net else []
            if others:
                problems.append(f"{tie} also drives {others[0]}")
    if not clusters:
        check.report("spare inputs", False, "no spares")
        return
    check.report("spare inputs", not problems,
                 f"{pins} input pins of {sum(len(members['cells']) for members in clusters.values())} spares"
                 + (f"; {faults(problems)}" if problems else
                    ", each on its own tie or, for a flop's clock and scan pins, on a driven net"
                    + (f"; {len(taken)} taken whole by a change: {', '.join(taken)}" if taken else "")))


def row_occupancy(design, masters, grid):
    """Spans of every placed cell but filler, by the height of each row that it covers."""
    units = design["units"]
    heights = sorted({y for _, y, _, _ in design["rows"]})
    spans = {}
    for item in design["components"].values():
        if item["location"] is None or item["master"] not in masters or item["master"].startswith("sg13g2_fill"):
            continue
        box = component_box(item, masters, units)
        first = bisect.bisect_right(heights, box[1] - grid["row"])
        for y in heights[first:bisect.bisect_left(heights, box[3])]:
            spans.setdefault(y, []).append((box[0], box[2]))
    return spans


def free_sites(window, design, grid, spans):
    free = 0
    for x, y, count, step in design["rows"]:
        if y < window[1] or y + grid["row"] > window[3]:
            continue
        first = max(0, math.ceil((window[0] - x) / step))
        last = min(count, math.floor((window[2] - x) / step))
        covered = set()
        for start, end in spans.get(y, ()):
            low = max(first, math.floor((start - x) / step))
            high = min(last, math.ceil((end - x) / step))
            covered.update(range(low, high))
        free += max(0, last - first) - len(covered)
    return free


def spare_window(design, masters, members):
    units = design["units"]
    boxes = [component_box(design["components"][name], masters, units)
             for name in list(members["cells"].values()) + list(members["ties"].values())
             if design["components"][name]["location"] is not None and design["components"][name]["master"] in masters]
    if not boxes:
        return None
    margin = SPARE_WINDOW_MARGIN * units
    return (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)


def check_spare_room(design, masters, clusters, settings, grid, check):
    need = settings_number(settings, "spare_free_sites")
    spans = row_occupancy(design, masters, grid)
    counts = {}
    for cluster, members in sorted(clusters.items()):
        window = spare_window(design, masters, members)
        counts[cluster] = free_sites(window, design, grid, spans) if window else 0
    if not counts:
        check.report("spare free sites", False, "no clusters")
        return
    short = sorted(cluster for cluster, count in counts.items() if count < need)
    fewest = min(counts, key=counts.get)
    check.report("spare free sites", not short,
                 f"fewest {counts[fewest]} in cluster {fewest}, {SPARE_WINDOW_MARGIN:g} um around its cells "
                 f"(need {need:g})" + (f"; short in clusters {', '.join(short[:8])}" if short else ""))


def check_spares(design, masters, settings, grid, connections, check):
    clusters, strays = spare_clusters(design)
    steps = [("spare count", lambda: check_spare_count(design, clusters, strays, settings, check)),
             ("spare distance", lambda: check_spare_distance(design, clusters, settings, check)),
             ("spare inputs", lambda: check_spare_ties(design, masters, clusters, connections, check)),
             ("spare free sites", lambda: check_spare_room(design, masters, clusters, settings, grid, check))]
    for name, step in steps:
        try:
            step()
        except ValueError as error:
            check.report(name, False, str(error))


# Decap

def check_decap(design, settings, level, grid, capacitance_path, check):
    try:
        needs = settings_pairs(settings, "decap_need")
        capacitance = read_capacitance(capacitance_path)
    except ValueError as error:
        check.report("decap cells", False, str(error))
        return
    decaps = [(tile_of(item["location"], grid), item["master"]) for item in design["components"].values()
              if item["master"].startswith("sg13g2_decap_") and item["location"] is not None]
    unknown = sorted({master for _, master in decaps} - set(capacitance))
    check.report("decap cells", not unknown,
                 f"{len(decaps)} placed, " + ", ".join(f"{master} {value:g} fF" for master, value in capacitance.items())
                 + (f"; no capacitance for {', '.join(unknown)}" if unknown else ""))

    regions = find_regions(design, level, grid)
    named = dict(needs)
    for region in sorted(set(regions) - set(named)):
        check.report(f"decap {region}", False, "no need in decap_need")
    for region, need in needs:
        if region not in regions:
            check.report(f"decap {region}", False, f"no such region at {level} (regions {', '.join(regions)})")
            continue
        tiles = regions[region]
        area = reach(tiles)
        cells = [master for tile, master in decaps if tile in area]
        total = sum(capacitance.get(master, 0.0) for master in cells) / 1000.0
        check.report(f"decap {region}", bool(tiles) and not unknown and total >= need,
                     f"{len(tiles)} tiles, {len(cells)} decap cells, {total:.1f} pF (need {need:g} pF)")


def load_layout(arguments, check):
    """LEF masters, routing layers and vias, and the DEF, or None once a missing file is reported."""
    if not os.path.exists(arguments.def_file):
        check.report("DEF", False, f"{arguments.def_file} missing")
        return None
    masters, routing_layers, vias = {}, [], {}
    for path in CELL_LEFS + arguments.lef:
        if not os.path.exists(path):
            check.report("LEF", False, f"{path} missing")
            return None
        read_lef(path, masters, routing_layers, vias)

    # Take the fixed vias of the place-and-route platform's technology LEF too
    if os.path.exists(PLATFORM_LEF):
        read_lef(PLATFORM_LEF, {}, routing_layers, vias)
    return masters, routing_layers, vias, read_def(arguments.def_file)


def run(arguments):
    check = Check()
    print(f"check_floorplan: {arguments.def_file} as {arguments.level}", flush=True)
    loaded = load_layout(arguments, check)
    if loaded is None:
        return check.failed
    masters, routing_layers, vias, design = loaded
    limits = tomllib.load(open(os.path.join(arguments.root, "signoff", f"{arguments.level}.limits.toml"), "rb"))
    unknown = sorted({item["master"] for item in design["components"].values()} - set(masters))
    check.report("masters", not unknown, f"{len(design['components'])} instances"
                 + (f"; no LEF for {', '.join(unknown)}" if unknown else ""))
    try:
        settings = read_settings(os.path.join(arguments.root, "flow", arguments.level, "settings.tcl"))
    except ValueError as error:
        check.report("settings", False, str(error))
        print(f"check_floorplan: {len(check.failed)} failed", flush=True)
        return check.failed
    if arguments.level == "cnr_top":
        check_top(design, settings, masters, routing_layers, check)
        chain_count = 4 * (int(settings["engine_count"]) + 1)
    else:
        chain_count = 4
    check_chains(design, masters, chain_count, check)
    check_layers(design, limits["routing"]["top_layer"], routing_layers, vias, check)

    # Inputs and read-data registers
    connections = connectivity(design, masters)
    check_inputs(design, masters, connections, check)
    if arguments.level == "cnr_top":
        check_read_registers(design, masters, settings, connections, check)

    # Spares and decap
    try:
        grid = layout_grid(design)
    except ValueError as error:
        check.report("rows", False, str(error))
        grid = None
    if grid is not None:
        check_spares(design, masters, settings, grid, connections, check)
        check_decap(design, settings, arguments.level, grid, capacitance_file(arguments), check)
    print(f"check_floorplan: {len(check.failed)} failed", flush=True)
    return check.failed


def capacitance_file(arguments):
    return os.path.join(arguments.root, "flow", "common", "decap_cells.tcl")


# Plan mode

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUPPLY_VOLTAGE = 1.2
CLOCK_FREQUENCY = {130: 130e6, 150: 150e6}
# The decap must hold each clock edge's charge within a droop of 7% of the
# supply at the slow corner, where the same switched capacitance moves
# 1.08 / 1.2 of the typical corner's charge, and the decap is counted at its
# slow-corner value.
SLOW_VOLTAGE = 1.08
SUPPLY_DROOP = 0.084


def read_power(path):
    """Dynamic power (internal and switching) of each instance, by its name without DEF escapes."""
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise ValueError(f"{path} has the columns {' '.join(header)}, not {' '.join(POWER_COLUMNS)}")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, _, _ = (float(value) for value in fields[2:])
            except ValueError:
                fields = []
            if len(fields) != len(POWER_COLUMNS):
                raise ValueError(f"{path} line {line_number} does not parse: '{line.strip()}'")
            power[fields[0]] = (fields[1], internal + switching)
    return power


def power_period(path):
    """The mode.sdc beside a power table and the clock period in it, None where there is no such file."""
    sdc = os.path.join(os.path.dirname(os.path.abspath(path)), "mode.sdc")
    if not os.path.exists(sdc):
        return sdc, None
    match = re.search(r"^create_clock -name clk -period ([\d.]+)", open(sdc).read(), re.M)
    if not match:
        raise ValueError(f"{sdc} creates no clock clk")
    return sdc, float(match.group(1))


def plan(arguments):
    check = Check()
    frequency = CLOCK_FREQUENCY[arguments.grade]
    print(f"check_floorplan: region figures of {arguments.def_file} as {arguments.level} from {arguments.plan}, "
          f"at {frequency / 1e6:g} MHz", flush=True)
    loaded = load_layout(arguments, check)
    if loaded is None:
        return 1
    masters, _, _, design = loaded
    try:
        power = read_power(arguments.plan)
        grid = layout_grid(design)
        capacitance = read_capacitance(capacitance_file(arguments))
    except (OSError, ValueError) as error:
        check.report("plan inputs", False, str(error))
        return 1
    components = design["components"]

    # Hold the power run's clock to the grade
    # A table taken at the other grade would shift every need by 15%, and
    # nothing in the table itself tells the grades apart.
    try:
        sdc, period = power_period(arguments.plan)
    except (OSError, ValueError) as error:
        check.report("power clock", False, str(error))
        return 1
    if period is None:
        print(f"note  power clock: no {sdc}, so the table is taken to be at the grade's clock", flush=True)
    else:
        measured = 1e3 / period
        check.report("power clock", abs(measured - frequency / 1e6) <= 0.01 * frequency / 1e6,
                     f"{measured:.2f} MHz ({period:g} ns) in {sdc}, grade {frequency / 1e6:g} MHz")
        if check.failed:
            return 1

    # Match the power table to the layout
    names = {plain(name): name for name in components}
    missing = sorted(set(names) - set(power))
    extra = sorted(set(power) - set(names))
    other = sorted(name for name, (cell, _) in power.items() if name in names and components[names[name]]["master"] != cell)
    problems = [f"{len(missing)} instances of the DEF missing"] if missing else []
    problems += [f"{len(extra)} instances not in the DEF"] if extra else []
    problems += [f"{len(other)} of another cell"] if other else []
    check.report("power table", not problems, f"{len(power)} instances"
                 + (f"; {', '.join(problems)}, such as {(missing + extra + other)[0]}" if problems else ", as in the DEF"))
    if problems:
        return 1

    # Add up each region
    tiles_of = {name: tile_of(item["location"], grid) for name, item in components.items()
                if item["location"] is not None}
    regions = find_regions(design, arguments.level, grid)
    print(f"{'region':<12} {'tiles':>5} {'dynamic mW':>10} {'clock mW':>8} {'slow pC':>9} {'need pF':>8} "
          f"{'decap pF':>8} {'filler um2':>10} {'reach tiles':>11} {'reach filler um2':>16}", flush=True)
    verdicts = []
    for region, tiles in regions.items():
        area = reach(tiles)
        dynamic = clock = filler = reach_filler = decap = 0.0
        unknown = set()
        for name, tile in tiles_of.items():
            master = components[name]["master"]
            if master.startswith("sg13g2_fill") and tile in area:
                width, height, _ = masters[master]
                reach_filler += width * height
                filler += width * height if tile in tiles else 0.0
            if master.startswith("sg13g2_decap_") and tile in area:
                if master in capacitance:
                    decap += capacitance[master] / 1000.0
                else:
                    unknown.add(master)
            if tile not in tiles or not master.startswith("sg13g2_"):
                continue
            watts = power[plain(name)][1]
            dynamic += watts
            if plain(name).startswith("clkbuf_") or master.startswith("sg13g2_slgcp_"):
                clock += watts
        charge = clock / (SUPPLY_VOLTAGE * frequency) * SLOW_VOLTAGE / SUPPLY_VOLTAGE
        need = 1e12 * charge / SUPPLY_DROOP
        print(f"{region:<12} {len(tiles):>5} {1e3 * dynamic:>10.2f} {1e3 * clock:>8.2f} {1e12 * charge:>9.2f} "
              f"{need:>8.1f} {decap:>8.1f} {filler:>10.0f} {len(area):>11} {reach_filler:>16.0f}", flush=True)
        verdicts.append((region, tiles, need, decap, unknown))

    # Hold each region's decap to its need at this frequency
    for region, tiles, need, decap, unknown in verdicts:
        problems = ["no tiles"] if not tiles else []
        problems += [f"no capacitance for {', '.join(sorted(unknown))}"] if unknown else []
        check.report(f"decap {region} at {frequency / 1e6:g} MHz", not problems and decap >= need,
                     f"{decap:.1f} pF against a need of {need:.1f} pF" + (f"; {'; '.join(problems)}" if problems else ""))

    # Sum the whole layout
    cells = [name for name in tiles_of if components[name]["master"].startswith("sg13g2_")]
    dynamic = sum(power[plain(name)][1] for name in cells)
    clock = sum(power[plain(name)][1] for name in cells
                if plain(name).startswith("clkbuf_") or components[name]["master"].startswith("sg13g2_slgcp_"))
    macros = sum(watts for name, (cell, watts) in power.items() if not cell.startswith("sg13g2_"))
    print(f"note  whole layout: cells {1e3 * dynamic:.2f} mW dynamic, of which the clock network {1e3 * clock:.2f} mW, "
          f"macros {1e3 * macros:.2f} mW, not counted in the regions; tiles of {grid['tile_width'] / design['units']:g} "
          f"by {grid['tile_height'] / design['units']:g} um", flush=True)
    print(f"check_floorplan: {len(check.failed)} failed", flush=True)
    return len(check.failed)


# Test mode

def edit_components(text, drop=(), moves=None, extra=()):
    """Copy of a DEF without some instances and their connections, with others moved and more added."""
    moves = moves or {}
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    lines = []
    for line in match.group(1).splitlines():
        name = line.split()[1] if line.strip().startswith("-") else None
        if name in drop:
            continue
        if name in moves:
            dx, dy = moves[name]
            line = re.sub(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)",
                          lambda place: f"{place.group(1)}{int(place.group(2)) + dx} {int(place.group(3)) + dy}", line)
        lines.append(line)
    lines.extend(extra)
    count = sum(1 for line in lines if line.strip().startswith("-"))
    text = text[:match.start()] + f"COMPONENTS {count} ;\n" + "\n".join(lines) + "\n" + text[match.end(1):]
    if drop:
        nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
        kept = re.sub(r" \( (\S+) (\S+) \)", lambda pair: "" if pair.group(1) in drop else pair.group(0), nets.group(1))
        text = text[:nets.start(1)] + kept + text[nets.end(1):]
    return text


def move_connection(text, instance, pin, net):
    """Copy of a DEF with one instance pin taken off its net and put on another."""
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    token = f" ( {instance} {pin} )"
    at = text.index(token, start)
    text = text[:at] + text[at + len(token):]
    header = re.compile(rf"^\s*- {re.escape(net)}(?= )", re.M).search(text, start)
    return text[:header.end()] + token + text[header.end():]


def layout_cases(arguments):
    """Changes that break the spare, decap and read-register targets, found from the layout and its settings."""
    check = Check()
    loaded = load_layout(arguments, check)
    settings = read_settings(os.path.join(arguments.root, "flow", arguments.level, "settings.tcl"))
    if loaded is None:
        return []
    masters, _, _, design = loaded
    components = design["components"]
    units = design["units"]
    grid = layout_grid(design)
    clusters, _ = spare_clusters(design)
    net_of, _ = connectivity(design, masters)
    spares = sorted(name for members in clusters.values() for name in members["cells"].values())
    registers = sorted(name for name, item in components.items()
                       if item["location"] is not None and is_register(name, item["master"]))

    def remove_spare(text):
        return edit_components(text, drop={spares[0]}) if spares else text

    # Stack the cluster that some register needs most onto that register's next nearest cluster
    def move_cluster(text):
        positions = {cluster: cluster_position(design, members) for cluster, members in clusters.items()}
        positions = {cluster: position for cluster, position in positions.items() if position is not None}
        if len(positions) < 2 or not registers:
            return text
        worst = None
        for name in registers:
            x, y = components[name]["location"]
            nearest = sorted((abs(x - px) + abs(y - py), cluster) for cluster, (px, py) in positions.items())[:2]
            if worst is None or nearest[1][0] > worst[0]:
                worst = (nearest[1][0], nearest[0][1], nearest[1][1])
        _, moved, target = worst
        dx = int(round(positions[target][0] - positions[moved][0]))
        dy = int(round(positions[target][1] - positions[moved][1]))
        members = clusters[moved]
        return edit_components(text, moves={name: (dx, dy) for name in
                                            list(members["cells"].values()) + list(members["ties"].values())})

    def untie_input(text):
        for name in spares:
            master = masters.get(components[name]["master"])
            pins = [pin for pin in input_pins(master) if (name, pin) in net_of] if master else []
            if pins and not components[name]["master"].startswith("sg13g2_sdf") and registers:
                signal = net_of.get((registers[0], "Q"))
                return move_connection(text, name, pins[0], signal) if signal else text
        return text

    # Cover every site of the first cluster's window with decap cells
    def fill_window(text):
        if not clusters:
            return text
        window = spare_window(design, masters, clusters[min(clusters)])
        width = int(round(masters["sg13g2_decap_8"][0] * units))
        extra = []
        for x, y, count, step in design["rows"]:
            if y < window[1] or y + grid["row"] > window[3]:
                continue
            start = max(x, window[0] - width)
            while start < min(x + count * step, window[2]):
                extra.append(f"    - self_test_fill_{len(extra)} sg13g2_decap_8 + PLACED ( {int(start)} {int(y)} ) N ;")
                start += width
        return edit_components(text, extra=extra)

    # Take every decap cell out of the first region that has tiles
    regions = find_regions(design, arguments.level, grid)
    region = next((name for name, _ in settings_pairs(settings, "decap_need") if regions.get(name)), None)

    def remove_decap(text):
        if region is None:
            return text
        area = reach(regions[region])
        return edit_components(text, drop={name for name, item in components.items()
                                           if item["master"].startswith("sg13g2_decap_") and item["location"]
                                           and tile_of(item["location"], grid) in area})

    cases = [("a spare removed", remove_spare, "spare count"),
             ("a cluster moved off its registers", move_cluster, "spare distance"),
             ("a spare input untied", untie_input, "spare inputs"),
             ("a cluster's window filled", fill_window, "spare free sites"),
             (f"the decap of region {region} removed", remove_decap, f"decap {region}")]
    if arguments.level != "cnr_top":
        return cases

    # Move the read-data register nearest its pin south by the limit
    paths = [path for path in read_paths(design, masters, settings, net_of) if path[4] is not None]
    nearest = min(paths, key=lambda path: path[4])[2] if paths else None
    step = int(settings_number(settings, "read_register_max_distance") * units)

    def move_read_register(text):
        return edit_components(text, moves={nearest: (0, -step)}) if nearest else text

    return cases + [("a read register moved off its pin", move_read_register, "read register distance")]


def self_test(arguments):
    """Run the check on the DEF, then on copies that each break one target."""
    original = open(arguments.def_file).read()
    failures = 0
    print("self-test: the DEF as it is", flush=True)
    if run(arguments):
        print("self-test: FAIL, the unchanged DEF does not pass", flush=True)
        failures += 1

    def move_pin(text):
        pattern = r"(- s_axis_tdata\[0\] [^;]*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \w+)"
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
        last = max(int(bit) for bit in re.findall(r"\( PIN scan_out\[(\d+)\] \)", text))
        return text.replace(f"( PIN scan_out[{last}] )", "", 1)

    cases = [("a broken scan chain", break_chain, "scan chains")]
    if arguments.level == "cnr_top":
        cases = [("a moved pin", move_pin, "pin edges"), ("an upright bank", unturn_bank, "macro orientation"),
                 ("a cell in the keep-out", cell_in_keepout, "keep-out cells"),
                 ("a signal wire on TopMetal1", wire_on_top_metal, "routing layers")] + cases
    print("self-test: finding the spares, decap regions and read-data registers", flush=True)
    try:
        cases += layout_cases(arguments)
    except ValueError as error:
        print(f"self-test: FAIL, could not make the spare, decap and read-register cases: {error}", flush=True)
        failures += 1
    folder = tempfile.mkdtemp(prefix="check_floorplan_")
    try:
        for label, change, expected in cases:
            print(f"self-test: a copy with {label}, expecting '{expected}' to fail", flush=True)
            try:
                changed = change(original)
            except (AttributeError, KeyError, ValueError) as error:
                print(f"self-test: FAIL, could not make the copy with {label}: {error!r}", flush=True)
                failures += 1
                continue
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
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan, scan, read-register, spare and decap targets.")
    parser.add_argument("def_file", nargs="?", default="build/cnr_top/place.def")
    parser.add_argument("--level", choices=["cnr_top", "cnr_engine"], default="cnr_top")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--root", default=".", help="root of the checkout")
    parser.add_argument("--self-test", action="store_true", help="also check broken copies of the DEF")
    parser.add_argument("--plan", metavar="POWER_TSV", help="print the decap regions' figures from a power table")
    parser.add_argument("--grade", type=int, choices=sorted(CLOCK_FREQUENCY),
                        help="speed grade in MHz at which the power table was taken (with --plan, default 130)")
    arguments = parser.parse_args()
    if arguments.grade is not None and not arguments.plan:
        parser.error("--grade applies to --plan only")
    if arguments.grade is None:
        arguments.grade = 130
    if arguments.level == "cnr_top" and not arguments.lef:
        arguments.lef = [os.path.join(arguments.root, "build", "cnr_engine", "views", "cnr_engine.lef")]
    if arguments.plan:
        failures = plan(arguments)
    elif arguments.self_test:
        failures = self_test(arguments)
    else:
        failures = len(run(arguments))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
