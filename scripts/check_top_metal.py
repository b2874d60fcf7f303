#!/usr/bin/env python3
"""Upper metal check of a level's GDS"""

import argparse
import os
import shutil
import sys
import time

import klayout.db as db

LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                         "sg13g2.map")

# TopMetal2 and its vias belong to the chip at every level, and an engine
# ends in its own Metal5 straps, which the top joins from TopMetal1.
FORBIDDEN = {
    "cnr_top": ["TopVia2", "TopMetal2"],
    "cnr_engine": ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"],
}


def read_layer_map(path):
    """GDS layer numbers of each layer name in the kit's map"""
    numbers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        if fields[2].isdigit():
            numbers.setdefault(name, set()).add(int(fields[2]))
    return numbers


def run(arguments, path=None):
    path = path or arguments.gds
    failed = []
    started = time.time()

    def item(name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            failed.append(name)

    # Look up the layers in the kit's map
    numbers = read_layer_map(arguments.layer_map)
    forbidden = {}
    for name in FORBIDDEN[arguments.level]:
        if name not in numbers:
            item("layer map", False, f"{name} is not in {arguments.layer_map}")
            return failed
        for number in numbers[name]:
            forbidden[number] = name
    print("layers that must stay empty: " + ", ".join(f"{name} (GDS {number})"
                                                      for number, name in sorted(forbidden.items())), flush=True)

    # Read the GDS and find its one top cell
    if not os.path.exists(path):
        item("GDS", False, f"{path} does not exist")
        return failed
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.level:
        item("top cell", False, f"expected one top cell {arguments.level}, found {[cell.name for cell in tops]}")
        return failed
    top = tops[0]
    print(f"read {path}: {layout.cells()} cells in {time.time() - started:.1f} s", flush=True)

    # Count every shape on those layers, through the whole hierarchy
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in forbidden:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        first = None
        while not shapes.at_end():
            if first is None:
                box = shapes.shape().bbox().transformed(shapes.trans())
                first = (shapes.cell().name, box.left * layout.dbu, box.bottom * layout.dbu)
            count += 1
            shapes.next()
        if count:
            found[(info.layer, info.datatype)] = (count, first)
    for (number, datatype), (count, (cell, x, y)) in sorted(found.items()):
        print(f"      {count} shapes on {forbidden[number]} ({number}/{datatype}), the first in {cell} "
              f"at ({x:.2f}, {y:.2f}) um", flush=True)
    total = sum(count for count, _ in found.values())
    item("upper metal empty", not found,
         f"{total} shapes on {', '.join(FORBIDDEN[arguments.level])} in {arguments.level}")
    return failed


# Self-test

def doctored_copy(arguments, folder):
    """A small window of the GDS with one TopMetal2 box in a cell below the top"""
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cells()[0]
    box = top.bbox()
    center = box.center()
    half = int(25.0 / layout.dbu)
    window = db.Box(center.x - half, center.y - half, center.x + half, center.y + half)
    clipped = layout.cell(layout.clip(top.cell_index(), window))

    copy = db.Layout()
    copy.dbu = layout.dbu
    copy_top = copy.create_cell(arguments.level)
    copy_top.copy_tree(clipped)
    number = sorted(read_layer_map(arguments.layer_map)["TopMetal2"])[0]
    layer = copy.layer(number, 0)
    child = copy.create_cell("self_test_strap")
    child.shapes(layer).insert(db.Box(0, 0, int(2.0 / copy.dbu), int(20.0 / copy.dbu)))
    copy_top.insert(db.CellInstArray(child.cell_index(), db.Trans(window.left, window.bottom)))
    path = os.path.join(folder, f"{arguments.level}_top_metal.gds")
    copy.write(path)
    print(f"self-test: wrote {path}, a 50 um window with one TopMetal2 box in a child cell", flush=True)
    return path


def self_test(arguments):
    failures = 0
    folder = os.path.join(arguments.work, "self_test", "top_metal")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    print("self-test: the GDS as it is", flush=True)
    if run(arguments):
        print("self-test: FAIL, the unchanged GDS does not pass", flush=True)
        failures += 1
    print("self-test: a copy with a TopMetal2 box, expecting 'upper metal empty' to fail", flush=True)
    if "upper metal empty" not in run(arguments, doctored_copy(arguments, folder)):
        print("self-test: FAIL, the copy with a TopMetal2 box passed", flush=True)
        failures += 1
    print(f"self-test: {'PASS' if failures == 0 else 'FAIL'}, 2 cases, {failures} wrong", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold a level's GDS clear of the layers above its own.")
    parser.add_argument("gds")
    parser.add_argument("--level", choices=sorted(FORBIDDEN), default="cnr_top")
    parser.add_argument("--layer-map", default=LAYER_MAP)
    parser.add_argument("--work", default="build/checks")
    parser.add_argument("--self-test", action="store_true", help="also check a doctored copy of the GDS")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(1 if self_test(arguments) else 0)
    failed = run(arguments)
    print(f"UPPER METAL {arguments.level} {'PASS' if not failed else 'FAIL'}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
