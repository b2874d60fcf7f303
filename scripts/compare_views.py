#!/usr/bin/env python3
"""Hand-off view comparison."""

import argparse
import hashlib
import os
import re
import sys
import tempfile

VIEWS = ["cnr_top.gds", "cnr_top.lef", "cnr_top_slow.lib", "cnr_top_fast.lib", "cnr_top.v",
         "cnr_top_slow.spef", "cnr_top_fast.spef", "cnr_engine_slow.spef", "cnr_engine_fast.spef",
         "cnr_top_func_130.sdc", "cnr_top_func_150.sdc", "cnr_top_shift.sdc"]
VIEW_ENDINGS = (".gds", ".lef", ".lib", ".v", ".spef", ".sdc")

# Releases up to 1.4 had the 130 MHz grade alone, and named no grade
UNGRADED = "130"


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# LEF abstract

def read_lef(path):
    """Outline, pins in order with their shapes, obstructions and antenna lines of the one macro."""
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if size is None:
        raise ValueError(f"{path} gives no SIZE")
    pins = []
    antenna = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
        lines = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
        antenna[pin.group(1)] = [line for line in lines if line.startswith("ANTENNA")]
        shapes = [line for line in lines if not line.startswith("ANTENNA")]
        pins.append((pin.group(1), shapes))
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    if not pins or obstruction is None:
        raise ValueError(f"{path} has no pins or no OBS")
    other = re.sub(r"^\s*PIN (\S+).*?^\s*END \1", "", body, flags=re.S | re.M)
    other = [line.strip() for line in other.replace(obstruction.group(0), "").splitlines() if line.strip()]
    return {"name": name, "size": size.groups(), "pins": pins, "antenna": antenna,
            "obstruction": [line.strip() for line in obstruction.group(1).splitlines() if line.strip()],
            "other": other}


def compare_lef(old_path, new_path, failures):
    old = read_lef(old_path)
    new = read_lef(new_path)
    print(f"lef: {old['name']} {' x '.join(old['size'])} um against {new['name']} {' x '.join(new['size'])} um",
          flush=True)
    if (old["name"], old["size"]) != (new["name"], new["size"]):
        failures.append("LEF name or outline")
    old_names = [name for name, _ in old["pins"]]
    new_names = [name for name, _ in new["pins"]]
    if old_names != new_names:
        failures.append("LEF pins or pin order")
        print(f"lef: pins or their order differ, {len(set(old_names) ^ set(new_names))} pins not in both", flush=True)
    else:
        print(f"lef: {len(old_names)} pins in the same order", flush=True)
    moved = [name for (name, shapes), (_, other) in zip(old["pins"], new["pins"]) if shapes != other]
    if old_names == new_names and moved:
        failures.append("LEF pin shapes")
        print(f"lef: {len(moved)} pins with other shapes, such as {moved[0]}", flush=True)
    elif old_names == new_names:
        print("lef: every pin has the same direction, use, layer and shapes", flush=True)
    if old["obstruction"] != new["obstruction"] or old["other"] != new["other"]:
        failures.append("LEF obstructions or macro properties")
        print("lef: obstructions or macro properties differ", flush=True)
    else:
        print(f"lef: same obstructions ({len(old['obstruction'])} lines) and macro properties", flush=True)
    changed = [name for name in old_names if old["antenna"].get(name) != new["antenna"].get(name)]
    print(f"lef: antenna figures differ on {len(changed)} of {len(old_names)} pins"
          + (f", such as {changed[0]}" if changed else ""), flush=True)


# SDC

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def compare_sdc(old_path, new_path, failures):
    def commands(path):
        return [line.rstrip() for line in open(path) if line.strip() and not line.startswith("#")]
    old = commands(old_path)
    new = commands(new_path)
    name = os.path.basename(new_path)
    if old == new:
        print(f"sdc: {name} has the same {len(old)} commands", flush=True)
        return

    # The budgets count from the register nearest the mean clock arrival,
    # which each layout names for itself
    if [REFERENCE.sub("-reference_pin REFERENCE", line) for line in old] == \
            [REFERENCE.sub("-reference_pin REFERENCE", line) for line in new]:
        old_pins = sorted({pin for line in old for pin in REFERENCE.findall(line)})
        new_pins = sorted({pin for line in new for pin in REFERENCE.findall(line)})
        print(f"sdc: {name} has the same {len(old)} commands but for the register that the budgets count from, "
              f"{', '.join(old_pins)} in the old and {', '.join(new_pins)} in the new", flush=True)
        return
    failures.append(f"SDC {name}")
    only_old = [line for line in old if line not in set(new)]
    only_new = [line for line in new if line not in set(old)]
    print(f"sdc: {name} differs, {len(only_old)} commands only in the old, {len(only_new)} only in the new", flush=True)
    for line in (only_old[:3] + only_new[:3]):
        print(f"sdc:   {line[:160]}", flush=True)


