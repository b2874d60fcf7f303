#!/usr/bin/env python3
# Cosine and sine generator search

import argparse
import importlib.util
import os
import shutil
import sys
import tempfile

MODEL_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cnr_model.py")
TURN = 65536
SHIFT = 21
BIAS = 1 << (SHIFT - 1)
LOWEST = -32768
SEEN_OFFSET = 512
OVER_RANGE_TABLE = ("32767 * math.sin", "32800 * math.sin")


def load_model(path):
    spec = importlib.util.spec_from_file_location(f"generator_model_{abs(hash(path))}", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def correction(product, bias):
    if product >= 0:
        return (product + bias) >> SHIFT
    return -((-product + bias) >> SHIFT)


def coarse(model, p):
    table = model.QUARTER_TABLE
    quadrant = (p >> 14) & 3
    index = (p >> 6) & 0xFF
    direct = table[index]
    mirror = table[256 - index]
    sine = (direct, mirror, -direct, -mirror)[quadrant]
    cosine = (mirror, -direct, -mirror, direct)[quadrant]
    return cosine, sine


def sums(model, p, sine_bias=BIAS, cosine_bias=BIAS):
    """Return the cosine and sine before saturation.

    As in the RTL, sine_bias rounds the correction taken from the sine
    magnitude, which goes into the cosine, and cosine_bias the one that goes
    into the sine.
    """
    cosine, sine = coarse(model, p)
    step = 201 * (p & 0x3F)
    return cosine - correction(sine * step, sine_bias), sine + correction(cosine * step, cosine_bias)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate(value, clamp=LOWEST):
    """Saturate as saturate16 does, returning clamp below the 16-bit range."""
    if value > 32767:
        return 32767
    if value < LOWEST:
        return clamp
    return signed16(value)


def check_mirror(model):
    """Return the phases where the sums above, saturated, differ from the model."""
    return [p for p in range(TURN) if tuple(saturate(value) for value in sums(model, p)) != model.gen(p)]


def bias_phases(model, offset):
    """Return the phases whose output changes when offset is added to cosine_bias."""
    changed = []
    for p in range(TURN):
        if tuple(saturate(value) for value in sums(model, p, cosine_bias=BIAS + offset)) != model.gen(p):
            changed.append(p)
    return changed


def bias_margin(model):
    """Return the least distance of a correction product below its rounding point."""
    margin = 1 << SHIFT
    for p in range(TURN):
        cosine, _ = coarse(model, p)
        remainder = (abs(cosine) * 201 * (p & 0x3F)) % (1 << SHIFT)
        if remainder < BIAS:
            margin = min(margin, BIAS - remainder)
    return margin


def clamp_phases(model):
    """Return the least sums and the phases whose cosine or sine falls below the 16-bit range."""
    least = [0, 0]
    below = []
    for p in range(TURN):
        values = sums(model, p)
        least = [min(least[0], values[0]), min(least[1], values[1])]
        if min(values) < LOWEST:
            below.append(p)
    return least, below


def read_sweep(path):
    """Return phase: (cosine, sine, cosine sum, sine sum) from a simulator sweep log."""
    entries = {}
    done = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "PHASE":
                entries[int(fields[1], 16)] = (signed16(int(fields[2], 16)), signed16(int(fields[3], 16)),
                                               int(fields[4]), int(fields[5]))
            elif line.startswith("SWEEP DONE"):
                done = True
    if not done or len(entries) != TURN:
        raise SystemExit(f"{path}: {len(entries)} phases and no end mark, the sweep did not finish")
    return entries


def phase_list(phases, limit=8):
    if not phases:
        return "none"
    text = ", ".join(f"0x{p:04x}" for p in phases[:limit])
    return text + (f" and {len(phases) - limit} more" if len(phases) > limit else "")


# Searches on the model

def search(model, failures):
    print(f"checking the search's arithmetic against the model over {TURN} phases", flush=True)
    mismatches = check_mirror(model)
    if mismatches:
        failures.append(f"the search differs from the model at {len(mismatches)} phases ({phase_list(mismatches)})")
        return

    changed = bias_phases(model, 4)
    margin = bias_margin(model)
    print(f"cosine_correction bias 2^20 + 4: {len(changed)} phases change the output", flush=True)
    print(f"  nearest correction product lies {margin} below its rounding point", flush=True)
    if changed:
        failures.append(f"a bias of 2^20 + 4 changes {len(changed)} phases ({phase_list(changed)}), "
                        "so a case can now catch it")

    least, below = clamp_phases(model)
    print(f"least cosine {least[0]}, least sine {least[1]} before saturation", flush=True)
    print(f"  {len(below)} phases fall below {LOWEST}", flush=True)
    if below:
        failures.append(f"{len(below)} phases fall below {LOWEST} ({phase_list(below)}), "
                        "so a case can now reach the lower clamp")


def self_test(model, work, failures):
    print(f"self-test: cosine_correction bias 2^20 + {SEEN_OFFSET}", flush=True)
    changed = bias_phases(model, SEEN_OFFSET)
    print(f"  {len(changed)} phases change the output ({phase_list(changed)})", flush=True)
    if not changed:
        failures.append(f"self-test: a bias of 2^20 + {SEEN_OFFSET} was not seen")

    print(f"self-test: model copy with a table of {OVER_RANGE_TABLE[1].split()[0]} full scale", flush=True)
    copy_path = os.path.join(work, "cnr_model_over_range.py")
    with open(MODEL_PATH) as handle:
        text = handle.read()
    if OVER_RANGE_TABLE[0] not in text:
        failures.append(f"self-test: the model no longer holds '{OVER_RANGE_TABLE[0]}'")
        return
    with open(copy_path, "w") as handle:
        handle.write(text.replace(OVER_RANGE_TABLE[0], OVER_RANGE_TABLE[1]))
    copy_failures = []
    search(load_model(copy_path), copy_failures)
    for failure in copy_failures:
        print(f"  reported: {failure}", flush=True)
    if not any(f"below {LOWEST}" in failure for failure in copy_failures):
        failures.append("self-test: the search did not report the model copy's clamp")


# Sweeps of the RTL

def compare_sweeps(model, reference_path, mutants, failures):
    print(f"reading the RTL sweep {reference_path}", flush=True)
    reference = read_sweep(reference_path)
    wrong = [p for p in range(TURN)
             if reference[p][:2] != model.gen(p) or reference[p][2:] != sums(model, p)]
    print(f"  {TURN - len(wrong)} of {TURN} phases match the model, sums included", flush=True)
    if wrong:
        failures.append(f"RTL sweep differs from the model at {len(wrong)} phases ({phase_list(wrong)})")
    print(f"  least cosine {min(entry[2] for entry in reference.values())}, "
          f"least sine {min(entry[3] for entry in reference.values())} before saturation", flush=True)

    for kind, value, path in mutants:
        print(f"reading the RTL sweep {path} ({kind} {value})", flush=True)
        mutated = read_sweep(path)
        changed = [p for p in range(TURN) if mutated[p][:2] != reference[p][:2]]
        if kind == "bias":
            expected = bias_phases(model, value)
        else:
            expected = [p for p in range(TURN)
                        if tuple(saturate(sum_value, value) for sum_value in sums(model, p)) != model.gen(p)]
        print(f"  {len(changed)} phases change the output, the model predicts {len(expected)}", flush=True)
        if changed != expected:
            failures.append(f"{path}: phases {phase_list(changed)} changed, the model predicts {phase_list(expected)}")


def mutant_argument(text):
    kind, _, rest = text.partition(":")
    value, _, path = rest.partition("=")
    if kind not in ("bias", "clamp") or not path:
        raise argparse.ArgumentTypeError("give bias:OFFSET=LOG or clamp:VALUE=LOG")
    return kind, int(value), path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="sweep log of the RTL as it stands")
    parser.add_argument("--mutant", action="append", default=[], type=mutant_argument,
                        help="sweep log of a mutated copy, as bias:OFFSET=LOG or clamp:VALUE=LOG")
    parser.add_argument("--model", default=MODEL_PATH, help="model to search, the project's by default")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", help="folder for the self-test's model copy")
    arguments = parser.parse_args()

    model = load_model(arguments.model)
    failures = []
    if arguments.self_test:
        work = arguments.work or tempfile.mkdtemp(prefix="generator_search_")
        os.makedirs(work, exist_ok=True)
        self_test(model, work, failures)
        if arguments.work is None:
            shutil.rmtree(work)
    else:
        search(model, failures)
        if arguments.rtl:
            compare_sweeps(model, arguments.rtl, arguments.mutant, failures)

    for failure in failures:
        print(f"GENERATOR SEARCH FAIL: {failure}", flush=True)
    if failures:
        sys.exit(1)
    print("GENERATOR SEARCH PASS" + (" (self-test)" if arguments.self_test else ""), flush=True)


if __name__ == "__main__":
    main()
