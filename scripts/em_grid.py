#!/usr/bin/env python3
"""Supply grid electromigration check."""

import argparse
import bisect
import collections
import csv
import math
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import em_limits  # noqa: E402

NETS = ("VDD", "VSS")
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUT_BETWEEN = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
               ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1", ("TopMetal1", "TopMetal2"): "TopVia2"}
BIN_UM = 20.0
SNAP_UM = 0.0015


class CheckError(Exception):
    pass


class Shapes:
    """Shapes of one net and layer, binned by location."""

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, shape):
        x0, y0, x1, y1 = shape["box"]
        for bx in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for by in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                self.bins[(bx, by)].append(shape)

    def containing(self, x, y):
        found = []
        for shape in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), ()):
            x0, y0, x1, y1 = shape["box"]
            if x0 - SNAP_UM <= x <= x1 + SNAP_UM and y0 - SNAP_UM <= y <= y1 + SNAP_UM:
                found.append(shape)
        return found


def read_csv(path, columns):
    """Read a CSV file whose header holds the given columns."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path} is missing or empty")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[:len(columns)]] != list(columns):
            raise CheckError(f"{path}: header {header} is not {list(columns)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CheckError(f"{path}, line {number}: {len(row)} fields, not {len(header)}")
            rows.append(row)
    if not rows:
        raise CheckError(f"{path} holds no rows")
    return rows


def read_shapes(path):
    """Read the grid's shapes into {(net, layer): Shapes}."""
    columns = ("net", "layer", "kind", "x0_um", "y0_um", "x1_um", "y1_um", "cuts")
    shapes = collections.defaultdict(Shapes)
    for number, row in enumerate(read_csv(path, columns), start=2):
        try:
            box = tuple(float(value) for value in row[3:7])
            cuts = int(row[7])
        except ValueError:
            raise CheckError(f"{path}, line {number}: cannot read {row}")
        if row[2] not in ("wire", "cut", "pin") or (row[2] == "cut" and cuts < 1):
            raise CheckError(f"{path}, line {number}: not a wire, pin or via array: {row}")
        shapes[(row[0], row[1])].add({"kind": row[2], "box": box, "cuts": cuts, "id": number, "layer": row[1],
                                      "current": 0.0})

        # A via's metal on both sides carries current too, where no wire
        # of that layer lies under it
        if row[2] == "cut":
            for metals, cut in CUT_BETWEEN.items():
                if cut == row[1]:
                    for metal in metals:
                        shapes[(row[0], metal)].add({"kind": "via_metal", "box": box, "cuts": 0, "id": number,
                                                     "layer": metal, "current": 0.0})
    return shapes


def width_along(box, x0, y0, x1, y1):
    """Width of a shape across a piece of wire that runs within it."""
    if abs(y1 - y0) <= SNAP_UM:
        return box[3] - box[1]
    if abs(x1 - x0) <= SNAP_UM:
        return box[2] - box[0]
    raise CheckError(f"wire piece ({x0}, {y0}) to ({x1}, {y1}) is neither across nor upright")


