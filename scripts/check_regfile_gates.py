#!/usr/bin/env python3
"""Register-file clock gate check"""

import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
ENTRY = re.compile(r"g_bank\[(\d+)\]\.g_entry\[(\d+)\]")


class Result:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)


def trace_back(netlist, cells, net):
    """Walk back from a net through buffers to the pin that drives it"""
    buffers = []
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, buffers
        instance, pin = driver
        if not instance:
            return driver, buffers
        cell = cells[netlist.masters[instance]]
        if not cell.buffer:
            return driver, buffers
        buffers.append(instance)
        net = netlist.pins[instance][cell.inputs[0]]


def run(arguments):
    result = Result()
    started = time.time()
    print(f"reading {arguments.netlist}", flush=True)
    try:
        cells = gate_netlist.read_liberty([CELL_LIB])
        netlist = gate_netlist.read_verilog(arguments.netlist, arguments.top)
        gate_netlist.connect(netlist, cells)
    except (OSError, gate_netlist.NetlistError) as error:
        result.item("netlist", False, str(error))
        return result.failed
    print(f"{len(netlist.masters)} instances in {time.time() - started:.1f} s", flush=True)

    # Find the register file's flops and their entries
    prefix = arguments.regfile + "."
    flops = sorted(instance for instance, master in netlist.masters.items()
                   if instance.startswith(prefix) and cells[master].sequential)
    entries = {}
    unnamed = []
    for flop in flops:
        match = ENTRY.search(flop)
        if match:
            entries.setdefault((int(match.group(1)), int(match.group(2))), []).append(flop)
        else:
            unnamed.append(flop)
    expected = arguments.entries * arguments.width
    widths = sorted({len(bits) for bits in entries.values()})
    result.item("register file flops", len(flops) == expected and not unnamed
                and len(entries) == arguments.entries and widths == [arguments.width],
                f"{len(flops)} flops in {len(entries)} entries of {widths} bits, {len(unnamed)} outside an entry "
                f"(expected {arguments.entries} entries of {arguments.width})")

    # Trace every flop's clock back through buffers to its gate
    gate_of = {}
    ungated = []
    for flop in flops:
        cell = cells[netlist.masters[flop]]
        clock_pin = sorted(cell.clock_pins)[0] if cell.clock_pins else None
        net = netlist.pins[flop].get(clock_pin)
        source, _ = trace_back(netlist, cells, net) if net else (None, [])
        if source and source[0] and netlist.masters[source[0]] == arguments.gate_cell:
            gate_of[flop] = source[0]
        else:
            where = "nothing" if source is None else (f"port {source[1]}" if not source[0]
                                                      else f"{source[0]} ({netlist.masters[source[0]]})")
            ungated.append((flop, where))
    share = 100.0 * len(gate_of) / len(flops) if flops else 0.0
    result.item("flops behind a clock gate", bool(flops) and not ungated,
                f"{len(gate_of)} of {len(flops)}, {share:.2f}% through {arguments.gate_cell} and buffers only")
    for flop, where in ungated[:10]:
        print(f"      {flop} is clocked from {where}", flush=True)

    # Hold every entry to a gate of its own
    gates_of_entry = {entry: {gate_of.get(flop) for flop in bits} for entry, bits in entries.items()}
    entries_of_gate = {}
    for entry, gates in gates_of_entry.items():
        for gate in gates - {None}:
            entries_of_gate.setdefault(gate, set()).add(entry)
    split = {entry: gates for entry, gates in gates_of_entry.items() if len(gates) != 1 or None in gates}
    shared = {gate: owners for gate, owners in entries_of_gate.items() if len(owners) > 1}
    result.item("one gate to each entry", bool(entries) and not split and not shared,
                f"{len(entries_of_gate)} gates for {len(entries)} entries, {len(split)} entries on more than one "
                f"clock source, {len(shared)} gates shared by two entries or more")
    for entry, gates in sorted(split.items())[:5]:
        print(f"      entry bank {entry[0]} word {entry[1]} is clocked by {sorted(map(str, gates))}", flush=True)
    for gate, owners in sorted(shared.items())[:5]:
        print(f"      {gate} clocks entries {sorted(owners)}", flush=True)

    # Check each gate's enable and scan enable
    bad_enable = []
    bad_scan = []
    for gate in sorted(entries_of_gate):
        cell = cells[netlist.masters[gate]]
        pins = netlist.pins[gate]
        for pin in cell.inputs:
            if pin in cell.clock_pins:
                continue
            source, _ = trace_back(netlist, cells, pins.get(pin, ""))
            if pin in cell.scan_pins:
                if source != ("", arguments.scan_enable):
                    bad_scan.append(gate)
            elif source is None or not source[0] or cells[netlist.masters[source[0]]].inputs == []:
                bad_enable.append(gate)
    result.item("gate enables", bool(entries_of_gate) and not bad_enable and not bad_scan,
                f"{len(bad_enable)} gates with a constant or missing enable, {len(bad_scan)} whose scan enable "
                f"does not come from {arguments.scan_enable} through buffers")
    for gate in (bad_enable + bad_scan)[:5]:
        print(f"      {gate}", flush=True)

    print(f"FIGURE regfile_gated_flops {len(gate_of)}", flush=True)
    print(f"FIGURE regfile_gated_pct {share:.2f}", flush=True)
    print(f"checked in {time.time() - started:.1f} s", flush=True)
    return result.failed


