#!/usr/bin/env python3
"""Check a floorplan or placed DEF of gable_mcu against the floorplan and scan targets."""

import argparse
import csv
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

# Each outline's utilization at the floorplan and ceiling once placed, its bumps and its limits.
# The standard outline is fixed at RTL freeze, so its starting figure moves with later RTL: the
# register file's write register of the 1,056 MHz grade took it from 54.4% to 54.7%. The compact
# outline is the largest 4:3 die within its area limit, which puts the same cells at 64.9%.
OUTLINES = {
    "standard": {"utilization": 0.54, "placed_max": 0.70, "bumps": "flow/bumps.csv",
                 "limits": "signoff/gable_mcu.limits.toml", "orients": {"N", "FN"}},
    "compact": {"utilization": 0.65, "placed_max": 0.74, "bumps": "flow/compact/bumps.csv",
                "limits": "signoff/gable_mcu_compact.limits.toml", "orients": {"N", "FN", "S", "FS"}},
}

# A pair's left macro faces east (MY, or R180 in a flipped row), its right one west (R0 or MX).
LEFT_ORIENTS = {"FN", "S"}
RIGHT_ORIENTS = {"N", "FS"}
FLIPPED_ORIENTS = {"S", "FS"}
UTILIZATION_TOLERANCE = 0.01
ASPECT = 4.0 / 3.0
KEEPOUT_FRACTION = 0.2
ROW_HEIGHT = 0.27
PIN_CHANNEL_MIN = 14.0
CROSSBAR_CHANNEL_MIN = 10.0
BANK_COUNT = 8
BANK_MASTER = "fakeram_256x64"
CHAIN_COUNT = 16
BUMP_PITCH = 45.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SUPPLY_LAYERS_OVER_KEEPOUT = {"M8", "M9"}
SYNC_FIRST_STAGE = re.compile(r"(^|[./_])stage1([_\[.]|$)")

PIN_EDGES = [
    (re.compile(r"^fab_"), "west"),
    (re.compile(r"^(reg_|vreg_|irq_|clk_|rst_)"), "north"),
    (re.compile(r"^(scan_|test_mode|mbist_)"), "south"),
]

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


# LEF: sizes, classes and pin directions of the masters
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "pins": {}, "pin_rects": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "RECT" and pin and pin not in macro["pin_rects"]:
                    macro["pin_rects"][pin] = tuple(float(value) for value in words[1:5])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
    return masters


