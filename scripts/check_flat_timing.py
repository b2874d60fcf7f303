#!/usr/bin/env python3
"""Flat timing across the levels"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
CORNER_LIBS = {
    "slow": [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    + [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_slow_1p08V_125C.lib") for name in SRAMS],
    "fast": [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_fast_1p32V_m40C.lib")]
    + [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_fast_1p32V_m55C.lib") for name in SRAMS],
}
FIGURES = {
    "setup_wns": re.compile(r"^worst slack max (\S+)$", re.M),
    "setup_tns": re.compile(r"^tns max (\S+)$", re.M),
    "hold_wns": re.compile(r"^worst slack min (\S+)$", re.M),
    "hold_tns": re.compile(r"^tns min (\S+)$", re.M),
    "unannotated": re.compile(r"^Found (\d+) unannotated drivers\.$", re.M),
    "partial": re.compile(r"^Found (\d+) partially unannotated drivers\.$", re.M),
}


class Result:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)


def session(arguments, blocks, top_spef, mode, corner, sdc, folder):
    """Time one mode at one corner and return its figures, or the reason it gave none"""
    netlists = [netlist for _, netlist, _ in blocks] + [arguments.top_netlist]
    spefs = [item for master, _, spef in blocks if spef for item in (master, spef)]
    name = os.path.join(folder, f"{mode}_{corner}")
    environment = dict(os.environ, CHECK_LIBS=" ".join(CORNER_LIBS[corner]), CHECK_NETLISTS=" ".join(netlists),
                       CHECK_TOP=arguments.top, CHECK_BLOCK_SPEFS=" ".join(spefs),
                       CHECK_TOP_SPEF=top_spef, CHECK_SDC=sdc, CHECK_OUT=name, SIGNOFF_MODE=mode)
    started = time.time()
    with open(name + ".log", "w") as log:
        try:
            status = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"no answer within {arguments.timeout} s"
    text = open(name + ".log").read()
    if status != 0 or "flat: done" not in text:
        errors = [line for line in text.splitlines() if "Error" in line]
        return None, f"the timer stopped with status {status}: {errors[0] if errors else 'see ' + name + '.log'}"
    figures = {}
    for key, pattern in FIGURES.items():
        match = pattern.search(text)
        if not match:
            return None, f"no '{key}' in {name}.log"
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            return None, f"'{key}' reads {match.group(1)} in {name}.log"
    figures["seconds"] = time.time() - started

    # Sort the drivers that lack parasitics
    # A block's SPEF and the top's meet at the block's pins, and the timer
    # does not join them, so a net that crosses a pin is annotated on one
    # side only. That is noted, not failed. An output that drives nothing
    # needs no parasitics.
    figures["floating"] = figures["missing"] = figures["boundary"] = 0
    examples = []
    for driver, loads in re.findall(r"^flat: unannotated (\S+) (\d+)$", text, re.M):
        if int(loads):
            figures["missing"] += 1
            examples.append(driver)
        else:
            figures["floating"] += 1
    crossing = set()
    inside = set()
    for driver, load in re.findall(r"^flat: partial (\S+) (\S+)$", text, re.M):
        (crossing if level_of(driver) != level_of(load) else inside).add(driver)
    figures["boundary"] = len(crossing - inside)
    figures["missing"] += len(inside)
    examples.extend(sorted(inside))
    figures["examples"] = examples[:5]
    return figures, None


def level_of(pin):
    """The hierarchical instance that holds a pin's cell, empty at the top"""
    instance = pin.rpartition("/")[0]
    return instance.rpartition("/")[0]


