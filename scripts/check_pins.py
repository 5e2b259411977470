#!/usr/bin/env python3
"""Compare the signal pins of a LEF abstract or a DEF with the fixed pin file."""

import argparse
import csv
import re
import sys

TOLERANCE_UM = 0.0005


def file_pins(path):
    rows = [line for line in open(path) if not line.startswith("#")]
    pins = {}
    for row in csv.DictReader(rows):
        pins[row["name"]] = (row["layer"], tuple(float(row[k]) for k in ("xlo", "ylo", "xhi", "yhi")))
    return pins


def lef_pins(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"{path}: no macro {top}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\w+) ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", body)
        if len(shapes) != 1:
            sys.exit(f"{path}: pin {name} has {len(shapes)} shapes")
        layer, *box = shapes[0]
        pins[name] = (layer, tuple(float(v) for v in box))
    return pins


def def_pins(path):
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";\n"):
        head = re.search(r"-\s+(\S+)\s+\+ NET\s+\S+(.*)", entry, re.S)
        if not head or "+ SPECIAL" in head.group(2):
            continue
        name, body = head.groups()
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", body)
        if len(shapes) != 1 or not place:
            sys.exit(f"{path}: pin {name} is not one placed shape")
        layer, xlo, ylo, xhi, yhi = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = (layer, ((x + int(xlo)) / dbu, (y + int(ylo)) / dbu, (x + int(xhi)) / dbu, (y + int(yhi)) / dbu))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--top", default="gable_mcu")
    args = parser.parse_args()

    expected = file_pins(args.pins)
    if args.lef:
        found, source = lef_pins(args.lef, args.top), args.lef
    elif args.def_file:
        found, source = def_pins(args.def_file), args.def_file
    else:
        sys.exit("give --lef or --def")
    if not expected or not found:
        sys.exit("FAIL pins: no pins read")

    failures = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            failures.append(f"{name} missing from {source}")
        elif name not in expected:
            failures.append(f"{name} is not in the pin file")
        else:
            (layer_a, box_a), (layer_b, box_b) = expected[name], found[name]
            if layer_a != layer_b or any(abs(a - b) > TOLERANCE_UM for a, b in zip(box_a, box_b)):
                failures.append(f"{name} moved: {layer_a} {box_a} in the file, {layer_b} {box_b} in {source}")
    for line in failures:
        print("pin:", line)
    if failures:
        print(f"FAIL pins: {len(failures)} of {len(expected)} pins differ from {args.pins}")
        sys.exit(1)
    print(f"PASS pins: all {len(expected)} signal pins of {source} as in {args.pins}")


if __name__ == "__main__":
    main()
