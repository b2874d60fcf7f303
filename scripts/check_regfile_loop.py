#!/usr/bin/env python3
"""Register-file read and loop check"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
EXCEPTIONS = re.compile(r"^\s*(set_multicycle_path|set_false_path|set_max_delay|set_min_delay)\b", re.M)


class Result:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)


def is_data_pin(cell, pin):
    """A register input that a functional path can end at: neither its clock nor its scan pins"""
    base = gate_netlist.base_pin(pin)
    return base not in cell.clock_pins and base not in cell.scan_pins


def classify(instance, patterns):
    for label, pattern in patterns:
        if instance.startswith(pattern):
            return label
    return None


def register_graph(netlist, cells, flops):
    """Registers reached in one stage from each register, walking out from the register file

    The walk stops at register-file flops, so the graph holds every register
    on a path from the register file back to it, and registers that lead
    elsewhere.
    """
    successors = {}
    pending = list(flops)
    seen = set(flops)
    while pending:
        register = pending.pop()
        targets = set()
        for instance, pin in gate_netlist.fanout(netlist, cells, gate_netlist.output_nets(netlist, cells, register)):
            if instance and is_data_pin(cells[netlist.masters[instance]], pin):
                targets.add(instance)
        successors[register] = targets
        for target in targets:
            if target not in seen:
                seen.add(target)
                pending.append(target)
    return successors


def loop_depths(successors, flops):
    """Register stages from a register-file flop back to one, by the shortest and the longest path

    A stage is one register that a value passes on its way, counting the
    register-file flop that takes the result and not the one that held the
    operand. A value read from an entry in cycle R and written back at the
    end of cycle R + n - 1 has passed n stages, so n is the loop in cycles.
    Only data inputs count: scan paths and clock pins are no stages.
    """
    flops = set(flops)
    predecessors = {}
    for source, targets in successors.items():
        for target in targets:
            predecessors.setdefault(target, set()).add(source)

    # Keep the registers that lie on some path back to the register file
    back = set()
    pending = deque(flops)
    while pending:
        register = pending.popleft()
        for source in predecessors.get(register, ()):
            if source not in flops and source not in back:
                back.add(source)
                pending.append(source)
    inner = {register for register in back if register in successors}

    # Order them, which fails on a loop that avoids the register file
    count = {register: sum(1 for source in predecessors.get(register, ()) if source in inner) for register in inner}
    order = deque(register for register, number in count.items() if number == 0)
    ordered = []
    while order:
        register = order.popleft()
        ordered.append(register)
        for target in successors[register]:
            if target in inner:
                count[target] -= 1
                if count[target] == 0:
                    order.append(target)
    if len(ordered) != len(inner):
        return None, None, sorted(set(inner) - set(ordered))

    # Longest and shortest stage counts, with the chain of the longest
    longest = {}
    shortest = {}
    chain = {}
    for register in ordered:
        best = None
        for source in sorted(predecessors.get(register, ())):
            if source in flops:
                length, low, previous = 1, 1, source
            elif source in inner:
                length, low, previous = longest[source] + 1, shortest[source] + 1, source
            else:
                continue
            if best is None or length > best[0]:
                best = (length, previous)
            shortest[register] = min(shortest.get(register, low), low)
        longest[register] = best[0]
        chain[register] = best[1]
    loops = []
    for flop in flops:
        for source in predecessors.get(flop, ()):
            if source in flops:
                loops.append((1, 1, source, flop))
            elif source in inner:
                loops.append((longest[source] + 1, shortest[source] + 1, source, flop))
    if not loops:
        return None, None, []
    deepest = max(loops)
    path = [deepest[3], deepest[2]]
    while path[-1] in chain:
        path.append(chain[path[-1]])
    return deepest[0], min(loop[1] for loop in loops), list(reversed(path))


def run_timing(arguments, netlist_path, sdc_path, folder):
    """Worst setup slack to every endpoint of the register file's flops, from the static timer"""
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, CHECK_LIBS=" ".join(arguments.lib), CHECK_NETLIST=netlist_path,
                       CHECK_TOP=arguments.top, CHECK_SPEF=arguments.spef, CHECK_SDC=sdc_path,
                       CHECK_OUT=folder, CHECK_REGFILE=arguments.regfile, SIGNOFF_MODE=arguments.mode)
    paths = os.path.join(folder, "paths.txt")
    if os.path.exists(paths):
        os.remove(paths)
    log = os.path.join(folder, "sta.log")
    print(f"timing the routed engine at the slow corner, {arguments.mode} mode (log {log})", flush=True)
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "regfile_paths.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout).returncode
    if status != 0 or not os.path.exists(paths):
        return None, f"the timer stopped with status {status}, see {log}"
    ends = []
    for line in open(paths):
        fields = line.split()
        if len(fields) != 4 or fields[0] != "path":
            return None, f"unreadable line in {paths}: {line.strip()}"
        ends.append((float(fields[1]), fields[2], fields[3]))
    constraints = open(os.path.join(folder, "constraints.sdc")).read()
    return (ends, EXCEPTIONS.findall(constraints)), None