# DEF: the sections that the checks need
def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))

    design["tracks"] = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, step, layer = match.groups()
        design["tracks"].setdefault((layer, axis), (int(start), int(step)))

    design["components"] = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for entry in statements(text, "PINS"):
        name = unescape(entry.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "net": unescape(net.group(1)) if net else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    design["placement_blockages"] = []
    design["routing_blockages"] = defaultdict(list)
    for entry in statements(text, "BLOCKAGES"):
        rect = [int(value) for value in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()]
        layer = re.search(r"- LAYER (\S+)", entry)
        if layer:
            design["routing_blockages"][layer.group(1)].append(rect)
        elif entry.startswith("- PLACEMENT") and "+ SOFT" not in entry and "+ PARTIAL" not in entry:
            design["placement_blockages"].append(rect)

    design["vias"] = {}
    for entry in statements(text, "VIAS"):
        name = entry.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
        if layers:
            design["vias"][name] = (layers.group(1), layers.group(2))

    design["supply_shapes"] = []
    for entry in statements(text, "SPECIALNETS"):
        for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", entry)[1:]:
            wire = re.match(r"\s*(\S+) (\d+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", segment)
            if wire:
                layer, width, x0, y0, x1, y1 = wire.groups()
                x0, y0, width = int(x0), int(y0), int(width)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                half = width // 2
                if y0 == y1:
                    rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                design["supply_shapes"].append((layer, rect))
                continue
            via = re.match(r"\s*(\S+) \d+ .*?\( (-?\d+) (-?\d+) \) (\S+)\s*$", segment, re.S)
            if via:
                layer, x, y, name = via.groups()
                bottom = design["vias"].get(name, (via_bottom(name),))[0]
                design["supply_shapes"].append((bottom, (int(x), int(y), int(x), int(y))))

    design["nets"] = {}
    design["routed_layers"] = set()
    for entry in statements(text, "NETS"):
        name = unescape(entry.split()[1])
        pins = [(unescape(component), pin) for component, pin in re.findall(r"\( (\S+) (\S+) \)", entry)
                if not re.fullmatch(r"-?\d+|\*", component)]
        design["nets"][name] = pins
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", entry):
            design["routed_layers"].add(layer)
    return design


def via_bottom(name):
    digits = re.search(r"(\d)(\d)", name)
    return f"M{digits.group(1)}" if digits else "M1"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def cell_area(master_name, masters):
    width, height = masters[master_name]["size"]
    return width * height


# Floorplan checks
def check_outline(design, outline, report):
    dbu = design["dbu"]
    width = (design["die"][2] - design["die"][0]) / dbu
    height = (design["die"][3] - design["die"][1]) / dbu
    report.result("outline", abs(width / height - ASPECT) < 0.01,
                  f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}")
    goals = [goal for goal in outline_limits(outline).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if goals:
        limit = goals[0]["max"]
        report.result("die area", width * height <= limit, f"{width * height:.1f} um2 against at most {limit} um2")


def outline_limits(outline):
    with open(os.path.join(REPO, OUTLINES[outline]["limits"]), "rb") as handle:
        return tomllib.load(handle)


def find_keepout(design, report):
    dbu = design["dbu"]
    die = design["die"]
    corner = [box for box in design["placement_blockages"] if box[2] == die[2] and box[1] == die[1]]
    if len(corner) != 1:
        report.result("keep-out", False, f"{len(corner)} hard placement blockages at the southeast corner")
        return None
    box = corner[0]
    side = (die[2] - die[0]) / dbu * KEEPOUT_FRACTION
    width = (box[2] - box[0]) / dbu
    height = (box[3] - box[1]) / dbu
    square = abs(width - side) <= ROW_HEIGHT and abs(height - side) <= 2 * ROW_HEIGHT
    report.result("keep-out size", square, f"{width:.3f} x {height:.3f} um against a side of {side:.3f} um")
    return box


def check_keepout(design, masters, keepout, report):
    dbu = design["dbu"]
    inside = [name for name, component in design["components"].items()
              if component["x"] is not None and overlaps(component_box(component, masters, dbu), keepout)]
    report.result("keep-out cells", not inside, f"{len(inside)} cells inside" + (f", e.g. {inside[0]}" if inside else ""))

    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + round(ROW_HEIGHT * dbu)), keepout)]
    report.result("keep-out rows", not rows, f"{len(rows)} rows reach into it")

    missing = [layer for layer in ROUTING_LAYERS[:7]
               if not any(contains(box, keepout) for box in design["routing_blockages"].get(layer, []))]
    report.result("keep-out routing", not missing,
                  "blocked on M1 to M7" if not missing else f"not blocked on {' '.join(missing)}")

    low = [(layer, rect) for layer, rect in design["supply_shapes"]
           if layer not in SUPPLY_LAYERS_OVER_KEEPOUT and overlaps_closed(rect, keepout)]
    report.result("keep-out supply", bool(design["supply_shapes"]) and not low,
                  f"{len(low)} supply shapes below M8" + (f", e.g. {low[0][0]} at {low[0][1]}" if low else ""))

    pins = [name for name, pin in design["pins"].items()
            if pin["x"] is not None and keepout[0] < pin["x"] < keepout[2] and pin["y"] < keepout[3]]
    report.result("keep-out pins", not pins, f"{len(pins)} pins on its edges")


def overlaps_closed(rect, box):
    if rect[0] == rect[2] and rect[1] == rect[3]:
        return box[0] < rect[0] < box[2] and box[1] < rect[1] < box[3]
    return overlaps(rect, box)


def check_utilization(design, masters, keepout, stage, outline, report):
    dbu = design["dbu"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + round(ROW_HEIGHT * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    keepout_core = (max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]), min(keepout[3], core[3]))
    free_area = core_area - max(0, keepout_core[2] - keepout_core[0]) * max(0, keepout_core[3] - keepout_core[1]) / dbu ** 2

    synthesized = 0.0
    placed = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        area = cell_area(master, masters)
        if re.match(r"(FILLER|DECAP)", master):
            continue
        placed += area
        if master.startswith("TAPCELL") or name.startswith("scan_"):
            continue
        plain = re.sub(r"^SDFHx(\d)", r"DFFHQNx\1", master)
        synthesized += cell_area(plain, masters) if plain in masters else area
    start = synthesized / free_area
    now = placed / free_area
    target = OUTLINES[outline]["utilization"]
    ceiling = OUTLINES[outline]["placed_max"]
    if stage == "floorplan":
        report.result("utilization", abs(start - target) <= UTILIZATION_TOLERANCE,
                      f"{100 * start:.1f}% as synthesized over {free_area:.1f} um2 free core, target {100 * target:.0f}%")
    else:
        report.result(f"{'routed' if stage == 'route' else 'placed'} utilization", now <= ceiling,
                      f"{100 * now:.1f}% with scan, taps and repair, at most {100 * ceiling:.0f}%")