def judge_net(run, net, shapes, limits):
    """Judge every wire piece and via array of one net; return the worst by layer and the counts."""
    path = os.path.join(run, f"{net}.current.csv")
    columns = ("Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
               "Node1 Y location", "Current")
    worst = {}
    counts = collections.Counter()
    arrays = {}
    for number, row in enumerate(read_csv(path, columns), start=2):
        try:
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            amps = abs(float(row[6]))
        except ValueError:
            raise CheckError(f"{path}, line {number}: cannot read {row}")
        if not math.isfinite(amps):
            raise CheckError(f"{path}, line {number}: current {row[6]}")

        # Wire pieces
        # A piece in the overlap of two shapes is judged at the narrower.
        if layer0 == layer1:
            if layer0 not in METALS:
                raise CheckError(f"{path}, line {number}: unknown layer {layer0}")
            if abs(x0 - x1) <= SNAP_UM and abs(y0 - y1) <= SNAP_UM:
                counts["points"] += 1
                continue
            ends = [set(id(shape) for shape in shapes[(net, layer0)].containing(x, y)) for x, y in ((x0, y0), (x1, y1))]
            holders = [shape for shape in shapes[(net, layer0)].containing(x0, y0) if id(shape) in ends[1]]
            if not holders:
                raise CheckError(f"{path}, line {number}: no {net} shape on {layer0} holds the piece "
                                 f"({x0}, {y0}) to ({x1}, {y1})")
            width = min(width_along(shape["box"], x0, y0, x1, y1) for shape in holders)
            limit = em_limits.wire_limit_ma(limits, layer0, width)
            item = (amps * 1e3 / limit, amps * 1e3, limit, f"{width:.2f} um", f"({x0:.2f}, {y0:.2f})")
            counts[layer0] += 1
            counts["pieces"] += 1
            count_ratio(counts, item[0])
            if layer0 not in worst or item[0] > worst[layer0][0]:
                worst[layer0] = item
            continue

        # Via arrays
        # The solver may split one array into several resistors, whose
        # currents are summed and spread evenly over its cuts.
        pair = tuple(sorted((layer0, layer1), key=METALS.index)) if layer0 in METALS and layer1 in METALS else None
        if pair not in CUT_BETWEEN:
            raise CheckError(f"{path}, line {number}: not a via between adjacent metals: {row}")
        cut = CUT_BETWEEN[pair]
        # The solver may put one end of a via's resistor just outside the
        # array, so an array that holds either end takes it.
        ends = [[shape for shape in shapes[(net, cut)].containing(x, y) if shape["kind"] == "cut"]
                for x, y in ((x0, y0), (x1, y1))]
        both = [shape for shape in ends[0] if any(shape is other for other in ends[1])]
        holders = both or ends[0] + ends[1]
        if not holders:
            raise CheckError(f"{path}, line {number}: no {net} via array on {cut} at ({x0}, {y0})")
        array = min(holders, key=lambda shape: shape["cuts"])
        array["current"] += amps
        arrays[id(array)] = array
        counts["resistors"] += 1

    for array in arrays.values():
        cut = array["layer"]
        limit = em_limits.cut_limit_ma(limits, cut)
        per_cut = array["current"] * 1e3 / array["cuts"]
        box = array["box"]
        item = (per_cut / limit, per_cut, limit, f"{array['cuts']} cuts",
                f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})")
        counts[cut] += 1
        counts["arrays"] += 1
        count_ratio(counts, item[0])
        if cut not in worst or item[0] > worst[cut][0]:
            worst[cut] = item
    if counts["pieces"] == 0 or counts["arrays"] == 0:
        raise CheckError(f"{path}: no wire piece or no via array was judged")
    return worst, counts


def count_ratio(counts, ratio):
    if ratio > 1.0:
        counts["over_100"] += 1
    if ratio > 0.8:
        counts["over_80"] += 1


def judge_run(run, limits):
    """Judge both nets of one analysis."""
    shapes = read_shapes(os.path.join(run, "shapes.csv"))
    power = read_csv(os.path.join(run, "power.csv"), ("corner", "volts", "total_w"))[0]
    results = {}
    for net in NETS:
        results[net] = judge_net(run, net, shapes, limits)
    return power, results


def table(name, power, results):
    """Lines of the table of one analysis."""
    corner, volts, watts = power
    lines = [f"{name}: {corner} corner, {float(volts):.2f} V, {float(watts) * 1e3:.2f} mW, "
             f"{float(watts) / float(volts) * 1e3:.1f} mA", ""]
    lines.append(f"{'net':4} {'layer':9} {'items':>6} {'worst mA':>9} {'limit mA':>9} {'ratio':>7} "
                 f"{'width or cuts':>13}  location (um)")
    for net in NETS:
        worst, counts = results[net]
        for layer in sorted(worst, key=lambda name: (METALS + tuple(CUT_BETWEEN.values())).index(name)):
            ratio, current, limit, size, place = worst[layer]
            lines.append(f"{net:4} {layer:9} {counts[layer]:>6} {current:>9.4f} {limit:>9.3f} {ratio:>7.1%} "
                         f"{size:>13}  {place}")
        lines.append(f"{net:4} over 100%: {counts['over_100']}, over 80%: {counts['over_80']}, "
                     f"{counts['pieces']} wire pieces, {counts['arrays']} via arrays")
    return lines


