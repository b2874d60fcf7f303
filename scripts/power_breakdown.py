#!/usr/bin/env python3
"""Power breakdown by unit and register group"""

import argparse
import collections
import csv
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
PHYSICAL = re.compile(r"^(sg13g2_(fill|decap|antenna|tie)|sg13g2_.*tap)")


class BreakdownError(Exception):
    pass


def read_instances(path):
    power = {}
    masters = {}
    with open(path) as source:
        rows = csv.DictReader(source, delimiter="\t")
        for name in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if name not in (rows.fieldnames or []):
                raise BreakdownError(f"{path}: no column {name}")
        for row in rows:
            power[row["instance"]] = float(row["total_w"])
            masters[row["instance"]] = row["cell"]
    if not power:
        raise BreakdownError(f"{path}: no instances")
    return power, masters


def read_activity(path):
    rates = {}
    with open(path) as source:
        for line in source:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise BreakdownError(f"{path}: no activity lines")
    return rates


def unit_of(instance):
    """The unit that an instance's name places it in, or None for a flat name"""
    if "." not in instance:
        return None
    return re.sub(r"\[\d+\]$", "", instance.split(".")[0])


def clock_network(netlist, cells):
    """Instances that drive clock pins, ahead of the registers and macros"""
    found = set()
    pending = []
    for instance, pins in netlist.pins.items():
        cell = cells[netlist.masters[instance]]
        for pin, net in pins.items():
            if gate_netlist.base_pin(pin) in cell.clock_pins:
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if not driver or not driver[0] or driver[0] in found:
            continue
        instance = driver[0]
        cell = cells[netlist.masters[instance]]
        if cell.sequential:
            continue
        found.add(instance)
        for pin, input_net in netlist.pins[instance].items():
            if cell.direction.get(gate_netlist.base_pin(pin)) == "input" and gate_netlist.base_pin(pin) not in cell.scan_pins:
                pending.append(input_net)
    return found


def assign_units(netlist, cells, clock_cells, level):
    """Each instance's unit: its name's, else the unit of the registers it feeds"""
    units = {}
    for instance in netlist.masters:
        master = netlist.masters[instance]
        if instance.startswith("spare_"):
            units[instance] = "spare cells"
        elif PHYSICAL.match(master):
            units[instance] = "fill, decap, ties and antenna"
        elif instance in clock_cells and not cells[master].clock_gate:
            units[instance] = "clock tree"
        else:
            units[instance] = unit_of(instance)
    feeds = {}
    for instance, unit in list(units.items()):
        if unit is not None:
            continue
        votes = collections.Counter()
        groups = collections.Counter()
        for target, _pin in gate_netlist.fanout(netlist, cells, gate_netlist.output_nets(netlist, cells, instance)):
            votes[units.get(target) or (level if target else "output ports")] += 1
            if target and cells[netlist.masters[target]].sequential:
                groups[gate_netlist.register_group(target)] += 1
        # Break ties by name, so that every run attributes alike
        if votes:
            units[instance] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        else:
            units[instance] = level
        if groups:
            feeds[instance] = min(groups.items(), key=lambda item: (-item[1], item[0]))[0]
    return units, feeds


def gate_of(netlist, cells, instance, pin):
    """The clock gate or port that drives a clock pin, through buffers"""
    net = netlist.pins[instance][pin]
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        source, source_pin = driver
        if not source:
            return "port " + source_pin
        cell = cells[netlist.masters[source]]
        if cell.clock_gate:
            return source
        if not cell.buffer and not re.match(r"sg13g2_inv", cell.name):
            return source
        net = netlist.pins[source][cell.inputs[0]]


