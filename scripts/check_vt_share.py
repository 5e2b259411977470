#!/usr/bin/env python3
"""Threshold-voltage shares of the standard cells in a placed or routed DEF."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 28.0
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL vt share: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        with open(arguments.def_file) as handle:
            text = handle.read()
    except OSError as error:
        return fail(str(error))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return fail(f"no COMPONENTS section in {arguments.def_file}")
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        return fail(f"COMPONENTS declares {section.group(1)} instances, {len(entries)} read")

    # Taps, fill and decap are left out of both counts: they are not logic and their flavor is not chosen.
    flavors = Counter()
    physical = 0
    macros = 0
    unplaced = []
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            return fail(f"cannot read component '{entry[:80]}'")
        master = words[2]
        if not re.search(r"\+ (PLACED|FIXED|FIRM|COVER) ", entry):
            unplaced.append(words[1])
        if master.startswith("fakeram"):
            macros += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = STANDARD_CELL.match(master)
        if not match:
            return fail(f"master {master} of {words[1]} has no threshold-voltage suffix")
        flavors[FLAVORS[match.group(1)]] += 1
    if unplaced:
        return fail(f"{len(unplaced)} instances are not placed, e.g. {unplaced[0]}")

    total = sum(flavors.values())
    if total == 0:
        return fail("no standard cells")
    print(f"vt share: {total} standard cells, {physical} taps, fill and decap left out, {macros} macros")
    for flavor in ("SLVT", "LVT", "RVT"):
        print(f"vt share: {flavor} {flavors[flavor]} cells, {100 * flavors[flavor] / total:.1f}%")

    slvt = 100 * flavors["SLVT"] / total
    if slvt > SLVT_LIMIT_PCT:
        print(f"FAIL vt share: SLVT is {slvt:.1f}% of the cells, limit {SLVT_LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS vt share: SLVT is {slvt:.1f}% of the cells, limit {SLVT_LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