# Pairs of views

def counterpart(view, old_folder):
    """The old release's view that a new view is compared with, or None for a view new in this release."""
    if os.path.isfile(os.path.join(old_folder, view)):
        return view
    ungraded = re.sub(rf"_{UNGRADED}(\.\w+)$", r"\1", view)
    if ungraded != view and os.path.isfile(os.path.join(old_folder, ungraded)):
        return ungraded
    return None


def compare(old_folder, new_folder):
    failures = []
    pairs = []
    print(f"{'view':<24} {'old view':<24} {'old sha256':<16} {'new sha256':<16} same", flush=True)
    for view in VIEWS:
        new_path = os.path.join(new_folder, view)
        old_view = counterpart(view, old_folder)
        if not os.path.isfile(new_path):
            failures.append(f"{view} missing")
            print(f"{view:<24} missing in {new_folder}", flush=True)
            continue
        new_sum = checksum(new_path)
        if old_view is None:
            print(f"{view:<24} {'none, new':<24} {'':<16} {new_sum[:16]}", flush=True)
            continue
        pairs.append((old_view, view))
        old_sum = checksum(os.path.join(old_folder, old_view))
        print(f"{view:<24} {old_view:<24} {old_sum[:16]} {new_sum[:16]} {'yes' if old_sum == new_sum else 'no'}",
              flush=True)

    # A view of the old release that no new view follows is lost to the chip
    paired = {old_view for old_view, _ in pairs}
    for name in sorted(os.listdir(old_folder)):
        if name.endswith(VIEW_ENDINGS) and os.path.isfile(os.path.join(old_folder, name)) and name not in paired:
            failures.append(f"{name} dropped")
            print(f"{name:<24} only in {old_folder}", flush=True)
    try:
        compare_lef(os.path.join(old_folder, "cnr_top.lef"), os.path.join(new_folder, "cnr_top.lef"), failures)
        for old_view, view in pairs:
            if view.endswith(".sdc"):
                compare_sdc(os.path.join(old_folder, old_view), os.path.join(new_folder, view), failures)
    except (OSError, ValueError) as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FAIL  {failure}", flush=True)
    print(f"compare_views: abstract {'same' if not failures else 'differs'}", flush=True)
    return 1 if failures else 0


# Self-test on doctored copies of the new views

def self_test(old_folder, new_folder):
    def move_pin(text):
        return re.sub(r"(PIN clk\b.*?RECT\s+)([\d.]+)", lambda m: m.group(1) + f"{float(m.group(2)) + 0.48:.2f}",
                      text, count=1, flags=re.S)

    def swap_pins(text):
        pins = list(re.finditer(r"^  PIN (\S+).*?^  END \1\n", text, re.S | re.M))
        first, second = pins[0], pins[1]
        return (text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0)
                + text[second.end():])

    def grow_outline(text):
        return re.sub(r"SIZE ([\d.]+) BY", lambda m: f"SIZE {float(m.group(1)) + 1:.2f} BY", text, count=1)

    def change_sdc(text):
        return text.replace("-period 7.6900", "-period 7.7000", 1)

    def drop_view(text):
        return None

    cases = [("cnr_top.lef", "pin moved", move_pin), ("cnr_top.lef", "pin order", swap_pins),
             ("cnr_top.lef", "outline", grow_outline), ("cnr_top_func_130.sdc", "clock period", change_sdc),
             ("cnr_top_func_150.sdc", "view dropped", drop_view)]
    status = 0
    for view, name, doctor in cases:
        with tempfile.TemporaryDirectory() as folder:
            for item in VIEWS:
                source = os.path.join(new_folder, item)
                if os.path.isfile(source):
                    os.symlink(os.path.abspath(source), os.path.join(folder, item))
            os.remove(os.path.join(folder, view))
            text = open(os.path.join(new_folder, view)).read()
            doctored = doctor(text)
            if doctored == text:
                print(f"self-test: case {name} could not be made", flush=True)
                status = 1
                continue
            if doctored is not None:
                open(os.path.join(folder, view), "w").write(doctored)
            print(f"self-test: case {name}", flush=True)
            result = compare(new_folder, folder)
            if result == 0:
                print(f"self-test: case {name} passed, but should fail", flush=True)
                status = 1
    print(f"self-test: {'PASS' if status == 0 else 'FAIL'}, {len(cases)} cases", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser(description="Compare two releases' hand-off views.")
    parser.add_argument("old", help="folder of the earlier release's views")
    parser.add_argument("new", help="folder of the new views")
    parser.add_argument("--self-test", action="store_true", help="also compare doctored copies of the new views")
    arguments = parser.parse_args()
    status = compare(arguments.old, arguments.new)
    if arguments.self_test:
        status |= self_test(arguments.old, arguments.new)
    return status


if __name__ == "__main__":
    sys.exit(main())