def run(arguments):
    started = time.time()
    print(f"power_breakdown: reading {arguments.instances}", flush=True)
    power, masters = read_instances(arguments.instances)
    print(f"power_breakdown: reading {arguments.activity}", flush=True)
    rates = read_activity(arguments.activity)
    print(f"power_breakdown: reading {arguments.netlist}", flush=True)
    cells = gate_netlist.read_liberty(arguments.lib)
    netlist = gate_netlist.read_verilog(arguments.netlist, arguments.top)
    gate_netlist.connect(netlist, cells)
    missing = sorted(set(netlist.masters) - set(power))
    if missing:
        raise BreakdownError(f"{len(missing)} netlist instances have no power figure, first {missing[0]}")
    print(f"power_breakdown: {len(netlist.masters)} instances in {time.time() - started:.1f} s", flush=True)

    frequency = 1e3 / arguments.period_ns * 1e6
    clock_cells = clock_network(netlist, cells)
    units, feeds = assign_units(netlist, cells, clock_cells, arguments.top)
    fed = collections.Counter()
    for instance, group in feeds.items():
        fed[group] += power[instance]
    total = sum(power.values())

    # Sum by unit and kind of cell
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for instance, master in netlist.masters.items():
        cell = cells[master]
        if cell.sequential and not master.startswith("RM_"):
            kind = "registers"
        elif cell.clock_gate:
            kind = "clock gates"
        elif master.startswith("RM_") or master.startswith("cnr_"):
            kind = "macros"
        else:
            kind = "logic"
        by_unit[units[instance]][kind] += power[instance]
        by_unit[units[instance]]["cells"] += 1

    physical = set(power) - set(netlist.masters)
    for instance in physical:
        by_unit["cells outside the netlist"]["logic"] += power[instance]
        by_unit["cells outside the netlist"]["cells"] += 1

    # Sum by register group
    groups = collections.OrderedDict()
    sink_capacitance = 0.0
    for instance in sorted(netlist.masters):
        master = netlist.masters[instance]
        cell = cells[master]
        for pin in netlist.pins[instance]:
            if gate_netlist.base_pin(pin) in cell.clock_pins:
                sink_capacitance += cell.capacitance.get(gate_netlist.base_pin(pin), 0.0)
        if not cell.sequential or master.startswith("RM_") or master.startswith("cnr_"):
            continue
        if instance.startswith("spare_"):
            name = "spare flops"
        else:
            name = gate_netlist.register_group(instance)
        clock_pins = [pin for pin in netlist.pins[instance] if gate_netlist.base_pin(pin) in cell.clock_pins]
        output_pins = [pin for pin in netlist.pins[instance] if cell.direction.get(gate_netlist.base_pin(pin)) == "output"]
        if len(clock_pins) != 1 or not output_pins:
            raise BreakdownError(f"{instance}: {len(clock_pins)} clock pins and {len(output_pins)} outputs")
        clock_key = f"{instance}.{clock_pins[0]}"
        output_key = f"{instance}.{output_pins[0]}"
        for key in (clock_key, output_key):
            if key not in rates:
                raise BreakdownError(f"no activity for {key}")
        group = groups.setdefault(name, {"unit": units[instance], "flops": 0, "power": 0.0, "clocked": 0.0,
                                         "changes": 0.0, "capacitance": 0.0, "gates": set()})
        group["flops"] += 1
        group["power"] += power[instance]
        group["clocked"] += rates[clock_key] / 2.0 / frequency
        group["changes"] += rates[output_key] / frequency
        group["capacitance"] += cell.capacitance.get(gate_netlist.base_pin(clock_pins[0]), 0.0)
        driver = gate_of(netlist, cells, instance, clock_pins[0])
        if driver and not driver.startswith("port") and cells[netlist.masters[driver]].clock_gate:
            group["gates"].add(driver)
    if sink_capacitance <= 0.0:
        raise BreakdownError("no clock pin capacitance in Liberty")

    # Write the tables
    unit_rows = sorted(by_unit.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "cells"))
    with open(arguments.out_units, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["unit", "cells", "registers_mw", "clock_gates_mw", "logic_mw", "macros_mw", "total_mw", "share_pct"])
        for unit, kinds in unit_rows:
            unit_total = sum(v for k, v in kinds.items() if k != "cells")
            writer.writerow([unit, kinds["cells"]] + [f"{kinds[k] * 1e3:.3f}" for k in
                            ("registers", "clock gates", "logic", "macros")]
                            + [f"{unit_total * 1e3:.3f}", f"{100.0 * unit_total / total:.1f}"])
    group_rows = sorted(groups.items(), key=lambda item: -item[1]["power"])
    with open(arguments.out_groups, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["register", "unit", "flops", "gates", "clocked_pct", "bit_changes_pct", "power_mw",
                         "uw_per_flop", "clock_pin_share_pct", "logic_mw"])
        for name, group in group_rows:
            flops = group["flops"]
            writer.writerow([name, group["unit"], flops, len(group["gates"]),
                             f"{100.0 * group['clocked'] / flops:.1f}", f"{100.0 * group['changes'] / flops:.1f}",
                             f"{group['power'] * 1e3:.3f}", f"{group['power'] * 1e6 / flops:.2f}",
                             f"{100.0 * group['capacitance'] / sink_capacitance:.2f}", f"{fed[name] * 1e3:.3f}"])

    # Report the largest
    print(f"power_breakdown: {total * 1e3:.2f} mW in {len(netlist.masters)} instances", flush=True)
    for unit, kinds in unit_rows[:arguments.show]:
        unit_total = sum(v for k, v in kinds.items() if k != "cells")
        print(f"  unit {unit:32s} {unit_total * 1e3:8.3f} mW  registers {kinds['registers'] * 1e3:7.3f}"
              f"  logic {kinds['logic'] * 1e3:7.3f}")
    for name, group in group_rows[:arguments.show]:
        flops = group["flops"]
        print(f"  register {name:48s} {flops:5d} flops {group['power'] * 1e3:7.3f} mW"
              f"  clocked {100.0 * group['clocked'] / flops:5.1f}%  changes {100.0 * group['changes'] / flops:5.1f}%")
    print(f"power_breakdown: wrote {arguments.out_units} and {arguments.out_groups}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off power table of each instance")
    parser.add_argument("--activity", required=True, help="sign-off activity annotation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--period-ns", type=float, default=7.69)
    parser.add_argument("--out-units", required=True)
    parser.add_argument("--out-groups", required=True)
    parser.add_argument("--show", type=int, default=20)
    arguments = parser.parse_args()
    try:
        run(arguments)
    except (OSError, ValueError, BreakdownError, gate_netlist.NetlistError) as error:
        print(f"power_breakdown: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
