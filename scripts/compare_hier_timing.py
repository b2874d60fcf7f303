#!/usr/bin/env python3
"""Hierarchical against flat timing of the engine crossings"""

import argparse
import json
import os
import re
import shlex
import shutil
import statistics
import subprocess
import sys
import time

from check_flat_timing import CORNERS, KIT, MEMORIES, PLATFORM, ROOT, extracted

# Sessions: the engines as views, flat as the flat check times them, and flat
# with the port budgets of the hierarchical session
LEVELS = [("hierarchical", "hierarchical"), ("flat", "flat"), ("same_budgets", "flat, same budgets")]
DIRECTIONS = [("into", "input", "into the engines"), ("out_of", "output", "out of the engines")]

# Setup is judged at the slow corner and hold at the fast one
JUDGED = [("slow", "max", "setup"), ("fast", "min", "hold")]
SESSION_LINES = [
    r"crossing: (hierarchical|flat) blocks \d+",
    r"crossing: parasitics of \S+( at \S+)? from \S+",
    r"crossing: drivers without parasitics \d+",
    r"crossing: budgets from \S+",
    r"crossing: mean clock arrival \S+",
    r"crossing: pin (input|output) \S+ \S+ \S+",
    r"crossing: worst (into|out_of) (max|min) \S+",
    r"crossing: done",
]


class Result:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failed.append(name)


