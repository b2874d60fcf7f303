#!/usr/bin/env python3
"""Arcs of a block's Liberty views by port group"""

import argparse
import re
import sys

TOKENS = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)

# Arcs that are summed up, with the timing groups they come from
# Early times stand in the groups with an sdf_cond.
KINDS = [
    ("c2q_late", "clock to output, late", "rising_edge", False, max),
    ("c2q_early", "clock to output, early", "rising_edge", True, min),
    ("setup", "setup", "setup_rising", None, max),
    ("hold", "hold", "hold_rising", None, max),
    ("tree_max", "clock tree, late", "max_clock_tree_path", None, max),
    ("tree_min", "clock tree, early", "min_clock_tree_path", None, min),
]


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKENS.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable text at character {position}")
            return
        position = match.end()
        comment, string, punctuation, _, word = match.groups()
        if comment is not None:
            continue
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word


def parse(text):
    """The library group of a Liberty file"""
    stream = list(tokens(text))
    stack = [Group("file", [])]
    at = 0
    while at < len(stream):
        token = stream[at]
        if token == "}":
            if len(stack) < 2:
                raise ValueError("a '}' closes no group")
            stack.pop()
            at += 1
            continue
        name = token
        if at + 1 >= len(stream):
            raise ValueError(f"'{name}' ends the file")
        if stream[at + 1] == ":":
            end = stream.index(";", at + 2)
            stack[-1].attributes[name] = " ".join(stream[at + 2:end])
            at = end + 1
        elif stream[at + 1] == "(":
            end = stream.index(")", at + 2)
            args = [item for item in stream[at + 2:end] if item != ","]
            if end + 1 < len(stream) and stream[end + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at = end + 2
            else:
                stack[-1].complex.setdefault(name, []).append(args)
                at = end + 2 if end + 1 < len(stream) and stream[end + 1] == ";" else end + 1
        else:
            raise ValueError(f"'{name}' is followed by '{stream[at + 1]}'")
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} groups are left open")
    libraries = [group for group in stack[0].groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(args):
    return [float(value) for item in args for value in item.split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear interpolation on one axis, extrapolated past its ends"""
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


def evaluate(table, templates, point):
    """A table's value at the point's variables"""
    template = templates.get(table.args[0] if table.args else "scalar")
    values = numbers(table.complex["values"][0])
    if template is None:
        if len(values) != 1:
            raise ValueError(f"table {table.kind} has no template")
        return values[0]
    variables = template["variables"]
    axes = [numbers(table.complex[f"index_{number + 1}"][0]) if f"index_{number + 1}" in table.complex
            else template["indices"][number] for number in range(len(variables))]
    try:
        points = [point[variable] for variable in variables]
    except KeyError as error:
        raise ValueError(f"no value is set for {error.args[0]}") from None
    if len(variables) == 1:
        return interpolate(axes[0], values, points[0])
    columns = len(axes[1])
    if len(values) != len(axes[0]) * columns:
        raise ValueError(f"table {table.kind} has {len(values)} values for {len(axes[0])} x {columns}")
    rows = [interpolate(axes[1], values[row * columns:(row + 1) * columns], points[1]) for row in range(len(axes[0]))]
    return interpolate(axes[0], rows, points[0])


def arcs(path, point, by_pin=False):
    """{(group, kind): (value, pin)} of one view, with the library's name and voltage"""
    with open(path) as source:
        library = parse(source.read())
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = [group.attributes[f"variable_{number}"] for number in (1, 2, 3)
                         if f"variable_{number}" in group.attributes]
            indices = [numbers(group.complex[f"index_{number + 1}"][0]) for number in range(len(variables))]
            templates[group.args[0]] = {"variables": variables, "indices": indices}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells")
    pins = [group for group in cells[0].groups if group.kind == "pin"]
    pins += [pin for bus in cells[0].groups if bus.kind == "bus" for pin in bus.groups if pin.kind == "pin"]
    found = {}
    for pin in pins:
        name = pin.args[0]
        port_group = name if by_pin else re.sub(r"\[\d+\]$", "", name)
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            for key, _, timing_type, early, pick in KINDS:
                if timing.attributes.get("timing_type") != timing_type:
                    continue
                if early is not None and ("sdf_cond" in timing.attributes) != early:
                    continue
                tables = [table for table in timing.groups
                          if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
                if not tables:
                    raise ValueError(f"pin {name} has a {timing_type} arc without tables")
                value = pick(evaluate(table, templates, point) for table in tables)
                if (port_group, key) not in found or pick(value, found[port_group, key][0]) == value:
                    found[port_group, key] = (value, name)
    if not found:
        raise ValueError("no arcs")
    return library.args[0], library.attributes.get("nom_voltage", "?"), found


def main():
    parser = argparse.ArgumentParser(description="Print the arcs of Liberty views by port group, at one clock slew, "
                                                 "data slew and load, against a reference view.")
    parser.add_argument("views", nargs="+", help="Liberty files of one cell")
    parser.add_argument("--reference", action="append", default=[],
                        help="a reference view for each view, in the same order")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="ns at the clock pin")
    parser.add_argument("--data-slew", type=float, default=0.1, help="ns at a data input")
    parser.add_argument("--load", type=float, default=0.02, help="pF on an output")
    parser.add_argument("--groups", nargs="*", help="port groups to print; default all")
    parser.add_argument("--by-pin", action="store_true", help="take each pin as a group of its own")
    arguments = parser.parse_args()
    if arguments.reference and len(arguments.reference) != len(arguments.views):
        parser.error("give one reference for each view")
    point = {"related_pin_transition": arguments.clock_slew, "input_net_transition": arguments.clock_slew,
             "constrained_pin_transition": arguments.data_slew, "total_output_net_capacitance": arguments.load}
    failed = False
    for number, view in enumerate(arguments.views):
        reference = arguments.reference[number] if arguments.reference else None
        try:
            name, voltage, found = arcs(view, point, arguments.by_pin)
            old = arcs(reference, point, arguments.by_pin)[2] if reference else {}
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL  {view}: {error}", flush=True)
            failed = True
            continue
        print(f"view {name} ({voltage} V) from {view}" + (f", against {reference}" if reference else ""), flush=True)
        print(f"  clock slew {arguments.clock_slew} ns, data slew {arguments.data_slew} ns, "
              f"load {arguments.load} pF; worst pin of each group", flush=True)
        print(f"  {'group':20}{'arc':24}{'ns':>9}" + (f"{'reference':>11}{'change':>9}" if reference else "")
              + "  pin", flush=True)
        groups = sorted({group for group, _ in found})
        for group in arguments.groups or groups:
            for key, label, *_ in KINDS:
                if (group, key) not in found:
                    continue
                value, pin = found[group, key]
                line = f"  {group:20}{label:24}{value:9.3f}"
                if reference:
                    if (group, key) not in old:
                        print(f"FAIL  {reference}: no {label} arc in {group}", flush=True)
                        failed = True
                        continue
                    line += f"{old[group, key][0]:11.3f}{value - old[group, key][0]:+9.3f}"
                print(line + f"  {pin}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
