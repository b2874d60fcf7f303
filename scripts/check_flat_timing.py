#!/usr/bin/env python3
"""Flat timing across the levels"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
MEMORIES = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Corners: the parasitics' name, and the cells' and memories' Liberty
# The cells' Liberty is the flow platform's copy, which sign-off reads as
# well, so that the flat figures differ from sign-off's by the hierarchy
# alone. The kit's own revision of it is slower.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_m55C"),
}
CLASSES = [
    ("top_to_engine", "top register to engine register"),
    ("engine_to_top", "engine register to top register or memory"),
    ("from_memories", "memory to register"),
    ("into_memories", "register to memory"),
    ("input_ports", "input port to register"),
    ("output_ports", "register to output port"),
]
FIGURES = {
    "setup_wns": r"worst slack max (\S+)",
    "setup_tns": r"tns max (\S+)",
    "hold_wns": r"worst slack min (\S+)",
    "hold_tns": r"tns min (\S+)",
}
SESSION_LINES = [
    r"flat: parasitics of \S+( at \S+)? from \S+",
    r"flat: annotation (unannotated|partially unannotated) \d+",
    r"flat: driver (unannotated|partially unannotated) \S+ \d+",
    r"flat: budgets from \S+",
    r"flat: checking constraints",
    r"flat: constraints checked",
    r"flat: registers top \d+ engines \d+ memories \d+",
    r"flat: class \S+ (max|min) \S+",
    r"flat: done",
]


class Result:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)


def inputs(arguments, corner):
    """The files of one corner: libraries, netlists, block parasitics and the top's"""
    spef, cells, memories = CORNERS[corner]
    libs = [os.path.join(arguments.cell_libs, f"sg13g2_stdcell_{cells}.lib")]
    libs += [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_{memories}.lib") for name in MEMORIES]
    blocks = [block.split("=", 1) for block in arguments.block]
    netlists = [os.path.join(run, "layout", "final.v") for _, run in blocks]
    netlists.append(os.path.join(arguments.top_run, "layout", "final.v"))
    block_spefs = [(master, os.path.join(run, "parasitics", f"{spef}.spef")) for master, run in blocks]
    top_spef = os.path.join(arguments.top_run, "parasitics", f"{spef}.spef")
    return libs, netlists, block_spefs, top_spef


def extracted(spef):
    """The SPEF header's design and date"""
    design = date = "?"
    with open(spef) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*DATE "):
                date = line.split('"')[1]
                break
    return design, date


def run_session(arguments, sdc, mode, corner, folder):
    """Time one mode at one corner and return the session's log, or the reason there is none"""
    libs, netlists, block_spefs, top_spef = inputs(arguments, corner)
    name = os.path.join(folder, f"{mode}_{corner}")
    environment = dict(os.environ, CHECK_LIBS=" ".join(libs), CHECK_NETLISTS=" ".join(netlists),
                       CHECK_TOP=arguments.top, CHECK_BLOCK_SPEFS=" ".join(item for pair in block_spefs for item in pair),
                       CHECK_TOP_SPEF=top_spef, CHECK_SDC=sdc, CHECK_OUT=name, SIGNOFF_MODE=mode)
    command = shlex.split(arguments.timer) + [os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    with open(name + ".log", "w") as log:
        try:
            status = subprocess.run(command, env=environment, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except FileNotFoundError:
            return None, f"no timer {command[0]}"
        except subprocess.TimeoutExpired:
            return None, f"no answer within {arguments.timeout} s"
    text = open(name + ".log").read()
    if status != 0:
        errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        return None, f"the timer stopped with status {status}: {errors[0] if errors else 'see ' + name + '.log'}"
    return text, None


def read_class(path):
    """The worst paths of a class's JSON report as (slack, start, end), worst first"""
    with open(path) as source:
        report = json.load(source)
    return [(float(check["slack"]) * 1e9, check["startpoint"], check["endpoint"]) for check in report["checks"]]


def read_session(text, known_warnings):
    """The figures of one session's log; raises ValueError at what it cannot read"""
    figures = {"warnings": [], "gaps": [], "drivers": [], "classes": {}, "notes": []}
    checking = False
    for line in text.splitlines():
        if line.startswith("flat: ") and not any(re.fullmatch(form, line) for form in SESSION_LINES):
            raise ValueError(f"unread line '{line}'")
        checking = line == "flat: checking constraints" or checking and line != "flat: constraints checked"
        gap = re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+?)\.?", line)
        warning = re.match(r"\[WARNING (\S+)\]|Warning", line)
        if checking and gap:
            figures["gaps"].append(f"{gap.group(1)} {gap.group(2)}")
        elif warning and warning.group(1) not in known_warnings:
            figures["warnings"].append(line)
        if re.match(r"(\[ERROR|Error)", line):
            raise ValueError(f"the timer reported '{line}'")
    if "flat: done" not in text.splitlines():
        raise ValueError("the session did not end")

    # Read the slack figures
    for key, form in FIGURES.items():
        values = re.findall(rf"^{form}$", text, re.M)
        if len(values) != 1:
            raise ValueError(f"{len(values)} lines of '{form.split(' (')[0]}'")
        try:
            figures[key] = float(values[0])
        except ValueError:
            raise ValueError(f"'{form.split(' (')[0]}' reads {values[0]}") from None

    # Read the drivers without parasitics
    counts = dict(re.findall(r"^flat: annotation (unannotated|partially unannotated) (\d+)$", text, re.M))
    drivers = re.findall(r"^flat: driver (unannotated|partially unannotated) (\S+) (\d+)$", text, re.M)
    if len(counts) != 2 or sum(int(count) for count in counts.values()) != len(drivers):
        raise ValueError("the drivers without parasitics do not add up to their count")
    figures["drivers"] = [f"{driver} ({kind}, {loads} loads)" for kind, driver, loads in drivers
                          if kind != "unannotated" or int(loads) > 0]
    figures["idle_drivers"] = len(drivers) - len(figures["drivers"])

    # Read the classes
    for name, side, path in re.findall(r"^flat: class (\S+) (max|min) (\S+)$", text, re.M):
        try:
            figures["classes"][name, side] = read_class(os.path.join(ROOT, path))
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise ValueError(f"cannot read {path}: {error}") from None
    for name, _ in CLASSES:
        for side in ("max", "min"):
            if (name, side) not in figures["classes"]:
                raise ValueError(f"no report of class {name} {side}")
    figures["notes"] = re.findall(r"^flat: (budgets from \S+|registers .*)$", text, re.M)
    return figures


def judge(result, mode, corner, figures):
    """Pass or fail one session's figures"""
    session = f"{mode} {corner}"
    result.item(f"setup {session}", figures["setup_wns"] >= 0.0,
                f"WNS {figures['setup_wns']:.3f} ns, TNS {figures['setup_tns']:.3f} ns")
    result.item(f"hold {session}", figures["hold_wns"] >= 0.0,
                f"WNS {figures['hold_wns']:.3f} ns, TNS {figures['hold_tns']:.3f} ns")
    result.item(f"constrained {session}", not figures["gaps"], ", ".join(figures["gaps"]) or "check_setup is clean")
    result.item(f"parasitics {session}", not figures["drivers"],
                f"{len(figures['drivers'])} driven nets without parasitics"
                + (f" ({', '.join(figures['drivers'][:3])})" if figures["drivers"] else "")
                + f", {figures['idle_drivers']} outputs drive nothing")
    result.item(f"warnings {session}", not figures["warnings"],
                f"{len(figures['warnings'])} warnings of the timer" +
                (f", first '{figures['warnings'][0]}'" if figures["warnings"] else ""))
    for name, label in CLASSES:
        for side, word in (("max", "setup"), ("min", "hold")):
            paths = figures["classes"][name, side]
            if not paths:
                result.item(f"class {name} {side} {session}", False, f"no {label} path is timed")
                continue
            slack, start, end = paths[0]
            print(f"      {word:5} {label}: {slack:.3f} ns, {start} -> {end}", flush=True)
    for note in figures["notes"]:
        print(f"      {note}", flush=True)


def run(arguments, sdc=None, modes=None, corners=None, folder=None):
    sdc = os.path.abspath(sdc or arguments.sdc)
    modes = modes or arguments.modes
    corners = corners or arguments.corners
    folder = os.path.abspath(folder or os.path.join(arguments.work, "flat_timing"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    result = Result()

    # Find every input before any timing
    needed = [sdc]
    for corner in corners:
        libs, netlists, block_spefs, top_spef = inputs(arguments, corner)
        needed += libs + netlists + [spef for _, spef in block_spefs] + [top_spef]
    needed = list(dict.fromkeys(os.path.abspath(path) for path in needed))
    missing = [path for path in needed if not os.path.isfile(path)]
    result.item("inputs", not missing, f"{len(needed)} files" + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        return result.failed, {}
    for corner in corners:
        _, _, block_spefs, top_spef = inputs(arguments, corner)
        for spef in [spef for _, spef in block_spefs] + [top_spef]:
            design, date = extracted(spef)
            print(f"      parasitics of {design}: {spef}, extracted {date}", flush=True)

    # Time every mode at every corner, one corner a session
    table = {}
    for mode in modes:
        for corner in corners:
            print(f"timing {arguments.top} flat, {mode} mode at the {corner} corner", flush=True)
            started = time.time()
            text, error = run_session(arguments, sdc, mode, corner, folder)
            if text is None:
                result.item(f"session {mode} {corner}", False, error)
                continue
            try:
                figures = read_session(text, arguments.known_warning)
            except ValueError as error:
                result.item(f"read {mode} {corner}", False, f"{error} in {os.path.join(folder, mode + '_' + corner)}.log")
                continue
            print(f"      timed in {time.time() - started:.0f} s", flush=True)
            judge(result, mode, corner, figures)
            table[mode, corner] = figures

    # Summarize
    print(f"{'mode':6}{'corner':8}{'setup WNS':>11}{'setup TNS':>11}{'hold WNS':>11}{'hold TNS':>11}", flush=True)
    for (mode, corner), figures in table.items():
        print(f"{mode:6}{corner:8}{figures['setup_wns']:11.3f}{figures['setup_tns']:11.3f}"
              f"{figures['hold_wns']:11.3f}{figures['hold_tns']:11.3f}", flush=True)
    print(f"{'class':16}{'side':7}{'slack':>8}  session     path", flush=True)
    for name, _ in CLASSES:
        for side in ("max", "min"):
            worst = [(figures["classes"][name, side], mode, corner) for (mode, corner), figures in table.items()
                     if figures["classes"][name, side]]
            if not worst:
                continue
            paths, mode, corner = min(worst)
            for slack, start, end in paths[:3]:
                print(f"{name:16}{'setup' if side == 'max' else 'hold':7}{slack:8.3f}  {mode:5} {corner:5} "
                      f"{start} -> {end}", flush=True)
    return result.failed, table


# Self-test

def doctor_constraints(text):
    """Cut the functional period of every grade to 3 ns and drop the output stream's output delays"""
    text = re.sub(r"^(\s*set functional_period )[0-9.]+$", r"\g<1>3.0", text, flags=re.M)
    return re.sub(r"^set_output_delay .*\$result_outputs\n", "", text, flags=re.M)


def self_test(arguments):
    failures = 0
    cases = 0
    folder = os.path.abspath(os.path.join(arguments.work, "self_test", "flat_timing"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    def expect(name, failed, wanted, unwanted=()):
        nonlocal failures, cases
        cases += 1
        missed = [item for item in wanted if item not in failed]
        extra = [item for item in failed if any(item.startswith(prefix) for prefix in unwanted)]
        ok = not missed and not extra
        print(f"self-test: {'pass' if ok else 'FAIL'}  {name}"
              + (f", expected {', '.join(missed)} to fail" if missed else "")
              + (f", did not expect {', '.join(extra)}" if extra else ""), flush=True)
        failures += not ok

    print("self-test: the levels as they are, func mode at the fast corner, expecting every line read", flush=True)
    failed, _ = run(arguments, modes=["func"], corners=["fast"], folder=os.path.join(folder, "clean"))
    expect("clean session", failed, [], ["inputs", "session", "read", "class", "warnings", "parasitics"])

    print("self-test: the same log with a figure spoilt, expecting 'read'", flush=True)
    log = os.path.join(folder, "clean", "func_fast.log")
    text = open(log).read() if os.path.exists(log) else ""
    spoilt = re.sub(r"^worst slack min \S+$", "worst slack min ----", text, count=1, flags=re.M)
    try:
        read_session(spoilt, arguments.known_warning)
        failed = []
    except ValueError as error:
        print(f"      {error}", flush=True)
        failed = ["read"]
    expect("spoilt figure", failed if spoilt != text else [], ["read"])

    print("self-test: 3 ns period and no output delays on the output stream, expecting setup and "
          "constrained to fail", flush=True)
    original = open(arguments.sdc).read()
    changed = doctor_constraints(original)
    sdc = os.path.join(folder, os.path.basename(arguments.sdc))
    with open(sdc, "w") as target:
        target.write(changed)
    failed, _ = run(arguments, sdc=sdc, modes=["func"], corners=["slow"], folder=os.path.join(folder, "doctored"))
    expect("doctored constraints", failed if changed.count("\n") == original.count("\n") - 2 else [],
           ["setup func slow", "constrained func slow"])

    print("self-test: a block without its parasitics, expecting 'inputs'", flush=True)
    master, block_run = arguments.block[0].split("=", 1)
    stripped = os.path.join(folder, "stripped")
    os.makedirs(os.path.join(stripped, "parasitics"))
    os.symlink(os.path.abspath(os.path.join(block_run, "layout")), os.path.join(stripped, "layout"))
    changed_arguments = argparse.Namespace(**vars(arguments))
    changed_arguments.block = [f"{master}={stripped}"] + arguments.block[1:]
    failed, _ = run(changed_arguments, modes=["func"], corners=["fast"], folder=os.path.join(folder, "stripped_run"))
    expect("missing parasitics", failed, ["inputs"])

    print(f"self-test: {'PASS' if failures == 0 else 'FAIL'}, {cases} cases, {failures} wrong", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Time the top flat, with each hardened block as its own netlist.")
    parser.add_argument("--top", default="cnr_top")
    parser.add_argument("--top-run", required=True, help="the top's sign-off folder, with layout/ and parasitics/")
    parser.add_argument("--block", action="append", required=True, help="MASTER=FOLDER, a block's sign-off folder")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "cnr_top.sdc"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--cell-libs", default=os.path.join(PLATFORM, "lib"), help="folder of the cells' Liberty")
    parser.add_argument("--timer", required=True, help="command line of the timer, which takes a Tcl script")
    parser.add_argument("--known-warning", action="append", default=[], help="a timer warning's code that passes")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--self-test", action="store_true",
                        help="read a clean session, then a spoilt log, doctored constraints and a missing file")
    arguments = parser.parse_args()
    if any("=" not in block for block in arguments.block):
        parser.error("a block is given as MASTER=FOLDER")
    started = time.time()
    if arguments.self_test:
        sys.exit(1 if self_test(arguments) else 0)
    failed, _ = run(arguments)
    print(f"checked in {time.time() - started:.0f} s", flush=True)
    print(f"FLAT TIMING {'PASS' if not failed else 'FAIL'}" + (f": {', '.join(failed)}" if failed else ""),
          flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
