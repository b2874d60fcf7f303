#!/usr/bin/env python3
"""Design file of a speed grade."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a design file with the clock of another speed grade.")
    parser.add_argument("design", help="design file of the 130 MHz grade")
    parser.add_argument("--period", type=float, required=True, help="functional clock period in ns")
    parser.add_argument("--check", help="committed file that must equal the output")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)

    # Give the functional clock the grade's period
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {arguments.design} has {len(clocks)} clocks on port clk, not one")
    clocks[0]["period_ns"] = arguments.period
    clocks[0]["target_ns"] = arguments.period
    text = json.dumps(design, indent=2) + "\n"

    # Compare with the committed file, or print
    if arguments.check:
        with open(arguments.check) as committed:
            if committed.read() != text:
                sys.exit(f"grade_design: {arguments.check} is not the {arguments.period} ns copy of {arguments.design}")
        print(f"grade_design: {arguments.check} is the {arguments.period} ns copy of {arguments.design}")
        return
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
