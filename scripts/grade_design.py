#!/usr/bin/env python3
"""Speed grade design description

Writes the design description of a speed grade from design.json, with the
core clock at the grade's period. The grade's file is generated: change
design.json and run this again (make designs).
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the file differs instead of writing it")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Set the core clock, which the bench runs at
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit(f"grade_design: {args.design} must list clk once, first")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    text = json.dumps(design, indent=2) + "\n"

    # Compare or write
    if args.check:
        try:
            with open(args.out) as handle:
                standing = handle.read()
        except OSError:
            standing = None
        if standing != text:
            sys.exit(f"grade_design: {args.out} is not what {args.design} gives at {args.period} ns; run make designs")
        print(f"grade_design: {args.out} matches {args.design} at {args.period} ns")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"grade_design: wrote {args.out}, core clock {args.period} ns")


if __name__ == "__main__":
    main()
