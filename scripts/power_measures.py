#!/usr/bin/env python3
"""Power of the register groups that each power measure touches, before and after"""

import argparse
import csv
import re
import sys

# Register groups of each measure, by name
MEASURES = [
    ("P1", "multiplier operands and products", r"u_butterfly\.(result|passed|g_multiply\[\d\]\.u_cmul\..*)$"),
    ("P2", "generator phases and generators", r"u_coefficient\.(phase|g_generator\[\d\]\..*)$"),
    ("P3", "engine port registers", r"(load_return_data_port|load_return_entry_port|phase_return_data_port|job_port)$"),
    ("P4", "address and write-back pipeline",
     r"(u_address\.(read_address|input_select|write_address|write_select|radix2|inverse|halve)"
     r"|u_butterfly\.(address_delay|select_delay))$"),
    ("P5", "sequencer job registers", r"u_sequencer\.(running|waiting|stage|queue_head|queue_tail|slot_job|slot_set|slot_stage)$"),
    ("P7", "register-file entries", r"u_regfile\.g_bank\[\d\]\.g_entry\[\d+\]\.entry_value$"),
]


def read_groups(path):
    with open(path) as source:
        rows = list(csv.DictReader(source))
    if not rows or "logic_mw" not in rows[0]:
        raise ValueError(f"{path}: no register groups with a logic_mw column")
    return {row["register"]: float(row["power_mw"]) + float(row["logic_mw"]) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="register groups of the earlier run (make power-breakdown)")
    parser.add_argument("after", help="register groups of the later run")
    arguments = parser.parse_args()
    try:
        before = read_groups(arguments.before)
        after = read_groups(arguments.after)
    except (OSError, ValueError, KeyError) as error:
        print(f"power_measures: FAIL {error}")
        return 1
    print(f"{'measure':<8} {'groups':<36} {'before mW':>10} {'after mW':>10} {'saved mW':>10}")
    for number, label, pattern in MEASURES:
        rule = re.compile(pattern)
        old = sum(power for name, power in before.items() if rule.match(name))
        new = sum(power for name, power in after.items() if rule.match(name))
        if old == 0.0 and new == 0.0:
            print(f"power_measures: FAIL no group matches {number}")
            return 1
        print(f"{number:<8} {label:<36} {old:>10.3f} {new:>10.3f} {old - new:>10.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
