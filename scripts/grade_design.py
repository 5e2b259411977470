#!/usr/bin/env python3
"""Design file of a speed grade: design.json with clk_core at the grade's period from its limits."""

import argparse
import json
import sys
import tomllib


def grade_period(limits_file):
    with open(limits_file, "rb") as handle:
        limits = tomllib.load(handle)
    periods = {clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk_core" and "func" in clock.get("modes", ["func"])}
    if len(periods) != 1:
        raise SystemExit("FAIL grade design: %s gives %d functional clk_core periods, not one" % (limits_file, len(periods)))
    return periods.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the 960 MHz design file")
    parser.add_argument("--limits", required=True, help="the grade's locked limits")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    design = json.loads(text)
    # The committed files are written with two-space indents and no final newline; one written
    # any other way would differ from its regenerated copy in layout alone.
    if json.dumps(design, indent=2) != text:
        raise SystemExit("FAIL grade design: %s is not laid out as json.dumps(indent=2) writes it" % args.design)

    clock = design["clocks"][0]
    if clock["port"] != "clk_core":
        raise SystemExit("FAIL grade design: the first clock of %s is %s, not clk_core" % (args.design, clock["port"]))
    period = grade_period(args.limits)
    clock["period_ns"] = period
    clock["target_ns"] = period

    with open(args.output, "w") as handle:
        handle.write(json.dumps(design, indent=2))
    print("grade design: %s with clk_core at %s ns from %s" % (args.output, period, args.limits))
    return 0


if __name__ == "__main__":
    sys.exit(main())