def run(arguments, netlist_path=None, sdc_path=None, timing=True):
    netlist_path = netlist_path or arguments.netlist
    sdc_path = sdc_path or arguments.sdc
    result = Result()
    started = time.time()
    print(f"reading {netlist_path}", flush=True)
    try:
        cells = gate_netlist.read_liberty(arguments.lib)
        netlist = gate_netlist.read_verilog(netlist_path, arguments.top)
        gate_netlist.connect(netlist, cells)
    except (OSError, gate_netlist.NetlistError) as error:
        result.item("netlist", False, str(error))
        return result.failed
    print(f"{len(netlist.masters)} instances in {time.time() - started:.1f} s", flush=True)
    patterns = [tuple(pair.split("=", 1)) for pair in arguments.read_registers]

    # Find the register file's flops
    flops = sorted(instance for instance, master in netlist.masters.items()
                   if instance.startswith(arguments.regfile + ".") and cells[master].sequential)
    result.item("register file flops", len(flops) > 0, f"{len(flops)} flops under {arguments.regfile}")
    if not flops:
        return result.failed

    # Follow each flop's output through combinational cells to the first registers
    endpoints = {}
    unread = []
    for flop in flops:
        reached = gate_netlist.fanout(netlist, cells, gate_netlist.output_nets(netlist, cells, flop))
        functional = {(instance, pin) for instance, pin in reached
                      if not instance or is_data_pin(cells[netlist.masters[instance]], pin)
                      or cells[netlist.masters[instance]].clock_gate}
        for end in functional:
            endpoints.setdefault(end, set()).add(flop)
        if not any(instance and classify(instance, patterns) == patterns[0][0] for instance, _ in functional):
            unread.append(flop)
    groups = {}
    stray = []
    for (instance, pin), sources in sorted(endpoints.items()):
        label = classify(instance, patterns) if instance else None
        cell = cells[netlist.masters[instance]] if instance else None
        if label is None or cell.clock_gate or pin in cell.clock_pins:
            stray.append((instance or "port", pin, len(sources)))
        else:
            groups[label] = groups.get(label, 0) + 1
    summary = ", ".join(f"{count} {label}" for label, count in groups.items()) or "none"
    result.item("one register stage after the read", not stray and not unread,
                f"endpoints: {summary}, {len(stray)} elsewhere, {len(unread)} flops that reach no "
                f"{patterns[0][0]} register")
    for instance, pin, count in stray[:10]:
        print(f"      {instance}/{pin} is reached from {count} register-file flops", flush=True)
    for flop in unread[:5]:
        print(f"      {flop} reaches no {patterns[0][0]} register", flush=True)

    # Count the register stages of the loop back to the register file
    successors = register_graph(netlist, cells, flops)
    deepest, shallowest, path = loop_depths(successors, flops)
    if deepest is None and path:
        result.item("read to write-back loop", False,
                    f"{len(path)} registers sit on a loop that avoids the register file, e.g. {path[0]}")
    elif deepest is None:
        result.item("read to write-back loop", False, "no path leads back to the register file")
    else:
        result.item("read to write-back loop", deepest <= arguments.max_depth,
                    f"{shallowest} to {deepest} register stages from a read back to an entry "
                    f"(at most {arguments.max_depth})")
        stages = [gate_netlist.register_group(register) for register in path]
        print(f"      longest: {' -> '.join(stages)}", flush=True)
        print(f"FIGURE regfile_loop_cycles {deepest}", flush=True)
    print(f"structure checked in {time.time() - started:.1f} s", flush=True)
    if not timing:
        return result.failed

    # Time the read paths on the routed wires
    try:
        found, error = run_timing(arguments, netlist_path, sdc_path, os.path.join(arguments.work, "regfile_loop"))
    except (OSError, subprocess.TimeoutExpired) as problem:
        found, error = None, str(problem)
    if found is None:
        result.item("read timing", False, error)
        return result.failed
    ends, exceptions = found
    timed = []
    for slack, start, end in ends:
        instance, _, pin = end.rpartition("/")
        master = netlist.masters.get(instance)
        if master and not is_data_pin(cells[master], pin):
            continue
        timed.append((slack, start, instance, pin))
    timed_set = {(instance or "port", pin) for _, _, instance, pin in timed}
    structural = {(instance or "port", pin) for instance, pin in endpoints}
    missing = structural - timed_set
    extra = timed_set - structural
    outside = [item for item in timed if not item[2] or classify(item[2], patterns) is None]
    worst = min(timed) if timed else None
    result.item("timer agrees on the endpoints", bool(timed) and not missing and not extra and not outside,
                f"{len(timed)} timed endpoints, {len(missing)} found only in the netlist, {len(extra)} only "
                f"by the timer, {len(outside)} outside the read registers")
    for name, pin in sorted(missing | extra)[:5]:
        print(f"      {name}/{pin}", flush=True)
    result.item("no timing exceptions", not exceptions,
                f"{len(exceptions)} exceptions in the constraints as read ({', '.join(sorted(set(exceptions)))})"
                if exceptions else "no multicycle, false or max-delay path in the constraints as read")
    if worst is not None:
        for label, _ in patterns:
            group = [item for item in timed if item[2] and classify(item[2], patterns) == label]
            if group:
                low = min(group)
                print(f"      worst {label}: {low[0]:.3f} ns, {low[1]} to {low[2]}/{low[3]}", flush=True)
        result.item("read setup slack", worst[0] > 0.0,
                    f"worst {worst[0]:.3f} ns at the slow corner, {worst[1]} to {worst[2]}/{worst[3]}")
        print(f"FIGURE regfile_read_slack_ns {worst[0]:.3f}", flush=True)
    print(f"checked in {time.time() - started:.1f} s", flush=True)
    return result.failed