def run(arguments, sdc=None, modes=None, corners=None, folder=None):
    sdc = sdc or arguments.sdc
    modes = modes or arguments.modes
    corners = corners or arguments.corners
    folder = folder or os.path.join(arguments.work, "flat_timing")
    os.makedirs(folder, exist_ok=True)
    result = Result()

    # Say which parasitics are there before any timing
    blocks = [tuple(pair.split(",")) for pair in arguments.block]
    if any(len(block) != 3 for block in blocks):
        result.item("blocks", False, "a block is given as MASTER,NETLIST,SPEF")
        return result.failed
    missing = [path for path in [arguments.top_netlist] + [netlist for _, netlist, _ in blocks]
               if not os.path.exists(path)]
    if missing:
        result.item("netlists", False, f"missing {', '.join(missing)}")
        return result.failed
    levels = [(arguments.top, arguments.top_spef)] + [(master, spef) for master, _, spef in blocks]
    absent = [level for level, spef in levels if not spef or not os.path.exists(spef)]
    for level, spef in levels:
        print(f"      {level}: " + (f"parasitics from {spef}" if level not in absent
                                     else "no extracted parasitics, so its wires are timed as ideal"), flush=True)
    top_spef = "" if arguments.top in absent else arguments.top_spef
    blocks = [(master, netlist, "" if master in absent else spef) for master, netlist, spef in blocks]

    # Time every mode at every corner, one corner a session
    table = []
    for mode in modes:
        for corner in corners:
            print(f"timing {arguments.top} flat, {mode} mode at the {corner} corner", flush=True)
            figures, error = session(arguments, blocks, top_spef, mode, corner, sdc, folder)
            if figures is None:
                result.item(f"{mode} {corner}", False, error)
                continue
            table.append((mode, corner, figures))
            result.item(f"setup {mode} {corner}", figures["setup_wns"] >= 0.0,
                        f"WNS {figures['setup_wns']:.3f} ns, TNS {figures['setup_tns']:.3f} ns")
            result.item(f"hold {mode} {corner}", figures["hold_wns"] >= 0.0,
                        f"WNS {figures['hold_wns']:.3f} ns, TNS {figures['hold_tns']:.3f} ns "
                        f"({figures['seconds']:.0f} s)")
    worst = max(table, key=lambda row: row[2]["missing"], default=None)
    missing = worst[2]["missing"] if worst else 0
    if worst:
        figures = worst[2]
        print(f"note  {figures['boundary']} nets cross a block's pins and carry each level's parasitics on its own "
              f"side, {figures['floating']} outputs drive nothing", flush=True)
        for driver in figures["examples"]:
            print(f"      no parasitics: {driver}", flush=True)
    result.item("parasitics of every level", not absent and not missing and bool(table),
                f"{len(absent)} levels without extracted parasitics ({', '.join(absent) or 'none'}), "
                f"{missing} driven nets without them in whole or in part")

    # Summarize
    print(f"{'mode':6}{'corner':8}{'setup WNS':>11}{'setup TNS':>11}{'hold WNS':>11}{'hold TNS':>11}"
          f"{'no parasitics':>15}", flush=True)
    for mode, corner, figures in table:
        print(f"{mode:6}{corner:8}{figures['setup_wns']:11.3f}{figures['setup_tns']:11.3f}"
              f"{figures['hold_wns']:11.3f}{figures['hold_tns']:11.3f}"
              f"{figures['missing']:15d}", flush=True)
    return result.failed


# Self-test

def shorten_period(text):
    """Cut the functional period to 3 ns"""
    return re.sub(r"(func -\s*\n\s*layout \{\s*\n\s*set period )7\.69", r"\g<1>3.0", text)


def self_test(arguments):
    failures = 0
    folder = os.path.join(arguments.work, "self_test", "flat_timing")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    print(f"self-test: {arguments.top} as it is, func mode at the slow corner", flush=True)
    if run(arguments, modes=["func"], corners=["slow"], folder=folder):
        print("self-test: FAIL, the unchanged level does not pass", flush=True)
        failures += 1
    print("self-test: constraints with a 3 ns period, expecting 'setup func slow' to fail", flush=True)
    original = open(arguments.sdc).read()
    changed = shorten_period(original)
    if changed == original:
        print("self-test: FAIL, could not shorten the period in the constraints", flush=True)
        failures += 1
    else:
        sdc = os.path.join(folder, os.path.basename(arguments.sdc))
        with open(sdc, "w") as target:
            target.write(changed)
        if "setup func slow" not in run(arguments, sdc=sdc, modes=["func"], corners=["slow"], folder=folder):
            print("self-test: FAIL, the short period passed", flush=True)
            failures += 1
    print(f"self-test: {'PASS' if failures == 0 else 'FAIL'}, 2 cases, {failures} wrong", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Time the top flat, with each hardened block as its own netlist.")
    parser.add_argument("--top", default="cnr_top")
    parser.add_argument("--top-netlist", required=True, help="the top's final netlist")
    parser.add_argument("--top-spef", default="", help="the top's parasitics, if it is routed")
    parser.add_argument("--block", action="append", default=[], help="MASTER,NETLIST,SPEF of a hardened block")
    parser.add_argument("--sdc", default="constraints/cnr_top.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_LIBS))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--self-test", action="store_true", help="time the level, then a doctored copy of its SDC")
    arguments = parser.parse_args()
    started = time.time()
    if arguments.self_test:
        sys.exit(1 if self_test(arguments) else 0)
    failed = run(arguments)
    print(f"checked in {time.time() - started:.0f} s", flush=True)
    print(f"FLAT TIMING {'PASS' if not failed else 'FAIL'}" + (f": {', '.join(failed)}" if failed else ""),
          flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