def inputs(arguments, corner, level):
    """The files of one session: libraries, netlists, the block's parasitics and the top's"""
    spef, cells, memories = CORNERS[corner]
    master, block_run = arguments.block.split("=", 1)
    libs = [os.path.join(arguments.cell_libs, f"sg13g2_stdcell_{cells}.lib")]
    libs += [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_{memories}.lib") for name in MEMORIES]
    netlists = [os.path.join(arguments.top_run, "layout", "final.v")]
    block_spefs = []
    if level == "hierarchical":
        libs.append(os.path.join(arguments.views, f"{master}_{corner}.lib"))
    else:
        netlists.insert(0, os.path.join(block_run, "layout", "final.v"))
        block_spefs.append(os.path.join(block_run, "parasitics", f"{spef}.spef"))
    top_spef = os.path.join(arguments.top_run, "parasitics", f"{spef}.spef")
    return master, [os.path.abspath(path) for path in libs], [os.path.abspath(path) for path in netlists], \
        [os.path.abspath(path) for path in block_spefs], os.path.abspath(top_spef)


def run_session(arguments, corner, level, folder, reference=""):
    """Time one level at one corner and return the session's log, or the reason there is none"""
    master, libs, netlists, block_spefs, top_spef = inputs(arguments, corner, level)
    name = os.path.join(folder, f"{level}_{corner}")
    environment = dict(os.environ, CHECK_LIBS=" ".join(libs), CHECK_NETLISTS=" ".join(netlists),
                       CHECK_TOP=arguments.top, CHECK_BLOCK=master, CHECK_BLOCK_SPEFS=" ".join(block_spefs),
                       CHECK_TOP_SPEF=top_spef, CHECK_SDC=os.path.abspath(arguments.sdc), CHECK_OUT=name,
                       CHECK_REFERENCE=reference, SIGNOFF_MODE=arguments.mode)
    command = shlex.split(arguments.timer) + [os.path.join(ROOT, "scripts", "crossing_timing.tcl")]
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


def slack(word):
    return None if word == "none" else float(word)


def read_session(text, known_warnings):
    """The figures of one session's log; raises ValueError at what it cannot read"""
    figures = {"pins": {}, "worst": {}, "warnings": []}
    for line in text.splitlines():
        if line.startswith("crossing: ") and not any(re.fullmatch(form, line) for form in SESSION_LINES):
            raise ValueError(f"unread line '{line}'")
        if re.match(r"(\[ERROR|Error)", line):
            raise ValueError(f"the timer reported '{line}'")
        warning = re.match(r"\[WARNING (\S+)\]", line)
        if warning and warning.group(1) not in known_warnings:
            figures["warnings"].append(line)
    lines = text.splitlines()
    if "crossing: done" not in lines:
        raise ValueError("the session did not end")

    # Read the single figures
    for key, form in (("level", r"crossing: (hierarchical|flat) blocks \d+"),
                      ("bare", r"crossing: drivers without parasitics (\d+)"),
                      ("budgets", r"crossing: budgets from (\S+)"),
                      ("mean", r"crossing: mean clock arrival (\S+)")):
        values = [match.group(1) for match in (re.fullmatch(form, line) for line in lines) if match]
        if len(values) != 1:
            raise ValueError(f"{len(values)} lines of '{form.split(' (')[0]}'")
        figures[key] = values[0]
    figures["bare"] = int(figures["bare"])
    try:
        figures["mean"] = float(figures["mean"])
    except ValueError:
        raise ValueError(f"the mean clock arrival reads {figures['mean']}") from None

    # Read the slack through each engine pin
    for direction, pin, setup, hold in re.findall(r"^crossing: pin (input|output) (\S+) (\S+) (\S+)$", text, re.M):
        try:
            figures["pins"][pin] = (direction, slack(setup), slack(hold))
        except ValueError:
            raise ValueError(f"pin {pin} reads '{setup} {hold}'") from None
    if not figures["pins"]:
        raise ValueError("no engine pin is listed")

    # Read the worst path of each direction and side
    for name, side, path in re.findall(r"^crossing: worst (\S+) (max|min) (\S+)$", text, re.M):
        try:
            with open(path) as source:
                checks = json.load(source)["checks"]
            figures["worst"][name, side] = [(float(check["slack"]) * 1e9, check["startpoint"], check["endpoint"])
                                            for check in checks]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise ValueError(f"cannot read {path}: {error}") from None
    for name, _, _ in DIRECTIONS:
        for side in ("max", "min"):
            if (name, side) not in figures["worst"]:
                raise ValueError(f"no report of {name} {side}")
    return figures


def pin_pairs(table, corner, index, level):
    """(flat less hierarchical, pin, hierarchical, flat) of every pin timed in both sessions"""
    hierarchical, flat = table["hierarchical", corner]["pins"], table[level, corner]["pins"]
    pairs = []
    for pin, figures in hierarchical.items():
        if pin in flat and figures[index] is not None and flat[pin][index] is not None:
            pairs.append((flat[pin][index] - figures[index], pin, figures[index], flat[pin][index]))
    return sorted(pairs), sorted(set(hierarchical) ^ set(flat))


def compare(result, table, corner, side, word):
    """Print and judge the crossings at one corner and side; return the summary"""
    summary = {}
    index = 1 if side == "max" else 2
    levels = [(level, label) for level, label in LEVELS if (level, corner) in table]
    print(f"{word} at the {corner} corner, slack in ns, with the difference from the hierarchical session", flush=True)
    for name, _, label in DIRECTIONS:
        entry = {}
        for level, level_label in levels:
            paths = table[level, corner]["worst"][name, side]
            if not paths:
                result.item(f"{word} {name} {level}", False, f"no path {label} is timed")
                continue
            entry[level] = list(paths[0])
            change = ""
            if level != "hierarchical" and "hierarchical" in entry:
                change = f"{paths[0][0] - entry['hierarchical'][0]:+8.3f}"
            print(f"  {label:20}{level_label:20}{paths[0][0]:+8.3f}{change:8}  {paths[0][1]} -> {paths[0][2]}",
                  flush=True)
        summary[name] = entry

    # Pair the pins of both levels
    for level, level_label in levels[1:]:
        pairs, unpaired = pin_pairs(table, corner, index, level)
        count = len(table["hierarchical", corner]["pins"])
        result.item(f"pins {word} {level}", not unpaired and bool(pairs),
                    f"{len(pairs)} engine pins timed in both sessions, {count - len(pairs)} untimed"
                    + (f", {len(unpaired)} listed in one only ({', '.join(unpaired[:3])})" if unpaired else ""))
        if not pairs:
            continue
        median = statistics.median(pair[0] for pair in pairs)
        worst = min(pairs, key=lambda pair: pair[2])
        print(f"  pin by pin, {level_label} less hierarchical: {pairs[0][0]:+.3f} at {pairs[0][1]} to "
              f"{pairs[-1][0]:+.3f} at {pairs[-1][1]}, median {median:+.3f}", flush=True)
        print(f"  at the hierarchical session's worst pin {worst[1]}: {worst[2]:+.3f} hierarchical, "
              f"{worst[3]:+.3f} {level_label}", flush=True)
        summary[f"pins_{level}"] = {"count": len(pairs), "least": pairs[0][:2], "most": pairs[-1][:2],
                                    "median": median, "hierarchical_worst": worst[1:]}
    return summary


def run(arguments, folder=None):
    folder = os.path.abspath(folder or arguments.out)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    result = Result()
    corners = [corner for corner, _, _ in JUDGED]

    # Find every input before any timing
    needed = [arguments.sdc]
    for corner in corners:
        for level, _ in LEVELS:
            _, libs, netlists, block_spefs, top_spef = inputs(arguments, corner, level)
            needed += libs + netlists + block_spefs + [top_spef]
    needed = list(dict.fromkeys(os.path.abspath(path) for path in needed))
    missing = [path for path in needed if not os.path.isfile(path)]
    result.item("inputs", not missing, f"{len(needed)} files" + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        return result.failed, {}
    for corner in corners:
        _, _, _, block_spefs, top_spef = inputs(arguments, corner, "flat")
        for spef in block_spefs + [top_spef]:
            design, date = extracted(spef)
            print(f"      parasitics of {design}: {spef}, extracted {date}", flush=True)

    # Time each level at each corner, one session each
    table = {}
    for corner in corners:
        for level, label in LEVELS:
            reference = ""
            if level == "same_budgets":
                if ("hierarchical", corner) not in table:
                    result.item(f"session {level} {corner}", False, "the hierarchical session gave no budgets")
                    continue
                reference = table["hierarchical", corner]["budgets"]
            source = f", views {arguments.views}" if level == "hierarchical" else ""
            print(f"timing {arguments.top} {label}, {arguments.mode} mode at the {corner} corner{source}", flush=True)
            started = time.time()
            text, error = run_session(arguments, corner, level, folder, reference)
            if text is None:
                result.item(f"session {level} {corner}", False, error)
                continue
            try:
                figures = read_session(text, arguments.known_warning)
            except ValueError as error:
                result.item(f"read {level} {corner}", False, f"{error} in {os.path.join(folder, level + '_' + corner)}.log")
                continue
            if reference and figures["budgets"] != reference:
                result.item(f"budgets {level} {corner}", False, f"from {figures['budgets']}, not {reference}")
            print(f"      timed in {time.time() - started:.0f} s, {len(figures['pins'])} engine pins, "
                  f"budgets from {figures['budgets']}, mean clock arrival {figures['mean']:.3f} ns", flush=True)
            result.item(f"parasitics {level} {corner}", figures["bare"] == 0,
                        f"{figures['bare']} driven nets without parasitics")
            if figures["warnings"]:
                print(f"      {len(figures['warnings'])} timer warnings, first '{figures['warnings'][0]}'", flush=True)
            table[level, corner] = figures

    # Compare the levels
    summary = {}
    for corner, side, word in JUDGED:
        if ("hierarchical", corner) in table:
            summary[word] = compare(result, table, corner, side, word)
    with open(os.path.join(folder, "summary.json"), "w") as target:
        json.dump({"views": arguments.views, "mode": arguments.mode, "crossings": summary}, target, indent=1)

    # Summarize
    print(f"{'side':7}{'crossing':20}" + "".join(f"{label:>20}" for _, label in LEVELS), flush=True)
    for word, crossings in summary.items():
        for name, _, label in DIRECTIONS:
            entry = crossings.get(name, {})
            print(f"{word:7}{label:20}" + "".join(f"{entry[level][0]:+20.3f}" if level in entry else f"{'-':>20}"
                                                 for level, _ in LEVELS), flush=True)
    return result.failed, summary


# Self-test

def self_test(arguments):
    failures = 0
    folder = os.path.abspath(os.path.join(arguments.out, "self_test"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # Each wanted entry lists the items of which one must fail
    def expect(name, failed, wanted):
        nonlocal failures
        missed = [" or ".join(items) for items in wanted if not any(entry in items for entry in failed)]
        extra = [entry for entry in failed if not any(entry in items for items in wanted)]
        ok = not missed and not extra
        print(f"self-test: {'pass' if ok else 'FAIL'}  {name}" + (f", expected {', '.join(missed)} to fail" if missed else "")
              + (f", did not expect {', '.join(extra)}" if extra else ""), flush=True)
        failures += not ok

    print("self-test: the views and layouts as they are, expecting every line read", flush=True)
    failed, _ = run(arguments, folder=os.path.join(folder, "clean"))
    expect("clean run", failed, [])

    print("self-test: the flat log at the fast corner with a pin's slack spoilt, expecting 'read'", flush=True)
    log = os.path.join(folder, "clean", "flat_fast.log")
    text = open(log).read() if os.path.exists(log) else ""
    spoilt = re.sub(r"^(crossing: pin \S+ \S+ \S+) \S+$", r"\1 0.1O", text, count=1, flags=re.M)
    try:
        read_session(spoilt, arguments.known_warning)
        failed = []
    except ValueError as error:
        print(f"      {error}", flush=True)
        failed = ["read"]
    expect("spoilt figure", failed if spoilt != text else [], [["read"]])

    print("self-test: a views folder without the fast view, expecting 'inputs'", flush=True)
    master = arguments.block.split("=", 1)[0]
    views = os.path.join(folder, "views")
    os.makedirs(views)
    shutil.copy(os.path.join(arguments.views, f"{master}_slow.lib"), views)
    changed = argparse.Namespace(**vars(arguments))
    changed.views = views
    failed, _ = run(changed, folder=os.path.join(folder, "no_fast_view"))
    expect("missing view", failed, [["inputs"]])

    print("self-test: a fast view whose cell has another name, expecting the fast sessions to fail", flush=True)
    with open(os.path.join(arguments.views, f"{master}_fast.lib")) as source:
        renamed = re.sub(rf'cell \("?{master}"?\)', "cell (other_block)", source.read(), count=1)
    with open(os.path.join(views, f"{master}_fast.lib"), "w") as target:
        target.write(renamed)
    failed, _ = run(changed, folder=os.path.join(folder, "renamed_view"))
    expect("renamed view", failed, [["session hierarchical fast", "read hierarchical fast"],
                                     ["session same_budgets fast"]])

    print(f"self-test: {'PASS' if failures == 0 else 'FAIL'}, 4 cases, {failures} wrong", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Time the top's crossings into and out of the engines with the "
                                                 "engines as Liberty views, then flat on the flat check's budgets and "
                                                 "on the views' budgets, and compare them.")
    parser.add_argument("--top", default="cnr_top")
    parser.add_argument("--top-run", required=True, help="the top's sign-off folder, with layout/ and parasitics/")
    parser.add_argument("--block", required=True, help="MASTER=FOLDER, the engine's sign-off folder")
    parser.add_argument("--views", required=True, help="folder of the engine's Liberty views, MASTER_CORNER.lib")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "cnr_top.sdc"))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--cell-libs", default=os.path.join(PLATFORM, "lib"), help="folder of the cells' Liberty")
    parser.add_argument("--timer", required=True, help="command line of the timer, which takes a Tcl script")
    parser.add_argument("--known-warning", action="append", default=[], help="a timer warning's code to pass over")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", default="build/checks/hier_timing")
    parser.add_argument("--self-test", action="store_true",
                        help="read a clean run, then a spoilt log, a missing view and a view of another cell")
    arguments = parser.parse_args()
    if "=" not in arguments.block:
        parser.error("the block is given as MASTER=FOLDER")
    started = time.time()
    if arguments.self_test:
        sys.exit(1 if self_test(arguments) else 0)
    failed, _ = run(arguments)
    print(f"compared in {time.time() - started:.0f} s", flush=True)
    print(f"HIER TIMING {'DONE' if not failed else 'FAIL'}" + (f": {', '.join(failed)}" if failed else ""), flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
