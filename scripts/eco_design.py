#!/usr/bin/env python3
"""Design file of the patched copy, as seen from the checkout's root"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="root of the patched copy, relative to the checkout's root")
    parser.add_argument("--design", default="design.json", help="design file of the copy, relative to its root")
    arguments = parser.parse_args()
    source = arguments.source.rstrip("/")

    # Point every source, testbench and data path into the copy
    with open(os.path.join(source, arguments.design)) as handle:
        design = json.load(handle)
    inside = lambda path: f"{source}/{path}"
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    if "model" in design:
        design["model"] = inside(design["model"])
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]

    # Let every run read the copy's cases, from its own case folder if it names one
    def inside_cases(run):
        words = run.split()
        if any(word.startswith("+cases=") for word in words):
            return " ".join(f"+cases={source}/{word[7:]}" if word.startswith("+cases=") else word for word in words)
        return f"{run} +cases={source}/tests/cases"

    bench["plusargs"] = [inside_cases(run) for run in bench["plusargs"]]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