def pin_edge(pin, die):
    distances = {
        "west": abs(pin["x"] - die[0]),
        "east": abs(die[2] - pin["x"]),
        "south": abs(pin["y"] - die[1]),
        "north": abs(die[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def check_pins(design, report):
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((side for pattern, side in PIN_EDGES if pattern.search(name)), None)
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
        elif edge is None:
            wrong.append(f"{name} has no assigned edge")
        elif pin_edge(pin, design["die"]) != edge:
            wrong.append(f"{name} on the {pin_edge(pin, design['die'])} edge, not {edge}")
    report.result("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", e.g. {wrong[0]}" if wrong else ""))


def check_macros(design, masters, outline, report):
    dbu = design["dbu"]
    banks = {name: component for name, component in design["components"].items() if component["master"] == BANK_MASTER}
    report.result("macro count", len(banks) == BANK_COUNT, f"{len(banks)} {BANK_MASTER}")
    if not banks:
        return
    boxes = {name: component_box(component, masters, dbu) for name, component in banks.items()}
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + round(ROW_HEIGHT * dbu))

    faults = []
    for name, component in banks.items():
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"{name} unplaced")
        if not contains(design["die"], boxes[name]):
            faults.append(f"{name} outside the die")
        if any(other != name and overlaps(boxes[name], boxes[other]) for other in banks):
            faults.append(f"{name} overlaps another macro")
        if component["orient"] not in OUTLINES[outline]["orients"]:
            faults.append(f"{name} in orientation {component['orient']}")
    names = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
    allowed = ", ".join(sorted(names[orient] for orient in OUTLINES[outline]["orients"]))
    report.result("macro placement", not faults, f"legal, {allowed} only" if not faults else "; ".join(faults[:3]))

    track = design["tracks"].get(("M4", "Y"))
    pin_y = masters[BANK_MASTER]["pin_rects"]
    height = round(masters[BANK_MASTER]["size"][1] * dbu)
    offsets = [round((rect[1] + rect[3]) / 2 * dbu) for rect in pin_y.values() if rect]

    def pin_offsets(component):
        return [height - offset for offset in offsets[:4]] if component["orient"] in FLIPPED_ORIENTS else offsets[:4]

    off_track = [name for name, component in banks.items()
                 if track is None or any((component["y"] + offset - track[0]) % track[1] for offset in pin_offsets(component))]
    report.result("macro tracks", not off_track, "pins on M4 tracks" if not off_track else f"off track: {off_track[0]}")

    pairs = 0
    channels = []
    for name, component in banks.items():
        if component["orient"] not in LEFT_ORIENTS:
            continue
        box = boxes[name]
        partners = [other for other, other_component in banks.items()
                    if other_component["orient"] in RIGHT_ORIENTS and boxes[other][1] == box[1] and boxes[other][0] > box[2]
                    and (other_component["orient"] in FLIPPED_ORIENTS) == (component["orient"] in FLIPPED_ORIENTS)]
        if partners:
            nearest = min(partners, key=lambda other: boxes[other][0])
            gap = (boxes[nearest][0] - box[2]) / dbu
            channels.append(gap)
            if gap >= PIN_CHANNEL_MIN and not any(
                    boxes[other][0] < boxes[nearest][0] and boxes[other][2] > box[2] and boxes[other][1] == box[1]
                    for other in banks if other not in (name, nearest)):
                pairs += 1
    report.result("macro pairs", pairs == BANK_COUNT // 2,
                  f"{pairs} pairs with pins facing a channel of at least {PIN_CHANNEL_MIN} um"
                  + (f" (channels {', '.join(f'{gap:.2f}' for gap in sorted(channels))} um)" if channels else ""))

    bottoms = sorted({box[1] for box in boxes.values()})
    tops = sorted({box[3] for box in boxes.values()})
    if len(bottoms) == 2:
        crossbar = (bottoms[1] - tops[0]) / dbu
        report.result("crossbar channel", crossbar >= CROSSBAR_CHANNEL_MIN, f"{crossbar:.2f} um between the bank rows")
    else:
        report.result("crossbar channel", False, f"banks stand in {len(bottoms)} rows, not 2")


def check_layers(design, outline, report):
    top_layer = outline_limits(outline)["routing"]["top_layer"]
    allowed = set(ROUTING_LAYERS[: ROUTING_LAYERS.index(top_layer) + 1])
    pins = [name for name, pin in design["pins"].items() if pin["layer"] and pin["layer"] not in allowed and pin["use"] == "SIGNAL"]
    wires = sorted(design["routed_layers"] - allowed)
    report.result("pin layers", not pins, f"signal pins on {top_layer} or below" if not pins else f"{pins[0]} above {top_layer}")
    report.result("wire layers", not wires, f"signal wires up to {top_layer}" if not wires else f"wires on {' '.join(wires)}")

    settings = []
    for script in ("place.tcl",):
        with open(os.path.join(REPO, "flow", script)) as handle:
            settings += re.findall(r"set_routing_layers.*?-signal (\S+)-(\S+)", handle.read())
    report.result("flow layers", bool(settings) and all(high == top_layer for _, high in settings),
                  f"set_routing_layers up to {', '.join(high for _, high in settings) or 'nothing'}, limit {top_layer}")


def check_bumps(design, keepout, outline, report):
    dbu = design["dbu"]
    with open(os.path.join(REPO, OUTLINES[outline]["bumps"])) as handle:
        bumps = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    die = [value / dbu for value in design["die"]]
    faults = []
    for bump in bumps:
        x, y = float(bump["x"]), float(bump["y"])
        if not (die[0] < x < die[2] and die[1] < y < die[3]):
            faults.append(f"{bump['name']} outside the die")
        if keepout and keepout[0] / dbu < x and y < keepout[3] / dbu:
            faults.append(f"{bump['name']} over the keep-out")
    columns = sorted({float(bump["x"]) for bump in bumps})
    rows = sorted({float(bump["y"]) for bump in bumps})
    centre_x = (columns[0] + columns[-1]) / 2 - (die[0] + die[2]) / 2
    centre_y = (rows[0] + rows[-1]) / 2 - (die[1] + die[3]) / 2
    if abs(centre_x) > 1 or abs(centre_y) > 1:
        faults.append(f"array off centre by {centre_x:.2f}, {centre_y:.2f} um")
    pitches = [b - a for a, b in zip(columns, columns[1:])] + [b - a for a, b in zip(rows, rows[1:])]
    if any(abs(pitch - BUMP_PITCH) > 0.01 for pitch in pitches):
        faults.append("pitch is not 45 um")
    for bump in bumps:
        column = columns.index(float(bump["x"]))
        row = rows.index(float(bump["y"]))
        expected = "VDD" if (column + row) % 2 == 0 else "VSS"
        if bump["net"] != expected:
            faults.append(f"{bump['name']} breaks the checkerboard")
    sites = len(columns) * len(rows)
    report.result("bumps", not faults and sites - len(bumps) == 1,
                  f"{len(bumps)} bumps on {len(columns)} x {len(rows)} sites" + (f"; {faults[0]}" if faults else ""))


# Scan chains
def check_chains(design, masters, report):
    components = design["components"]
    pin_net = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            pin_net[(component, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def direction(component, pin):
        if component == "PIN":
            return "INPUT"
        return masters[components[component]["master"]]["pins"].get(pin, "INPUT")

    def driver(net):
        for component, pin in design["nets"].get(net, []):
            if component == "PIN" and design["pins"].get(pin, {}).get("net") == net:
                return ("PIN", pin)
            if component != "PIN" and direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def clock_root(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            component, pin = source
            if component == "PIN":
                return pin
            master = components[component]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((component, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = pin_net.get((component, "A"))
            else:
                return None
        return None

    def next_links(net, seen):
        links = []
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                continue
            master = components[component]["master"]
            if master.startswith("SDFH") and pin == "SI":
                links.append((component, None))
            elif master.startswith("DLL") and pin == "D":
                links.append((component, "latch"))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and component not in seen:
                seen.add(component)
                links += next_links(pin_net.get((component, "Y")), seen)
        return links

    # Spare flops stay off the chains, with every input tied, until a metal fix uses one.
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    spares = {name for name in scan_flops if name.lstrip("\\").startswith("spare_")}
    flops = scan_flops - spares
    if not flops:
        report.result("scan chains", False, "no scan flops")
        return

    visited = set()
    lengths = []
    faults = []
    latches = 0
    for chain in range(CHAIN_COUNT):
        scan_in = port_net.get(f"scan_in[{chain}]")
        scan_out = port_net.get(f"scan_out[{chain}]")
        links = next_links(scan_in, set())
        chain_flops = []
        previous = None
        pending_latch = None
        while links:
            if len(links) != 1:
                faults.append(f"chain {chain} forks after {len(chain_flops)} flops")
                break
            component, kind = links[0]
            if kind == "latch":
                pending_latch = component
                links = next_links(pin_net.get((component, "Q")), set())
                continue
            if component in visited:
                faults.append(f"chain {chain} meets {component} twice")
                break
            visited.add(component)
            if previous is not None:
                crossing = clock_root(previous) != clock_root(component)
                if crossing and pending_latch is None:
                    faults.append(f"chain {chain} crosses clocks at {component} without a lock-up latch")
                if pending_latch is not None:
                    latches += 1
                    # After the tree the latch and its launching flop sit on different leaf nets of one
                    # clock, so the latch's clock is compared by its root.
                    if not crossing or clock_root(pending_latch) != clock_root(previous):
                        faults.append(f"chain {chain} has a misplaced lock-up latch {pending_latch}")
            pending_latch = None
            chain_flops.append(component)
            previous = component
            links = next_links(pin_net.get((component, "QN")), set())
        lengths.append(len(chain_flops))
        if not chain_flops:
            faults.append(f"chain {chain} is not stitched")
            continue
        last = chain_flops[-1]
        if scan_out is None or not reaches_port(design, pin_net.get((last, "QN")), f"scan_out[{chain}]", pin_net):
            faults.append(f"chain {chain} does not end on scan_out[{chain}]")
        if SYNC_FIRST_STAGE.search(last) or SYNC_FIRST_STAGE.search(pin_net.get((last, "QN"), "")):
            faults.append(f"chain {chain} ends on synchronizer stage {last}")

    if visited & spares:
        faults.append(f"{len(visited & spares)} spare flops on a chain")
    missing = len(flops - visited)
    if missing:
        faults.append(f"{missing} scan flops on no chain")
    balanced = lengths and max(lengths) - min(lengths) <= 1
    if not balanced:
        faults.append(f"lengths {min(lengths)} to {max(lengths)}")
    report.result("scan chains", not faults,
                  f"{CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops, {latches} lock-up latches, {len(spares)} spare flops off them"
                  + (f"; {faults[0]}" + (f" and {len(faults) - 1} more" if len(faults) > 1 else "") if faults else ""))


def reaches_port(design, net, port, pin_net, depth=0):
    if net is None or depth > 8:
        return False
    if design["pins"].get(port, {}).get("net") == net:
        return True
    for component, pin in design["nets"].get(net, []):
        if component != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", design["components"][component]["master"]):
            if reaches_port(design, pin_net.get((component, "Y")), port, pin_net, depth + 1):
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["floorplan", "place", "route"], required=True,
                        help="scan chains are required from placement on")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="standard")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", f"{BANK_MASTER}.lef")]
    for path in lefs + [args.def_file]:
        if not os.path.exists(path):
            print(f"FAIL input: {path} is missing")
            return 1

    masters = read_lef(lefs)
    design = read_def(args.def_file)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    report = Report()
    report.result("masters", not unknown, "all known" if not unknown else f"no LEF for {unknown[0]}")
    if unknown:
        return 1

    check_outline(design, args.outline, report)
    keepout = find_keepout(design, report)
    if keepout:
        check_keepout(design, masters, keepout, report)
        check_utilization(design, masters, keepout, args.stage, args.outline, report)
    check_pins(design, report)
    check_macros(design, masters, args.outline, report)
    check_layers(design, args.outline, report)
    check_bumps(design, keepout, args.outline, report)
    if args.stage in ("place", "route"):
        check_chains(design, masters, report)

    print(f"{'PASS' if report.failures == 0 else 'FAIL'} floorplan check of {args.def_file}: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