def check(runs, limits_path, out, records=()):
    """Judge every analysis, write the tables, and return the number of items over their limits."""
    limits = em_limits.read_limits(limits_path)
    lines = []
    over = 0
    for name, run in runs:
        print(f"em_grid: judging {name} in {run}")
        power, results = judge_run(run, limits)
        lines += table(name, power, results) + [""]
        over += sum(results[net][1]["over_100"] for net in NETS)
    for name, run in records:
        print(f"em_grid: recording {name} in {run}, which is not judged")
        power, results = judge_run(run, limits)
        lines += table(f"{name} (recorded, not judged)", power, results) + [""]
    if out:
        with open(out, "w") as handle:
            handle.write("\n".join(lines))
    print("\n".join(lines))
    return over


def self_test(runs, limits_path, work):
    """See the check fail on each bad input, then pass on the real ones."""
    os.makedirs(work, exist_ok=True)
    name, run = runs[0]
    failures = 0

    def expect_fail(case, case_runs, case_limits):
        nonlocal failures
        try:
            over = check(case_runs, case_limits, None)
        except (CheckError, em_limits.LimitError) as error:
            print(f"self-test: case {case} failed as it must: {error}")
            return
        if over:
            print(f"self-test: case {case} failed as it must, {over} items over")
            return
        print(f"self-test: FAIL, case {case} passed")
        failures += 1

    def doctored(case, edit):
        folder = os.path.join(work, case)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(run, folder)
        edit(folder)
        return [(name, folder)]

    # Limits cut to a tenth, on every judged analysis
    scaled = os.path.join(work, "limits_tenth.csv")
    em_limits.scaled_copy(limits_path, scaled, 0.1)
    expect_fail("limits_tenth", runs, scaled)

    def empty_report(folder):
        open(os.path.join(folder, "VDD.current.csv"), "w").close()

    def unparsed_line(folder):
        with open(os.path.join(folder, "VSS.current.csv"), "a") as handle:
            handle.write("Metal1,1.0,2.0,Metal1\n")

    def missing_shapes(folder):
        os.remove(os.path.join(folder, "shapes.csv"))

    def wire_off_grid(folder):
        with open(os.path.join(folder, "VDD.current.csv"), "a") as handle:
            handle.write("Metal2,-50.0,-50.0,Metal2,-40.0,-50.0,1e-6\n")

    def hot_array(folder):
        with open(os.path.join(folder, "VDD.current.csv")) as handle:
            rows = list(csv.reader(handle))
        for row in rows[1:]:
            if row[0] != row[3]:
                row[6] = "1.0"
                break
        with open(os.path.join(folder, "VDD.current.csv"), "w", newline="") as handle:
            csv.writer(handle).writerows(rows)

    for case, edit in (("empty_report", empty_report), ("unparsed_line", unparsed_line),
                       ("missing_shapes", missing_shapes), ("wire_off_grid", wire_off_grid),
                       ("hot_array", hot_array)):
        expect_fail(case, doctored(case, edit), limits_path)
    expect_fail("missing_run", [(name, os.path.join(work, "no_such_run"))], limits_path)

    try:
        over = check(runs, limits_path, None)
    except (CheckError, em_limits.LimitError) as error:
        print(f"self-test: FAIL, the real analysis does not pass: {error}")
        return 1
    if over:
        print(f"self-test: FAIL, the real analysis has {over} items over")
        return 1
    print(f"self-test: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER",
                        help="analysis folder with its currents, shapes and power, judged")
    parser.add_argument("--record", action="append", default=[], metavar="NAME=FOLDER",
                        help="analysis folder whose table is written but not judged")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", help="table file")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default=tempfile.gettempdir())
    args = parser.parse_args()
    runs, records = [], []
    for items, target in ((args.run, runs), (args.record, records)):
        for item in items:
            name, _, folder = item.partition("=")
            if not folder:
                parser.error(f"{item} is not NAME=FOLDER")
            target.append((name, folder))
    if args.self_test:
        return self_test(runs, args.limits, args.work)
    try:
        over = check(runs, args.limits, args.out, records)
    except (CheckError, em_limits.LimitError) as error:
        print(f"em_grid: FAIL, {error}")
        return 1
    print(f"em_grid: {'FAIL' if over else 'PASS'}, {over} items over their limits")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
