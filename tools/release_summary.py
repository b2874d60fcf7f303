#!/usr/bin/env python3
"""Summary of the release comparison at one level."""

import argparse
import json
import re
import sys
from pathlib import Path

RESETS_LINE = re.compile(r"^(\d+) set, (\d+) unset, and (\d+) unset that a port may show within (\d+) ticks$")


def read_report(path):
    if not path.is_file():
        return None
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError:
        return None


def read_resets(path):
    if not path.is_file():
        return None
    for line in path.read_text().splitlines():
        match = RESETS_LINE.match(line.strip())
        if match:
            return [int(value) for value in match.groups()]
    return None


def x_places(path):
    return {line.split(None, 1)[1] for line in path.read_text().splitlines() if line.startswith("x ")}


def box_names(path):
    return re.findall(r"^module\s+(\w+)", path.read_text(), re.MULTILINE)


def cell_names(paths):
    names = []
    for path in paths:
        names += re.findall(r'^\s*cell\s*\(\s*"?(\w+)', Path(path).read_text(), re.MULTILINE)
    return names


def verdict(report):
    if report is None:
        return "no report, so the checker did not finish"
    text = f"{report.get('verdict', 'unknown')} (exit {report.get('exit_code', '?')})"
    if report.get("why"):
        text += f": {report['why']}"
    return text


def passed(report):
    return report is not None and report.get("exit_code") == 0 and report.get("verdict") == "EQUIVALENT"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--macro-lib", action="append", default=[])
    args = parser.parse_args()
    work = args.work

    # Read what the runs left
    source_report = read_report(work / "current.json")
    release_report = read_report(work / "release.json")
    release_resets = read_resets(work / "resets_release.txt")
    current_resets = read_resets(work / "resets_current.txt")
    release_x = x_places(work / "in" / "release.findings")
    current_x = x_places(work / "in" / "current.findings")
    boxes = box_names(work / "in" / "release.v.boxes")
    reference = (work / "in" / "release.v").read_text()
    macros = [name for name in cell_names(args.macro_lib) if re.search(rf"^\s*{name}\b", reference, re.MULTILINE)]
    scan_out = "the output scan_out is left out" in (work / "in" / "release.findings").read_text()

    print(f"Release comparison of {args.level}: release {args.release} against the RTL in {args.source}")
    print(f"  Gate form against its own RTL: {verdict(source_report)}")
    print(f"  Gate form against release {args.release}: {verdict(release_report)}")

    # Print what was compared
    if release_report is not None and release_report.get("counted", {}).get("outputs_compared"):
        counted = release_report["counted"]
        stores = counted.get("stores", ["?", "?"])
        print(f"  Compared: {counted.get('outputs_compared', '?')} output bits and "
              f"{counted.get('box_pins_compared', '?')} box pins in every clock after the reset, "
              f"with {stores[0]} register bits in the release and {stores[1]} in the gate form, not paired one to one")
        print(f"  Claim: {release_report.get('claim') or 'none, as the check did not pass'}")
        wall = release_report.get("resources", {}).get("wall_s")
        if wall is not None and source_report is not None:
            own_wall = source_report.get("resources", {}).get("wall_s", 0.0)
            print(f"  Checker time: {own_wall:.0f} s against its own RTL, {wall:.0f} s against the release")
        for difference in release_report.get("comparison", {}).get("differences", []):
            print(f"  Difference: {difference.get('golden')} in frame {difference.get('frames')}, "
                  f"waves in {work / 'release.vcd'}")

    # Print what was left out or assumed, and why
    print("  Left out or assumed:")
    print("    scan shift, since scan_en is held low; the scan chains are stitched in the layout, not in the RTL")
    if scan_out:
        print("    scan_out, which the RTL ties to 0 and which the layout's chains drive")
    print("    the ports during the reset and before it, as both designs start from it")
    if boxes:
        print(f"    the inside of {', '.join(boxes)}, compared here at the pins alone and inside by their own comparison")
    if macros:
        print(f"    the contents of the SRAMs ({', '.join(macros)}), compared at their pins alone")
    if release_resets and current_resets:
        print(f"    power-up values of registers without a reset, which the ports can show within "
              f"{release_resets[3]} clocks of the reset ({release_resets[2]} bits in the release, "
              f"{current_resets[2]} in the gate form): they count as alike only in registers that the checker pairs")
    else:
        print("    (the lists of registers that the reset sets are missing)")
    print(f"    places where the release's RTL holds x ({len(release_x)}), which may take any value")
    for place in sorted(current_x - release_x):
        print(f"    x in the RTL under test, not in the release, settled by the gate form alone: {place}")

    status = passed(source_report) and passed(release_report) and release_resets and current_resets
    print(f"RELEASE EQUIVALENCE {args.level}: {'PASS' if status else 'FAIL'}")
    return 0 if status else 1


if __name__ == "__main__":
    sys.exit(main())