# Self-test

def stretch_loop(text, arguments):
    """Put three more registers between the multiplier and one register-file flop"""
    cells = gate_netlist.read_liberty(arguments.lib)
    netlist = gate_netlist.read_verilog(arguments.netlist, arguments.top)
    gate_netlist.connect(netlist, cells)
    flops = sorted(instance for instance, master in netlist.masters.items()
                   if instance.startswith(arguments.regfile + ".") and cells[master].sequential)
    _, _, path = loop_depths(register_graph(netlist, cells, flops), flops)
    target, source = path[-1], path[-2]
    source_net = gate_netlist.output_nets(netlist, cells, source)[0]
    block = re.search(r"(\n\s*sg13g2_\w+\s+\\" + re.escape(target) + r"\s+\()(.*?)(\);)", text, re.S)
    body = re.sub(r"\.D\([^)]*\)", ".D(self_test_stage_3)", block.group(2))
    text = text[:block.start(2)] + body + text[block.end(2):]
    added = "".join(
        f" wire self_test_stage_{stage} ;\n sg13g2_dfrbpq_1 self_test_register_{stage} (.CLK(clk), .RESET_B(1'b1), "
        f".D({previous}), .Q(self_test_stage_{stage}));\n"
        for stage, previous in ((1, "\\" + source_net + " " if not re.fullmatch(r"\w+", source_net) else source_net),
                                (2, "self_test_stage_1"), (3, "self_test_stage_2")))
    return text.replace("endmodule", added + "endmodule", 1)


