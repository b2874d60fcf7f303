#!/usr/bin/env python3
"""Register map check"""

import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

COLUMNS = ["handoff_name", "signoff_name", "cell"]
LIBERTY_TOKEN = re.compile(r"""
    "(?:[^"\\]|\\.)*"
  | /\*.*?\*/
  | [{}]
  | \b(?P<group>cell|ff|latch|ff_bank|latch_bank)\s*\(\s*"?(?P<name>[^")]*?)"?\s*\)
  | \b(?P<gate>clock_gating_integrated_cell)\b
""", re.VERBOSE | re.DOTALL)


class Result:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, detail, examples=()):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        for example in list(examples)[:5]:
            print(f"      {example}", flush=True)
        if not ok:
            self.failed.append(name)


class Library:
    """Every cell of the Liberty files, and the ones that are registers or clock gates"""

    def __init__(self, paths):
        self.cells = set()
        self.registers = set()
        self.clock_gates = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        with open(path) as source:
            text = source.read()
        depth = 0
        cell = None
        cell_depth = None
        opening = None
        found = 0
        for match in LIBERTY_TOKEN.finditer(text):
            token = match.group()
            if token == "{":
                depth += 1
                if opening is not None:
                    cell, cell_depth, opening = opening, depth, None
            elif token == "}":
                if depth == cell_depth:
                    cell, cell_depth = None, None
                depth -= 1
                if depth < 0:
                    raise gate_netlist.NetlistError(f"{path}: a brace closes a group that was never opened")
            elif match.group("group") == "cell":
                opening = match.group("name")
                self.cells.add(opening)
                found += 1
            elif match.group("group") and cell:
                self.registers.add(cell)
            elif match.group("gate") and cell:
                self.clock_gates.add(cell)
        if depth != 0:
            raise gate_netlist.NetlistError(f"{path}: {depth} groups are not closed")
        if found == 0:
            raise gate_netlist.NetlistError(f"{path}: no cell")


class Netlists:
    """The Liberty and the registers of both netlists of one level"""

    def __init__(self, arguments):
        started = time.time()
        print(f"reading {len(arguments.liberty)} Liberty files", flush=True)
        self.library = Library(arguments.liberty)
        print(f"{len(self.library.cells)} cells, {len(self.library.registers)} of them flip-flops or latches, "
              f"{len(self.library.clock_gates)} clock gates", flush=True)
        self.handoff = self.read(arguments.handoff_netlist, arguments.level)
        self.signoff = self.read(arguments.signoff_netlist, arguments.level)
        print(f"netlists read in {time.time() - started:.1f} s", flush=True)

    def read(self, path, module):
        print(f"reading module {module} of {path}", flush=True)
        if not os.path.isfile(path):
            raise gate_netlist.NetlistError(f"no {path}, which make check-netlists writes from the routed database")
        netlist = gate_netlist.read_verilog(path, module)
        unknown = sorted({cell for cell in netlist.masters.values() if cell not in self.library.cells})
        if unknown:
            raise gate_netlist.NetlistError(f"{path}: no Liberty for {', '.join(unknown[:5])}")
        registers = {instance: cell for instance, cell in netlist.masters.items()
                     if cell in self.library.registers}
        if not registers:
            raise gate_netlist.NetlistError(f"{path}: module {module} has no register")
        print(f"{len(netlist.masters)} instances, {len(registers)} registers", flush=True)
        return netlist, registers