# Self-test

def flop_blocks(text, pattern):
    return list(re.finditer(r"(\n\s*sg13g2_\w+\s+\\(" + pattern + r")\s+\()(.*?)(\);)", text, re.S))


def clock_net(block):
    return re.search(r"\.CLK\(([^)]*)\)", block.group(3)).group(1)


def with_clock(text, block, net):
    body = re.sub(r"\.CLK\([^)]*\)", f".CLK({net})", block.group(3))
    return text[:block.start(3)] + body + text[block.end(3):]


def gate_input_net(text, gate_name):
    block = re.search(r"sg13g2_slgcp_1\s+\\" + re.escape(gate_name) + r"\s+\((.*?)\);", text, re.S)
    return re.search(r"\.CLK\(([^)]*)\)", block.group(1)).group(1)


def ungate_one_flop(text):
    """Clock one flop of entry 3 from the gate's own input clock"""
    blocks = flop_blocks(text, r"u_regfile\.g_bank\[0\]\.g_entry\[3\]\.entry_value\[5\]\S*")
    clock = gate_input_net(text, "u_regfile.g_bank[0].g_entry[3].u_gate.u_cell")
    return with_clock(text, blocks[0], clock)


def share_one_gate(text):
    """Clock every flop of entry 4 from the clock net of entry 3"""
    donor = flop_blocks(text, r"u_regfile\.g_bank\[0\]\.g_entry\[3\]\.entry_value\[0\]\S*")[0]
    net = clock_net(donor)
    for block in reversed(flop_blocks(text, r"u_regfile\.g_bank\[0\]\.g_entry\[4\]\.entry_value\[\d+\]\S*")):
        text = with_clock(text, block, net)
    return text


def self_test(arguments):
    failures = 0
    print("self-test: the netlist as it is", flush=True)
    if run(arguments):
        print("self-test: FAIL, the unchanged netlist does not pass", flush=True)
        failures += 1
    original = open(arguments.netlist).read()
    cases = [("a flop clocked around its gate", ungate_one_flop, "flops behind a clock gate"),
             ("two entries on one gate", share_one_gate, "one gate to each entry")]
    folder = os.path.join(arguments.work, "self_test", "regfile_gates")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for number, (label, change, expected) in enumerate(cases):
        print(f"self-test: a copy with {label}, expecting '{expected}' to fail", flush=True)
        try:
            changed = change(original)
        except (AttributeError, IndexError) as error:
            changed = original
            print(f"self-test: could not make the copy ({error})", flush=True)
        if changed == original:
            print(f"self-test: FAIL, the copy with {label} is unchanged", flush=True)
            failures += 1
            continue
        path = os.path.join(folder, f"case{number}.v")
        with open(path, "w") as target:
            target.write(changed)
        copy = argparse.Namespace(**vars(arguments))
        copy.netlist = path
        if expected not in run(copy):
            print(f"self-test: FAIL, the copy with {label} did not fail '{expected}'", flush=True)
            failures += 1
    print(f"self-test: {'PASS' if failures == 0 else 'FAIL'}, {len(cases) + 1} cases, {failures} wrong", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the register file's flops to their clock gates.")
    parser.add_argument("netlist", help="the engine's final netlist")
    parser.add_argument("--top", default="cnr_engine")
    parser.add_argument("--regfile", default="u_regfile", help="instance of the register file")
    parser.add_argument("--entries", type=int, default=64)
    parser.add_argument("--width", type=int, default=32)
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--work", default="build/checks", help="folder for the self-test's copies")
    parser.add_argument("--self-test", action="store_true", help="check doctored copies of the netlist instead")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(1 if self_test(arguments) else 0)
    failed = run(arguments)
    print(f"REGFILE GATES {'PASS' if not failed else 'FAIL'}" + (f": {', '.join(failed)}" if failed else ""),
          flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
