#!/usr/bin/env python3
"""Write the generated tables of the bump and grid plan, the pin list and the drop map from a routed DEF and its sign-off run."""

import argparse
import hashlib
import math
import os
import re
import sys
from collections import Counter, defaultdict

import ir_report
from bump_sources import read_bumps

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
NETS = ("VDD", "VSS")
SPARSE_FACTOR = 1.4
VIA_LAYERS = re.compile(r"^(?:VIA|via)(\d)_?(\d)")
EDGE_ORDER = ("west", "north", "south", "east")

# What differs between the outlines' documents. The standard outline's texts are those of its
# first documents, so that its tables are written unchanged. The compact outline's documents
# also carry the generated sizing, the measured worst drop and the drop map at 1.00 times.
OUTLINES = {
    "standard": {
        "pins_title": "Gable-MCU pins",
        "pin_origin": "which holds the pins of release 1.0",
        "grid_title": "Gable-MCU bump and grid plan",
        "measured": False,
    },
    "compact": {
        "pins_title": "Gable-MCU compact outline: pins",
        "pin_origin": "written once from the first routed layout on the compact die",
        "grid_title": "Gable-MCU compact outline: bump and grid plan",
        "measured": True,
    },
}


class TableError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise TableError("no units or die area in " + path)
    scale = float(units.group(1))

    keepout = re.search(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not keepout:
        raise TableError("no placement blockage (keep-out) in " + path)

    macros = []
    for match in re.finditer(r"^\s*- (\S+) fakeram_256x64 \+ \w+ \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        macros.append((match.group(1).replace("\\", ""), int(match.group(2)) / scale, int(match.group(3)) / scale))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not special or not pins:
        raise TableError("no SPECIALNETS or PINS in " + path)

    shapes = []
    vias = []
    shape = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \)(?: \( (-?\d+|\*) (-?\d+|\*) \)| (\S+))")
    net = None
    for line in special.group(1).splitlines():
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
        match = shape.search(line)
        if not match:
            continue
        layer, width, kind, x1, y1, x2, y2, via = match.groups()
        x1, y1 = int(x1) / scale, int(y1) / scale
        if via:
            vias.append((net, via, x1, y1))
            continue
        x2 = x1 if x2 == "*" else int(x2) / scale
        y2 = y1 if y2 == "*" else int(y2) / scale
        shapes.append((net, layer, int(width) / scale, kind, x1, y1, x2, y2))

    ports = []
    for block in re.split(r"\n\s*- ", "\n" + pins.group(1))[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        direction = re.search(r"DIRECTION (\w+)", block)
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not direction or not layer or not placed:
            raise TableError("pin %s has no direction, layer or place in %s" % (name, path))
        width = (int(layer.group(4)) - int(layer.group(2))) / scale
        height = (int(layer.group(5)) - int(layer.group(3))) / scale
        ports.append((name, direction.group(1).lower(), layer.group(1), int(placed.group(1)) / scale,
                      int(placed.group(2)) / scale, width, height))
    return {
        "die": (int(die.group(3)) / scale, int(die.group(4)) / scale),
        "keepout": tuple(int(value) / scale for value in keepout.groups()),
        "macros": macros,
        "shapes": shapes,
        "vias": vias,
        "pins": ports,
    }


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def strap_box(shape):
    _, _, width, _, x1, y1, x2, y2 = shape
    half = width / 2
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def strap_rect(shape):
    """The strap as drawn: special-wiring paths are widened across their direction and not
    extended at their ends, as the streamed GDS shows. The keep-out test takes this box, since a
    strap that stops at the keep-out's edge would otherwise seem to reach half a width into it."""
    _, _, width, _, x1, y1, x2, y2 = shape
    half = width / 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    if y1 == y2:
        return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    return strap_box(shape)


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def runs_of_gaps(positions, normal):
    spans = []
    for low, high in zip(positions, positions[1:]):
        if high - low >= SPARSE_FACTOR * normal:
            if spans and abs(spans[-1][1] - low) < 1e-6:
                spans[-1] = (spans[-1][0], high, max(spans[-1][2], high - low))
            else:
                spans.append((low, high, high - low))
    return spans


def grid_rows(layout, macro_size):
    keepout = layout["keepout"]
    banks = [(x - 0.5, y - 0.5, x + macro_size[0] + 0.5, y + macro_size[1] + 0.5) for _, x, y in layout["macros"]]
    rows = []
    for layer in LAYERS:
        found = [shape for shape in layout["shapes"] if shape[1] == layer]
        if not found:
            continue
        kinds = Counter(shape[3] for shape in found)
        crossing = Counter(shape[0] for shape in found if overlaps(strap_rect(shape), keepout))
        if "STRIPE" not in kinds:
            rows.append({"layer": layer, "kind": "rails" if "FOLLOWPIN" in kinds else "patches", "shapes": found,
                         "crossing": crossing})
            continue
        stripes = [shape for shape in found if shape[3] == "STRIPE"]
        vertical = stripes[0][4] == stripes[0][6]
        core = [shape for shape in stripes if not any(
            strap_box(shape)[0] >= box[0] and strap_box(shape)[2] <= box[2] and strap_box(shape)[1] >= box[1]
            and strap_box(shape)[3] <= box[3] for box in banks)]
        over_banks = len(stripes) - len(core)
        row = {"layer": layer, "kind": "straps", "direction": "vertical" if vertical else "horizontal",
               "width": stripes[0][2], "crossing": crossing, "over_banks": over_banks, "nets": {}}
        for net in NETS:
            positions = sorted({round(shape[4] if vertical else shape[5], 3) for shape in core if shape[0] == net})
            if len(positions) < 2:
                raise TableError("%s has fewer than two %s straps of %s" % (layer, "core", net))
            gaps = Counter(round(high - low, 3) for low, high in zip(positions, positions[1:]))
            # Thinning only widens gaps, so the layer's pitch is its smallest repeated gap
            # (over most of the height, M6's thinned pitch is the more common one).
            repeated = [gap for gap, count in gaps.items() if count >= 2]
            normal = min(repeated) if repeated else gaps.most_common(1)[0][0]
            row["nets"][net] = {"count": len(positions), "first": positions[0], "pitch": normal,
                                "sparse": runs_of_gaps(positions, normal)}
        rows.append(row)
    return rows


def via_counts(layout):
    keepout = layout["keepout"]
    counts = Counter()
    inside = Counter()
    for net, name, x, y in layout["vias"]:
        match = VIA_LAYERS.match(name)
        pair = "M%s-M%s" % match.groups() if match else name
        counts[pair] += 1
        if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
            inside[pair] += 1
    return counts, inside


def sheet_resistances(platform):
    """Sheet resistance of each metal in ohm per square: the platform's layer resistance per um
    (setRC.tcl, in kilo-ohm per um) times the layer's minimum width (technology LEF). The
    platform gives none for M8 and M9, which take M7's value, as the IR analysis does."""
    rc = open(ir_report.need(os.path.join(platform, "setRC.tcl"))).read()
    per_um = {layer: 1e3 * float(value) for layer, value in
              re.findall(r"set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)", rc)}
    lef_dir = os.path.join(platform, "lef")
    techs = sorted(name for name in os.listdir(lef_dir) if "tech" in name and name.endswith(".lef"))
    if len(techs) != 1:
        raise TableError("expected one technology LEF in %s, found %s" % (lef_dir, techs or "none"))
    tech = open(os.path.join(lef_dir, techs[0])).read()
    widths = {}
    for layer, body in re.findall(r"^LAYER (M\d)\s*$(.*?)^END \1", tech, re.S | re.M):
        width = re.search(r"^\s*WIDTH ([0-9.]+)", body, re.M)
        if width:
            widths[layer] = float(width.group(1))
    sheet = {}
    for layer in ("M1", "M2", "M5", "M6", "M7"):
        if layer not in per_um or layer not in widths:
            raise TableError("no resistance or width for %s in the platform" % layer)
        sheet[layer] = per_um[layer] * widths[layer]
    sheet["M8"] = sheet["M9"] = sheet["M7"]
    return sheet


# Tables

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines


def bump_table(bumps, pad, layout):
    m9 = defaultdict(list)
    for shape in layout["shapes"]:
        if shape[1] == "M9" and shape[3] == "STRIPE":
            m9[shape[0]].append(shape[4])
    rows = []
    for name, x, y, net in bumps:
        own = sorted(strap for strap in m9[net] if abs(strap - x) <= pad / 2)
        other = sorted(strap for strap in m9["VSS" if net == "VDD" else "VDD"] if abs(strap - x) <= pad / 2)
        rows.append(["``%s``" % name, "%.3f" % x, "%.3f" % y, net, "%s x %s" % (number(pad), number(pad)),
                     ", ".join(number(strap) for strap in own), ", ".join(number(strap) for strap in other)])
    return list_table(["bump", "x (um)", "y (um)", "net", "pad on M9 (um)", "own net's M9 straps under the pad (x, um)",
                       "other net's M9 straps under the pad (x, um)"], rows)


def missing_site(bumps, layout, pad):
    xs = sorted({x for _, x, _, _ in bumps})
    ys = sorted({y for _, _, y, _ in bumps})
    present = {(x, y) for _, x, y, _ in bumps}
    reference = bumps[0]
    parity = (xs.index(reference[1]) + ys.index(reference[2])) % 2
    keepout = layout["keepout"]
    rows = []
    for i, x in enumerate(xs):
        for j, y in enumerate(ys):
            if (x, y) in present:
                continue
            net = reference[3] if (i + j) % 2 == parity else ("VSS" if reference[3] == "VDD" else "VDD")
            box = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
            over = "whole pad" if box[0] >= keepout[0] and box[3] <= keepout[3] else "part of the pad"
            rows.append(["%.3f" % x, "%.3f" % y, net, "%s over the keep-out (x %s to %s, y %s to %s um)"
                         % (over, number(keepout[0]), number(keepout[2]), number(keepout[1]), number(keepout[3]))])
    if not rows:
        raise TableError("the bump array has no left-out site")
    return list_table(["x (um)", "y (um)", "net it would carry", "where it lies"], rows)


def grid_table(rows, counts):
    table = []
    for row in rows:
        layer = row["layer"]
        if row["kind"] == "rails":
            width = row["shapes"][0][2]
            positions = sorted({round(shape[5], 3) for shape in row["shapes"] if shape[0] == "VDD"})
            pitch = Counter(round(b - a, 3) for a, b in zip(positions, positions[1:])).most_common(1)[0][0]
            table.append([layer, "horizontal", number(width), "%s, rails on the row edges" % number(pitch),
                          "%d VDD and %d VSS rail segments" % (sum(1 for s in row["shapes"] if s[0] == "VDD"),
                                                               sum(1 for s in row["shapes"] if s[0] == "VSS")),
                          "none", "none (the rows end at its west edge)"])
            continue
        if row["kind"] == "patches":
            table.append([layer, "none", "-", "-", "landing pads of the %d via stacks from M2 to M5" % counts.get("M2-M3", 0),
                          "none", "none"])
            continue
        nets = row["nets"]
        pitch = " and ".join(sorted({number(value["pitch"]) for value in nets.values()}))
        first = ", ".join("%s %s" % (net, number(nets[net]["first"])) for net in NETS)
        sparse = []
        for net in NETS:
            for low, high, gap in nets[net]["sparse"]:
                sparse.append("%s %s to %s (%s apart)" % (net, number(low), number(high), number(gap)))
        extra = ""
        if row["over_banks"]:
            extra = "; %d bank-grid straps over the macros" % row["over_banks"]
        crossing = ", ".join("%d %s" % (row["crossing"][net], net) for net in NETS if row["crossing"][net]) or "none"
        axis = "x" if row["direction"] == "vertical" else "y"
        table.append([layer, row["direction"], number(row["width"]), pitch, "%d VDD, %d VSS, first at %s %s%s"
                      % (nets["VDD"]["count"], nets["VSS"]["count"], axis, first, extra),
                      "; ".join(sparse) or "none", crossing])
    return list_table(["layer", "direction", "width (um)", "pitch per net (um)", "straps (core grid)",
                       "sparser (um along the pitch axis)", "straps over the keep-out"], table)


def keepout_text(rows, counts, inside, layout):
    keepout = layout["keepout"]
    crossing = []
    for row in rows:
        for net in NETS:
            if row["crossing"][net]:
                crossing.append("%d %s straps on %s" % (row["crossing"][net], net, row["layer"]))
    below = [row["layer"] for row in rows if not any(row["crossing"].values())]
    vias = ["%d %s via arrays" % (inside[pair], pair) for pair in sorted(inside)]
    return ["The keep-out is the box x %s to %s um, y %s to %s um. Over it lie %s, joined by %s. No supply shape "
            "on %s, and no other via, lies over it."
            % (number(keepout[0]), number(keepout[2]), number(keepout[1]), number(keepout[3]),
               words(crossing) or "no straps", words(vias) or "no vias", words(below, "or"))]


def words(items, last="and"):
    if len(items) < 2:
        return "".join(items)
    return "%s %s %s" % (", ".join(items[:-1]), last, items[-1])


def map_table(run, layout, columns, rows, scale=ir_report.SCALE):
    supply = ir_report.read_supply(run, "VDD")
    maps = {}
    for net in NETS:
        nodes = ir_report.read_nodes(os.path.join(run, "ir", net + ".voltage.csv"))
        drops, _ = ir_report.worst(nodes, net, supply)
        maps[net] = ir_report.drop_map(drops, layout["die"], columns, rows, scale)
    width = layout["die"][0] / columns
    height = layout["die"][1] / rows
    header = ["y (um)"] + ["x %.0f to %.0f" % (column * width, (column + 1) * width) for column in range(columns)]
    table = []
    for row in reversed(range(rows)):
        cells = ["%.0f to %.0f" % (row * height, (row + 1) * height)]
        for column in range(columns):
            cells.append("%.2f / %.2f" % tuple(1e3 * maps[net].get((column, row), 0.0) for net in NETS))
        table.append(cells)
    limit = 1e3 * ir_report.LIMIT_PCT / 100 * supply
    if scale == ir_report.SCALE:
        text = ["Worst drop in each region at %.2f times the workload's power, VDD / VSS in mV, north at the top. "
                "The limit is %.1f mV." % (scale, limit), ""]
    else:
        text = ["Worst drop in each region at %.2f times the workload's power, VDD / VSS in mV, north at the top. "
                "The limit is %.1f mV at %.2f times the power, so %.1f mV at %.2f times."
                % (scale, limit, ir_report.SCALE, limit * scale / ir_report.SCALE, scale), ""]
    return text + list_table(header, table)


def strap_gaps(row, net):
    """The normal pitch of a net's straps on a layer and its widest gap."""
    values = row["nets"][net]
    return values["pitch"], max([values["pitch"]] + [gap for _, _, gap in values["sparse"]])


def rail_pitch(row):
    positions = sorted({round(shape[5], 3) for shape in row["shapes"] if shape[0] == "VDD"})
    return Counter(round(b - a, 3) for a, b in zip(positions, positions[1:])).most_common(1)[0][0]


def farthest_from_bumps(nodes, bumps, net):
    own = [(x, y) for _, x, y, bump_net in bumps if bump_net == net]
    if not own:
        raise TableError("no %s bump" % net)
    distance, name, x, y = max((min(math.hypot(x - bx, y - by) for bx, by in own), name, x, y)
                               for name, x, y, _ in nodes)
    return distance, name, x, y


def sizing_section(run, signoff, layout, rows, bumps, pad, sheet):
    """The strap sizing against the drop limit, by the standard outline's method: a strap that
    collects a current i per um and is fed at both ends a length L apart drops at most
    i r L^2 / 8, and the M8 and M9 mesh is taken as a sheet fed at the centre of a disc through
    the pad, out to the cell farthest from its net's nearest bump."""
    supply = ir_report.read_supply(run, "VDD")
    power = signoff["figures"]["power_mw"]
    limit = ir_report.LIMIT_PCT / 100 * supply
    current = ir_report.SCALE * power / supply
    die = layout["die"]
    keepout = layout["keepout"]
    area = die[0] * die[1] - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    density = current * 1e-3 / area
    by_layer = {row["layer"]: row for row in rows}
    for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9"):
        if layer not in by_layer:
            raise TableError("the grid has no %s" % layer)
    counts = Counter(net for _, _, _, net in bumps)

    def level(label, resistance, strip, length):
        return [label, "%.2f" % resistance, number(strip[0]) if strip[0] == strip[1] else "%s, up to %s"
                % (number(strip[0]), number(strip[1])), number(length[0]) if length[0] == length[1]
                else "%s, up to %s" % (number(length[0]), number(length[1])),
                "%.2f" % (1e3 * density * strip[0] * resistance * length[0] ** 2 / 8),
                "%.2f" % (1e3 * density * strip[1] * resistance * length[1] ** 2 / 8)]

    rail = {layer: sheet[layer] / by_layer[layer]["shapes"][0][2] for layer in ("M1", "M2")}
    rails = 1 / (1 / rail["M1"] + 1 / rail["M2"])
    pitch = rail_pitch(by_layer["M1"])
    worst_net = {layer: max(NETS, key=lambda net: strap_gaps(by_layer[layer], net)[1]) for layer in ("M5", "M6", "M7", "M8")}
    gaps = {layer: strap_gaps(by_layer[layer], worst_net[layer]) for layer in worst_net}
    table = [
        level("M1 and M2 rails in parallel", rails, (pitch, pitch), gaps["M5"]),
        level("M5", sheet["M5"] / by_layer["M5"]["width"], gaps["M5"], gaps["M6"]),
        level("M6", sheet["M6"] / by_layer["M6"]["width"], gaps["M6"], gaps["M7"]),
        level("M7", sheet["M7"] / by_layer["M7"]["width"], gaps["M7"], gaps["M8"]),
    ]
    lower = sum(float(row[5]) for row in table) * 1e-3

    mesh_pitch = by_layer["M9"]["nets"]["VSS"]["pitch"]
    mesh_width = by_layer["M9"]["width"]
    mesh_sheet = sheet["M9"] * mesh_pitch / mesh_width
    inner = pad / 2
    mesh = []
    for net in NETS:
        nodes = ir_report.read_nodes(os.path.join(run, "ir", net + ".voltage.csv"))
        distance, name, x, y = farthest_from_bumps(nodes, bumps, net)
        shape = distance ** 2 * math.log(distance / inner) - (distance ** 2 - inner ** 2) / 2
        drop = density * mesh_sheet * shape / 2
        needed = density * sheet["M9"] * mesh_pitch * shape / 2 / (limit - lower) if limit > lower else float("inf")
        mesh.append(["%s (%d bumps)" % (net, counts[net]), "%.1f mA" % (current / counts[net]),
                     "%.1f um, ``%s`` at (%.1f, %.1f) um" % (distance, name, x, y), "%.2f" % (1e3 * drop),
                     "%.2f" % (1e3 * (drop + lower)), "%.2f" % needed])

    text = ["The sign-off run's sustained workload draws %.2f mW at TT (the power check's window). At %.2f times "
            "that power, %.2f mW at %.2f V is %.1f mA on each net. Spread over the %s um2 of the die outside the "
            "keep-out, that is %.2f uA/um2. The limit is %.1f%% of %.2f V, %.1f mV on each net at %.2f times the "
            "power. Sheet resistances are the platform's layer resistances times the layers' widths (%s ohm per "
            "square), with M7's value for M8 and M9, for which the platform gives none."
            % (power, ir_report.SCALE, ir_report.SCALE * power, supply, current, "{:,.0f}".format(area),
               1e6 * density, ir_report.LIMIT_PCT, supply, 1e3 * limit, ir_report.SCALE,
               ", ".join("%s %.3f" % (layer, sheet[layer]) for layer in ("M1", "M2", "M5", "M6", "M7"))),
            "",
            "A strap of resistance r per um that collects a current i per um, fed at both ends a length L apart, "
            "drops at most i r L^2 / 8. Each level collects the strip of its own pitch and is fed by the straps of "
            "the next level up, with the normal pitches and, pessimistically, the widest gaps of both together "
            "(the rails collect their row pitch per net):",
            ""]
    text += list_table(["level", "r (ohm/um)", "collects a strip of (um)", "fed every (um)",
                        "drop at %.2f times, normal pitch (mV)" % ir_report.SCALE,
                        "drop at %.2f times, widest gaps (mV)" % ir_report.SCALE], table)
    text += ["",
             "The lower levels take at most %.2f mV, and the rest of the %.1f mV is left for the M8 and M9 mesh. "
             "One net's straps of width %s um every %s um act as a sheet of %.2f ohm per square. A sheet fed at "
             "the centre of a disc of radius a through a pad of radius b (%s um), with a uniform current density "
             "J drawn from it, drops J R_sheet (a^2 ln(a/b) - (a^2 - b^2) / 2) / 2 from the pad to the rim. "
             "Taking as a the distance from the cell farthest from its net's nearest bump gives a pessimistic "
             "estimate, since the cells there also draw on other bumps:"
             % (1e3 * lower, 1e3 * limit, number(mesh_width), number(mesh_pitch), mesh_sheet, number(inner)),
             ""]
    text += list_table(["net", "current per bump at %.2f times" % ir_report.SCALE, "farthest cell from a bump (a)",
                        "mesh drop, estimate (mV)", "with the lower levels at worst (mV)",
                        "strap width for %.1f mV (um)" % (1e3 * limit)], mesh)
    return text


def worst_section(run, bumps, ir_layout):
    supply = ir_report.read_supply(run, "VDD")
    limit = ir_report.LIMIT_PCT / 100 * supply
    rows = []
    for net in NETS:
        nodes = ir_report.read_nodes(os.path.join(run, "ir", net + ".voltage.csv"))
        _, (drop, name, x, y) = ir_report.worst(nodes, net, supply)
        scaled = drop * ir_report.SCALE
        rows.append([net, "%.2f mV (%.2f%%)" % (1e3 * drop, 100 * drop / supply),
                     "%.2f mV (%.2f%%)" % (1e3 * scaled, 100 * scaled / supply), "%.1f mV" % (1e3 * (limit - scaled)),
                     "(%.1f, %.1f) um, ``%s``: %s" % (x, y, name, ir_report.describe(x, y, net, bumps, ir_layout))])
    text = ["Worst static drop of each net against the TT supply of %.2f V that the IR run feeds. The limit is "
            "%.1f mV at %.2f times the power." % (supply, 1e3 * limit, ir_report.SCALE), ""]
    return text + list_table(["net", "worst at 1.00 times", "worst at %.2f times" % ir_report.SCALE,
                              "margin to %.1f mV" % (1e3 * limit), "where"], rows)


def edge_of(pin, die):
    _, _, _, x, y, _, _ = pin
    distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(distances, key=distances.get)


def port_name(pin_name):
    return re.sub(r"\[\d+\]$", "", pin_name)


def bit_of(pin_name):
    match = re.search(r"\[(\d+)\]$", pin_name)
    return int(match.group(1)) if match else -1


def pin_summary(pins, die):
    groups = defaultdict(list)
    for pin in pins:
        groups[(edge_of(pin, die), port_name(pin[0]))].append(pin)
    rows = []
    for edge in EDGE_ORDER:
        for (pin_edge, port), members in sorted(groups.items(), key=lambda item: min(
                p[4] if item[0][0] in ("west", "east") else p[3] for p in item[1])):
            if pin_edge != edge:
                continue
            along = [pin[4] if edge in ("west", "east") else pin[3] for pin in members]
            layers = ", ".join(sorted({pin[2] for pin in members}))
            axis = "y" if edge in ("west", "east") else "x"
            span = "%s %.3f" % (axis, along[0]) if len(members) == 1 else "%s %.3f to %.3f" % (axis, min(along), max(along))
            shapes = ", ".join(sorted({"%s x %s" % (number(pin[5]), number(pin[6])) for pin in members}))
            rows.append([edge, "``%s``" % port, len(members), members[0][1], layers, shapes, span])
    return list_table(["edge", "port", "pins", "direction", "layer", "shape (um)", "centres (um)"], rows)


def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def pin_list(pins, die):
    rows = []
    for pin in sorted(pins, key=lambda p: (EDGE_ORDER.index(edge_of(p, die)), port_name(p[0]), bit_of(p[0]))):
        name, direction, layer, x, y, _, _ = pin
        rows.append([edge_of(pin, die), "``%s``" % name, direction, layer, "%.3f" % x, "%.3f" % y])
    return simple_table(["edge", "pin", "direction", "layer", "x (um)", "y (um)"], rows)


# Writing

def replace_section(path, name, lines, source):
    begin = ".. generated: %s" % name
    end = ".. end of generated: %s" % name
    with open(path) as handle:
        text = handle.read()
    if text.count(begin) != 1 or text.count(end) != 1:
        raise TableError("%s needs exactly one '%s' and one '%s' line" % (path, begin, end))
    head, rest = text.split(begin, 1)
    _, tail = rest.split(end, 1)
    body = "%s (written by scripts/doc_tables.py from %s; do not edit by hand)\n\n%s\n\n" % (
        begin, source, "\n".join(lines))
    with open(path, "w") as handle:
        handle.write(head + body + end + tail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--run", required=True, help="the sign-off run's output folder")
    parser.add_argument("--record", required=True, help="the run record that the figures come from")
    parser.add_argument("--grid", required=True)
    parser.add_argument("--integration", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--pin-file", default="flow/pins.csv", help="the pin file that the floorplan places the pins from")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="standard")
    parser.add_argument("--platform", help="the platform folder, for the sheet resistances of the sizing")
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--rows", type=int, default=4)
    arguments = parser.parse_args()

    try:
        for path in (arguments.def_file, arguments.bumps, arguments.record, arguments.grid, arguments.integration):
            ir_report.need(path)
        layout = read_def(arguments.def_file)
        try:
            pad, bumps = read_bumps(arguments.bumps)
        except SystemExit as error:
            raise TableError(str(error))
        signoff = ir_report.read_report(arguments.run)
        with open(arguments.def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if not signoff["layout"] or signoff["layout"][1] != digest:
            raise TableError("%s is not the layout of the sign-off run in %s" % (arguments.def_file, arguments.run))
        lef = ir_report.need(os.path.join(arguments.run, "macros", ir_report.BANK_MASTER, "signoff_view.lef"))
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(lef).read())
        if not size:
            raise TableError("no SIZE in " + lef)
        macro_size = (float(size.group(1)), float(size.group(2)))
        rows = grid_rows(layout, macro_size)
        counts, inside = via_counts(layout)
        outline = OUTLINES[arguments.outline]
        if outline["measured"]:
            if not arguments.platform:
                raise TableError("the %s outline's sizing needs --platform" % arguments.outline)
            sheet = sheet_resistances(arguments.platform)
            ir_layout = ir_report.read_layout(arguments.def_file, lef)
    except (TableError, ir_report.InputError, OSError, ValueError, KeyError) as error:
        print("FAIL doc tables: %s" % error)
        sys.exit(1)

    layout_name = "the routed DEF of %s (sha256 %s)" % (arguments.record, digest[:16])
    sources = {
        "bumps": arguments.bumps + " and " + layout_name,
        "grid": layout_name,
        "drop map": "the IR run of %s" % arguments.record,
        "pins": layout_name,
    }
    try:
        replace_section(arguments.grid, "bump sites", bump_table(bumps, pad, layout), sources["bumps"])
        replace_section(arguments.grid, "left-out site", missing_site(bumps, layout, pad), sources["bumps"])
        replace_section(arguments.grid, "grid by layer", grid_table(rows, counts), sources["grid"])
        replace_section(arguments.grid, "keep-out", keepout_text(rows, counts, inside, layout), sources["grid"])
        replace_section(arguments.grid, "drop map", map_table(arguments.run, layout, arguments.columns, arguments.rows),
                        sources["drop map"])
        replace_section(arguments.integration, "pins by edge", pin_summary(layout["pins"], layout["die"]), sources["pins"])
        if outline["measured"]:
            replace_section(arguments.grid, "sizing", sizing_section(arguments.run, signoff, layout, rows, bumps, pad, sheet),
                            "%s, its sign-off run in %s and the platform's layer resistances" % (layout_name, arguments.record))
            replace_section(arguments.grid, "worst drop", worst_section(arguments.run, bumps, ir_layout),
                            "the IR run of %s" % arguments.record)
            replace_section(arguments.grid, "unscaled drop map", map_table(arguments.run, layout, arguments.columns,
                                                                          arguments.rows, 1.0), sources["drop map"])
    except (TableError, ir_report.InputError, OSError, ValueError, KeyError) as error:
        print("FAIL doc tables: %s" % error)
        sys.exit(1)

    with open(arguments.pins, "w") as handle:
        handle.write("%s\n%s\n\n" % (outline["pins_title"], "=" * len(outline["pins_title"])))
        handle.write(".. Written by scripts/doc_tables.py from %s; do not edit by hand.\n\n" % layout_name)
        handle.write("Every signal pin of ``gable_mcu`` with its centre, from %s. Each pin is placed from the "
                     "pin file ``%s``, %s, so the list does not change "
                     "when the layout is rebuilt. The supply pins are the M9 "
                     "straps, given in \"%s\".\n\n" % (layout_name, arguments.pin_file, outline["pin_origin"],
                                                        outline["grid_title"]))
        handle.write("\n".join(pin_list(layout["pins"], layout["die"])) + "\n")
    print("doc tables: %d bumps, %d grid layers, %d pins from %s" % (len(bumps), len(rows), len(layout["pins"]), layout_name))


if __name__ == "__main__":
    main()