def read_map(path, level):
    """Rows of the map as (line, hand-off name, sign-off name, cell)"""
    with open(path) as source:
        lines = source.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = []
    while lines and lines[0].startswith("#"):
        header.append(lines.pop(0))
    title = f"# Register names of {level} "
    if not header or not header[0].startswith(title) or not any("Generated" in line for line in header):
        raise ValueError(f"{path} does not begin with the title of the map of {level} and the line that says "
                         "it is generated")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path} has no column line {' '.join(COLUMNS)} after its header")
    rows = []
    for number, line in enumerate(lines[1:], start=len(header) + 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not all(fields):
            raise ValueError(f"{path}, line {number} has not three names: {line!r}")
        rows.append((number, *fields))
    if not rows:
        raise ValueError(f"{path} lists no register")
    return rows


def check_column(result, side, rows, column, netlist):
    """Each register of the netlist once in the column, and nothing else"""
    instances, registers = netlist
    counts = {}
    for row in rows:
        counts[row[column]] = counts.get(row[column], 0) + 1
    missing = sorted(set(registers) - set(counts))
    repeated = sorted(name for name, count in counts.items() if count > 1)
    foreign = sorted(name for name in counts if name not in registers)
    result.item(f"{side} registers listed", not missing,
                f"{len(registers) - len(missing)} of {len(registers)} registers of the netlist in the map",
                (f"{name} is missing" for name in missing))
    result.item(f"{side} names once", not repeated, f"{len(repeated)} of {len(counts)} names on more than one line",
                (f"{name} is on {counts[name]} lines" for name in repeated))
    result.item(f"{side} names are registers", not foreign,
                f"{len(foreign)} of {len(counts)} names that are no register of the netlist",
                (f"{name} is {'a ' + instances.masters[name] if name in instances.masters else 'no instance'}"
                 for name in foreign))


def check(map_path, netlists, arguments):
    result = Result()
    print(f"checking {map_path}", flush=True)
    try:
        rows = read_map(map_path, arguments.level)
    except (OSError, ValueError) as error:
        result.item("map", False, str(error))
        return result.failed
    result.item("map", True, f"{len(rows)} registers")

    check_column(result, "hand-off", rows, 1, netlists.handoff)
    check_column(result, "sign-off", rows, 2, netlists.signoff)

    # Hold each line's cell and connections to both netlists
    handoff, signoff = netlists.handoff[0], netlists.signoff[0]
    wrong_cell = []
    unequal = []
    for number, handoff_name, signoff_name, cell in rows:
        found = (handoff.masters.get(handoff_name), signoff.masters.get(signoff_name))
        if found != (cell, cell):
            wrong_cell.append(f"line {number}: {cell}, but {found[0]} and {found[1]} in the netlists")
        elif handoff.pins[handoff_name] != signoff.pins[signoff_name]:
            pins = sorted(pin for pin in set(handoff.pins[handoff_name]) | set(signoff.pins[signoff_name])
                          if handoff.pins[handoff_name].get(pin) != signoff.pins[signoff_name].get(pin))
            unequal.append(f"line {number}: {handoff_name} and {signoff_name} differ at {', '.join(pins)}")
    result.item("cells", not wrong_cell, f"{len(wrong_cell)} lines whose cell is not that of both instances",
                wrong_cell)
    result.item("connections", not unequal, f"{len(unequal)} lines whose two instances differ in a pin's net",
                unequal)
    renamed = sum(1 for row in rows if row[1] != row[2])
    print(f"{len(rows)} registers of {arguments.level}, {renamed} renamed", flush=True)
    return result.failed


def run(arguments):
    try:
        netlists = Netlists(arguments)
    except (OSError, gate_netlist.NetlistError) as error:
        print(f"FAIL  netlists: {error}", flush=True)
        return ["netlists"]
    return check(arguments.map, netlists, arguments)


# Self-test

def drop_line(rows, netlists):
    """Leave out one register"""
    return rows[:1] + rows[2:]


def repeat_name(rows, netlists):
    """Give a second register the hand-off name of the first"""
    return rows[:1] + [[rows[0][0]] + rows[1][1:]] + rows[2:]


def cut_line(rows, netlists):
    """Leave the cell off one line"""
    return [rows[0][:2]] + rows[1:]


def swap_names(rows, netlists):
    """Swap the sign-off names of two registers of one cell"""
    pins = netlists.handoff[0].pins
    for first, row in enumerate(rows):
        for second in range(first + 1, min(first + 50, len(rows))):
            other = rows[second]
            if row[2] == other[2] and pins[row[0]] != pins[other[0]]:
                changed = [list(item) for item in rows]
                changed[first][1], changed[second][1] = other[1], row[1]
                return changed
    return None


def add_clock_gate(rows, netlists):
    """List a clock gate as a register"""
    handoff, signoff = netlists.handoff[0], netlists.signoff[0]
    for name in sorted(handoff.masters):
        cell = handoff.masters[name]
        if cell in netlists.library.clock_gates and signoff.masters.get(name) == cell:
            return rows + [[name, name, cell]]
    return None


def self_test(arguments):
    failures = 0
    print("self-test: the map as it is", flush=True)
    try:
        netlists = Netlists(arguments)
    except (OSError, gate_netlist.NetlistError) as error:
        print(f"self-test: FAIL, the netlists cannot be read ({error})", flush=True)
        return 1
    if check(arguments.map, netlists, arguments):
        print("self-test: FAIL, the map as it is does not pass", flush=True)
        failures += 1
    try:
        with open(arguments.map) as source:
            lines = source.read().splitlines()
    except OSError as error:
        print(f"self-test: FAIL, no map to copy ({error})", flush=True)
        return failures + 1
    start = lines.index("\t".join(COLUMNS)) + 1 if "\t".join(COLUMNS) in lines else len(lines)
    header, rows = lines[:start], [line.split("\t") for line in lines[start:]]

    folder = arguments.work
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    cases = [("a map with one line dropped", drop_line, "hand-off registers listed"),
             ("a map with a hand-off name repeated", repeat_name, "hand-off names once"),
             ("a map with two sign-off names swapped", swap_names, "connections"),
             ("a map with a clock gate listed", add_clock_gate, "hand-off names are registers"),
             ("a map with a line cut short", cut_line, "map"),
             ("no map", None, "map")]
    for number, (label, change, expected) in enumerate(cases):
        print(f"self-test: {label}, expecting '{expected}' to fail", flush=True)
        path = os.path.join(folder, f"case{number}.tsv")
        if change is not None:
            changed = change(rows, netlists) if len(rows) > 2 else None
            if changed is None:
                print(f"self-test: FAIL, could not make {label}", flush=True)
                failures += 1
                continue
            with open(path, "w") as target:
                target.write("\n".join(header + ["\t".join(row) for row in changed]) + "\n")
        if expected not in check(path, netlists, arguments):
            print(f"self-test: FAIL, {label} did not fail '{expected}'", flush=True)
            failures += 1
    print(f"self-test: {'PASS' if failures == 0 else 'FAIL'}, {len(cases) + 1} cases, {failures} wrong", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold a level's register map to its hand-off and sign-off netlists.")
    parser.add_argument("--level", required=True, help="the level, which is also its module")
    parser.add_argument("--map", required=True, help="the register map of the level")
    parser.add_argument("--handoff-netlist", required=True, help="the hand-off netlist, which holds every module")
    parser.add_argument("--signoff-netlist", required=True, help="the netlist of the level's routed database")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--work", default="build/checks/views/self_test/registers",
                        help="folder for the self-test's maps")
    parser.add_argument("--self-test", action="store_true", help="check doctored copies of the map as well")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(1 if self_test(arguments) else 0)
    failed = run(arguments)
    print(f"REGISTER MAP {arguments.level} {'PASS' if not failed else 'FAIL'}"
          + (f": {', '.join(failed)}" if failed else ""), flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
