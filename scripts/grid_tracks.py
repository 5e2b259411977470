#!/usr/bin/env python3
"""Share of each signal layer's routing tracks that the supply grid of a DEF takes."""

import argparse
import os
import re
import sys

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


# Preferred direction, minimum width and spacing of each layer
def read_tech(path):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                layers[name]["direction"] = words[1]
            elif name and words[0] in ("WIDTH", "SPACING") and len(words) >= 2 and words[0].lower() not in layers[name]:
                layers[name][words[0].lower()] = float(words[1])
    return layers


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((layer, axis), set()).update(int(start) + k * int(step) for k in range(int(count)))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        sys.exit("FAIL grid tracks: no SPECIALNETS in " + path)
    straps = []
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
            special.group(1)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        straps.append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    return dbu, die, rows, tracks, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()
    tech = read_tech(os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef"))
    dbu, die, rows, tracks, straps = read_def(args.def_file)
    if not rows or not straps:
        sys.exit("FAIL grid tracks: no rows or no supply straps in " + args.def_file)
    core = (min(x for x, _ in rows), min(y for _, y in rows), die[2] - min(x for x, _ in rows),
            die[3] - min(y for _, y in rows))

    print(f"grid tracks: {args.def_file}")
    for layer in SIGNAL_LAYERS:
        rules = tech[layer]
        horizontal = rules["direction"] == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        lanes = sorted(track for track in tracks.get((layer, axis), ())
                       if (core[1] if horizontal else core[0]) <= track <= (core[3] if horizontal else core[2]))
        if not lanes:
            sys.exit(f"FAIL grid tracks: no {layer} tracks")
        span = (core[2] - core[0]) if horizontal else (core[3] - core[1])
        reach = round((rules["spacing"] + rules["width"] / 2) * dbu)

        # Track length under each strap, with the spacing a wire must keep from it
        blocked = 0
        for name, width, x0, y0, x1, y1 in straps:
            if name != layer or (y0 != y1 if horizontal else x0 != x1):
                continue
            centre = y0 if horizontal else x0
            low, high = sorted((x0, x1) if horizontal else (y0, y1))
            low, high = max(low, core[0] if horizontal else core[1]), min(high, core[2] if horizontal else core[3])
            if high <= low:
                continue
            covered = [track for track in lanes if abs(track - centre) < width / 2 + reach]
            blocked += len(covered) * (high - low)
        share = blocked / (len(lanes) * span)
        print(f"grid tracks: {layer} {'horizontal' if horizontal else 'vertical'} {len(lanes)} tracks, "
              f"{100 * share:.1f}% of their length under supply straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