def shorten_period(text):
    """Cut the functional period of every grade to 3 ns"""
    return re.sub(r"^(\s*set functional_period )[0-9.]+$", r"\g<1>3.0", text, flags=re.M)


def self_test(arguments):
    failures = 0
    folder = os.path.join(arguments.work, "self_test", "regfile_loop")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    print("self-test: the netlist as it is", flush=True)
    if run(arguments):
        print("self-test: FAIL, the unchanged netlist does not pass", flush=True)
        failures += 1

    print("self-test: a copy with three more registers in the loop, expecting 'read to write-back loop' to fail",
          flush=True)
    netlist_copy = os.path.join(folder, "stretched.v")
    with open(netlist_copy, "w") as target:
        target.write(stretch_loop(open(arguments.netlist).read(), arguments))
    if "read to write-back loop" not in run(arguments, netlist_path=netlist_copy, timing=False):
        print("self-test: FAIL, the stretched loop passed", flush=True)
        failures += 1

    print("self-test: constraints with a 3 ns period, expecting 'read setup slack' to fail", flush=True)
    original = open(arguments.sdc).read()
    sdc_copy = os.path.join(folder, os.path.basename(arguments.sdc))
    changed = shorten_period(original)
    if changed == original:
        print("self-test: FAIL, could not shorten the period in the constraints", flush=True)
        failures += 1
    else:
        with open(sdc_copy, "w") as target:
            target.write(changed)
        copy = argparse.Namespace(**vars(arguments))
        copy.work = folder
        if "read setup slack" not in run(copy, sdc_path=sdc_copy):
            print("self-test: FAIL, the short period passed", flush=True)
            failures += 1
    print(f"self-test: {'PASS' if failures == 0 else 'FAIL'}, 3 cases, {failures} wrong", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the register file's read and loop to their cycle counts.")
    parser.add_argument("netlist", help="the engine's final netlist")
    parser.add_argument("--spef", required=True, help="parasitics of the routed engine")
    parser.add_argument("--sdc", default="constraints/cnr_engine.sdc")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--lib", action="append", default=[], help="Liberty at the slow corner")
    parser.add_argument("--top", default="cnr_engine")
    parser.add_argument("--regfile", default="u_regfile", help="instance of the register file")
    parser.add_argument("--read-registers", action="append", default=[],
                        help="LABEL=PREFIX of the registers a read may end at, the butterfly's first")
    parser.add_argument("--max-depth", type=int, default=8, help="register stages of the loop, at most")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the timer")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--self-test", action="store_true", help="check doctored copies instead")
    arguments = parser.parse_args()
    arguments.lib = arguments.lib or [CELL_LIB]
    # The store lanes read the register file too, into the engine's store registers
    arguments.read_registers = arguments.read_registers or ["butterfly=u_butterfly.operand_data",
                                                            "store lane=store_data"]
    if arguments.self_test:
        sys.exit(1 if self_test(arguments) else 0)
    failed = run(arguments)
    print(f"REGFILE LOOP {'PASS' if not failed else 'FAIL'}" + (f": {', '.join(failed)}" if failed else ""),
          flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
