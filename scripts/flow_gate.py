#!/usr/bin/env python3
"""Hold the routed levels to zero negative slack and zero router violations."""

import argparse
import os
import re
import sys

LEVELS = ["cnr_engine", "cnr_top"]
SLACKS = ["setup_wns_slow", "setup_wns_fast", "hold_wns_slow", "hold_wns_fast"]


def read_pending(path):
    keys = {}
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def read_figures(path):
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing")
    lines = [line for line in open(path) if line.startswith("figures ")]
    if not lines:
        raise ValueError(f"{path} has no figures line")
    figures = {}
    for word in lines[-1].split()[2:]:
        name, separator, value = word.partition("=")
        if not separator:
            raise ValueError(f"{path}: cannot read '{word}'")
        figures[name] = value
    return figures


def number(figures, name, path):
    if name not in figures:
        raise ValueError(f"{path} gives no {name}")
    try:
        return float(figures[name])
    except ValueError:
        raise ValueError(f"{path}: {name} is '{figures[name]}', not a number")


def check(root, stage, pending, levels=LEVELS):
    misses = 0
    for level in levels:
        path = os.path.join(root, "build", level, "reports", f"{stage}_figures.rpt")
        try:
            figures = read_figures(path)
            results = [(name, number(figures, name, path)) for name in SLACKS]
            results.append(("drc", number(figures, "drc", path)))
        except ValueError as error:
            print(f"FAIL  {level}: {error}")
            misses += 1
            continue
        for name, value in results:
            bad = value > 0 if name == "drc" else value < 0
            key = f"flow_{level}_{name.split('_')[0]}"
            if not bad:
                print(f"PASS  {level} {name} = {value:g}")
            elif key in pending:
                print(f"open  {level} {name} = {value:g}, listed as {key}: {pending[key]}")
            else:
                print(f"FAIL  {level} {name} = {value:g}, not listed in signoff/pending")
                misses += 1
    return misses


def self_test(root):
    # Check a doctored copy of the figures that has a negative slack and violations
    import shutil
    import tempfile
    scratch = tempfile.mkdtemp(prefix="flow_gate_")
    for level in LEVELS:
        folder = os.path.join(scratch, "build", level, "reports")
        os.makedirs(folder)
        source = os.path.join(root, "build", level, "reports", "eco_figures.rpt")
        text = open(source).read()
        text = re.sub(r"setup_wns_slow=[-0-9.]+", "setup_wns_slow=-0.123", text)
        text = re.sub(r"drc=[0-9]+", "drc=7", text)
        open(os.path.join(folder, "eco_figures.rpt"), "w").write(text)
    misses = check(scratch, "eco", {})
    shutil.rmtree(scratch)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--stage", default="eco")
    parser.add_argument("--levels", nargs="+", default=LEVELS, help="build folders of the levels")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        print("flow_gate: self-test on a doctored copy")
        misses = self_test(arguments.root)
        if misses == 0:
            print("flow_gate: FAIL, the doctored copy passed")
            return 1
        print(f"flow_gate: self-test PASS, the doctored copy failed {misses} items")
        return 0

    pending = read_pending(os.path.join(arguments.root, "signoff", "pending"))
    misses = check(arguments.root, arguments.stage, pending, arguments.levels)
    print(f"flow_gate: {'PASS' if misses == 0 else 'FAIL'}, {misses} unlisted misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
