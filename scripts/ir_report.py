#!/usr/bin/env python3
"""Static IR drop of VDD and VSS at 1.25 times the workload's power, and that power by group, from a sign-off run."""

import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

from bump_sources import read_bumps

NETS = ("VDD", "VSS")
SCALE = 1.25
LIMIT_PCT = 3.0
# The SRAM estimate is an energy per access: 2.0 mW for a macro accessed every cycle at 960 MHz.
# At another grade it draws that energy at the grade's clock.
SRAM_ESTIMATE_MW = 2.0
SRAM_ESTIMATE_PERIOD_NS = 1.0416
CLOCK_TOLERANCE = 0.01
BANK_MASTER = "fakeram_256x64"
CLOCK_PORTS = ("clk_core", "clk_aon")
CORNER_SUPPLY = {"TT": 0.7, "SS": 0.63}
GROUPS = ("cores", "crossbar", "SRAMs", "clock", "other logic", "leakage")
FIGURE_TOLERANCE = 0.005

# Nets with more loads than this are left out when cells are given to a unit by their
# neighbours, so that resets, scan enables and ties do not pull everything into one unit.
NEIGHBOUR_FANOUT_MAX = 40

UNIT = re.compile(r"^(core\[\d+\]|u_[A-Za-z0-9_]+)\.")
BANK = re.compile(r"g_bank\[(\d+)\]")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError("missing " + path)
    if os.path.getsize(path) == 0:
        raise InputError("empty " + path)
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def close(value, reference):
    return abs(value - reference) <= FIGURE_TOLERANCE * max(abs(reference), 1e-9)


# Sign-off run

def read_report(run):
    with open(need(os.path.join(run, "report.json"))) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw", "ir_drop_mv"):
        if key not in figures:
            raise InputError("report.json has no figure " + key)
    total = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            total = re.search(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
    if not total:
        raise InputError("report.json names no workload run in its power check")
    layouts = [(path, digest) for path, digest in report.get("inputs", {}).items() if path.endswith(".def")]
    return {
        "verdict": report.get("verdict", "none"),
        "figures": figures,
        "workload": total.group(2),
        "mode": total.group(3),
        "corner": total.group(4),
        "layout": layouts[0] if layouts else None,
    }


def read_workload_log(run):
    command = open(need(os.path.join(run, "activity", "run.log.cmd"))).read()
    log = open(need(os.path.join(run, "activity", "run.log"))).read()
    if "BENCH PASS" not in log:
        raise InputError("the activity run did not end in BENCH PASS")
    plusargs = re.findall(r"\+(test|case|seed)=(\S+)", command)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log, re.M))
    traffic = re.findall(r"^(core \d+: \d+ instructions in \d+ cycles|fabric: \d+ beats in \d+ cycles)$", log, re.M)
    return plusargs, figures, traffic


def read_design(design_file):
    with open(need(design_file)) as handle:
        design = json.load(handle)
    clock = design["clocks"][0]
    if clock["port"] != "clk_core":
        raise InputError("the first clock of %s is %s, not clk_core" % (design_file, clock["port"]))
    return design["bench"]["plusargs"], float(clock["period_ns"])


def read_supply(run, net):
    script = open(need(os.path.join(run, "ir", net + ".tcl"))).read()
    match = re.search(r'set ::so::volts "([0-9.eE+-]+)"', script)
    if not match:
        raise InputError("ir/%s.tcl sets no supply voltage" % net)
    log = open(need(os.path.join(run, "ir", net + ".log"))).read()
    if "SCRIPT FINISHED" not in log or "Worstcase IR drop" not in log:
        raise InputError("the IR run of %s did not finish (ir/%s.log)" % (net, net))
    return float(match.group(1))


def read_nodes(path):
    nodes = []
    with open(need(path)) as handle:
        reader = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                raise InputError("%s has no column %s" % (path, field))
        for row in reader:
            try:
                nodes.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                              float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise InputError("unreadable line in %s: %s" % (path, row))
    if not nodes:
        raise InputError("no nodes in " + path)
    return nodes


def read_instances(path):
    instances = []
    with open(need(path)) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if field not in (reader.fieldnames or []):
                raise InputError("%s has no column %s" % (path, field))
        for row in reader:
            try:
                instances.append((row["instance"], row["cell"], float(row["internal_w"]) + float(row["switching_w"]),
                                  float(row["leakage_w"]), float(row["total_w"])))
            except (TypeError, ValueError):
                raise InputError("unreadable line in %s: %s" % (path, row))
    if not instances:
        raise InputError("no instances in " + path)
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity.get("clk_core"):
        raise InputError("%s gives no activity for clk_core" % path)
    return activity


def read_macro_view(run):
    for path in sorted(glob.glob(os.path.join(run, "power", "*.lib"))):
        text = open(path).read()
        if not re.search(r"cell\s*\(\s*%s\s*\)" % BANK_MASTER, text):
            continue
        if not re.search(r'voltage_unit\s*:\s*"1V"', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I):
            raise InputError("%s is not in V and pF, so its energies are not pJ" % path)
        clock_pin = re.search(r"pin\s*\(\s*clk\s*\)(.*?)\n    \}", text, re.S)
        leakage = re.search(r"(?<!default_)cell_leakage_power\s*:\s*([0-9.eE+-]+)", text)
        unit = re.search(r'leakage_power_unit\s*:\s*"1(u|n|m)W"', text)
        if not clock_pin or not leakage or not unit:
            raise InputError("%s gives no clock energy or leakage for %s" % (path, BANK_MASTER))
        energies = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", clock_pin.group(1), re.S)
            if not table:
                raise InputError("%s has no %s on the clock pin" % (path, edge))
            energies.append(max(float(value) for value in table.group(1).split(",")))
        scale = {"u": 1e-3, "n": 1e-6, "m": 1.0}[unit.group(1)]
        return {"rise_pj": energies[0], "fall_pj": energies[1], "leakage_mw": float(leakage.group(1)) * scale, "file": path}
    raise InputError("no Liberty view of %s in %s/power" % (BANK_MASTER, run))


def read_netlist(path):
    text = open(need(path)).read()
    start = text.find(";")
    if not text.lstrip().startswith("module") or start < 0 or "endmodule" not in text:
        raise InputError("%s is not a netlist" % path)
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")
    instances = {}
    for text_part in text[start + 1:].split(";"):
        stripped = text_part.strip()
        if not stripped or stripped.split()[0] in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        match = statement.match(stripped)
        if not match:
            raise InputError("unreadable statement in %s: %s" % (path, stripped[:80]))
        master, name, connections = match.groups()
        pins = [(pin, net.strip().lstrip("\\")) for pin, net in connection.findall(connections)]
        instances[name.strip().lstrip("\\")] = (master, pins)
    if not instances:
        raise InputError("no instances in " + path)
    return instances


def read_layout(def_file, lef_file):
    size = None
    with open(need(lef_file)) as handle:
        match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", handle.read())
        if match:
            size = (float(match.group(1)), float(match.group(2)))
    if size is None:
        raise InputError("no SIZE in " + lef_file)
    units = die = keepout = None
    macros = []
    component = re.compile(r"^\s*-\s+(\S+)\s+%s\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)" % BANK_MASTER)
    with open(need(def_file)) as handle:
        section = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                if line.startswith("END BLOCKAGES"):
                    break
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    macros.append((match.group(1).replace("\\", ""), int(match.group(2)), int(match.group(3))))
            elif section == "BLOCKAGES" and "PLACEMENT" in line:
                keepout = [int(value) for value in re.findall(r"-?\d+", line)][:4]
    if units is None or die is None:
        raise InputError("no units or die area in " + def_file)
    if keepout is None:
        raise InputError("no placement blockage (keep-out) in " + def_file)
    if not macros:
        raise InputError("no %s in %s" % (BANK_MASTER, def_file))
    boxes = []
    for name, x, y in macros:
        bank = BANK.search(name)
        boxes.append((int(bank.group(1)) if bank else name, x / units, y / units, x / units + size[0], y / units + size[1]))
    return {
        "die": (die[2] / units, die[3] / units),
        "keepout": tuple(value / units for value in keepout),
        "banks": sorted(boxes, key=lambda box: str(box[0]).zfill(4)),
    }


# Power by group

def clock_network(netlist):
    # Buffers, inverters and clock gates reached from the clock ports through clock nets
    clock_nets = set(CLOCK_PORTS)
    cells = set()
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in netlist.items():
            if name in cells:
                continue
            is_gate = master.startswith("ICG")
            if not (is_gate or master.startswith(("BUF", "INV", "HB"))):
                continue
            inputs = [net for pin, net in pins if pin in (("CLK",) if is_gate else ("A",))]
            if any(net in clock_nets for net in inputs):
                cells.add(name)
                clock_nets.update(net for pin, net in pins if pin in ("Y", "GCLK"))
                changed = True
    return cells


def unit_of_name(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def units_by_connection(netlist):
    # Synthesis flattens most combinational cells into plain names. Each such cell joins the
    # unit most of its neighbours belong to, one ring of neighbours after the other.
    unit = {name: unit_of_name(name) for name in netlist}
    members = defaultdict(list)
    for name, (_, pins) in netlist.items():
        for _, net in pins:
            members[net].append(name)

    def neighbours(name):
        for _, net in netlist[name][1]:
            if len(members[net]) <= NEIGHBOUR_FANOUT_MAX:
                for other in members[net]:
                    if other != name:
                        yield other

    frontier = [name for name in netlist if unit[name]]
    while frontier:
        candidates = sorted({other for name in frontier for other in neighbours(name) if unit[other] is None})
        found = {}
        for name in candidates:
            votes = Counter(unit[other] for other in neighbours(name) if unit[other])
            votes.update(filter(None, (unit_of_name(net) for _, net in netlist[name][1])))
            found[name] = sorted(votes.items(), key=lambda vote: (-vote[1], vote[0]))[0][0]
        unit.update(found)
        frontier = list(found)
    return unit


def group_power(instances, netlist):
    clock_cells = clock_network(netlist)
    unit = units_by_connection(netlist)
    groups = Counter()
    units = Counter()
    macros = {}
    for name, cell, dynamic, leakage, total in instances:
        groups["leakage"] += leakage
        if cell == BANK_MASTER:
            groups["SRAMs"] += dynamic
            bank = BANK.search(name)
            macros[int(bank.group(1)) if bank else name] = (name, total, leakage)
            continue
        if name in clock_cells:
            groups["clock"] += dynamic
            continue
        owner = unit.get(name)
        units[owner or "unplaced in a unit"] += dynamic
        if owner and owner.startswith("core["):
            groups["cores"] += dynamic
        elif owner == "u_xbar":
            groups["crossbar"] += dynamic
        else:
            groups["other logic"] += dynamic
    clock_total = sum(total for name, _, _, _, total in instances if name in clock_cells)
    return groups, units, macros, clock_total, len(clock_cells)


# Drop

def worst(nodes, net, supply):
    if net == "VDD":
        drops = [(supply - voltage, name, x, y) for name, x, y, voltage in nodes]
    else:
        drops = [(voltage, name, x, y) for name, x, y, voltage in nodes]
    return drops, max(drops)


def drop_map(drops, die, columns, rows, scale):
    grid = {}
    for drop, _, x, y in drops:
        column = min(columns - 1, max(0, int(columns * x / die[0])))
        row = min(rows - 1, max(0, int(rows * y / die[1])))
        grid[(column, row)] = max(grid.get((column, row), 0.0), drop * scale)
    return grid


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def describe(x, y, net, bumps, layout):
    own = sorted((math.hypot(bx - x, by - y), name) for name, bx, by, bump_net in bumps if bump_net == net)
    if not own:
        raise InputError("flow/bumps.csv has no %s bump" % net)
    banks = sorted((box_distance(x, y, box[1:]), box[0]) for box in layout["banks"])
    parts = ["nearest %s bump %s at %.1f um" % (net, own[0][1], own[0][0])]
    if banks[0][0] == 0:
        parts.append("over bank %s" % banks[0][1])
    else:
        parts.append("bank %s at %.1f um, bank %s at %.1f um" % (banks[0][1], banks[0][0], banks[1][1], banks[1][0]))
    parts.append("keep-out at %.1f um" % box_distance(x, y, layout["keepout"]))
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's output folder")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--rows", type=int, default=4)
    arguments = parser.parse_args()
    try:
        failures = report(arguments)
    except (InputError, OSError, ValueError, KeyError) as error:
        print("FAIL ir: %s" % error)
        sys.exit(1)
    if failures:
        for failure in failures:
            print("FAIL ir: " + failure)
        sys.exit(1)
    print("PASS ir: VDD and VSS within %.1f%% at %.2f times the workload's power" % (LIMIT_PCT, SCALE))


def report(arguments):
    run = arguments.run
    failures = []
    signoff = read_report(run)
    figures = signoff["figures"]
    plusargs, bench_figures, traffic = read_workload_log(run)
    runs, period_ns = read_design(arguments.design)
    energy_pj = SRAM_ESTIMATE_MW * SRAM_ESTIMATE_PERIOD_NS
    estimate_mw = energy_pj / period_ns
    try:
        _, bumps = read_bumps(need(arguments.bumps))
    except SystemExit as error:
        raise InputError(str(error))
    layout_def = os.path.join(run, "layout", "final.def")
    layout = read_layout(layout_def, os.path.join(run, "macros", BANK_MASTER, "signoff_view.lef"))

    # Run and workload
    workload = signoff["workload"]
    matching = [index for index, line in enumerate(runs) if
                sorted(re.findall(r"\+(\w+)=(\S+)", line)) == sorted(re.findall(r"(\w+)=([^,\s]+)", workload))]
    if not matching:
        raise InputError("the power run %s is not a bench run of %s" % (workload, arguments.design))
    print("ir: sign-off run %s, verdict %s" % (run, signoff["verdict"]))
    if signoff["layout"]:
        print("ir: layout %s, sha256 %s" % (signoff["layout"][0], signoff["layout"][1][:16]))
    if signoff["layout"] and sha256(layout_def) != signoff["layout"][1]:
        raise InputError("%s is not the layout that report.json lists" % layout_def)
    print("ir: workload %s, bench run %d of %d in %s, mode %s, corner %s, %.0f ns"
          % (workload, matching[0] + 1, len(runs), arguments.design, signoff["mode"], signoff["corner"],
             figures.get("workload_ns", 0.0)))
    print("ir: workload bench figures %s, simulator run %s"
          % (", ".join("%s %s" % item for item in sorted(bench_figures.items())) or "none",
             " ".join("+%s=%s" % item for item in plusargs)))
    print("ir: workload traffic: %s" % ("; ".join(traffic) or "none in the log"))

    # Supply
    supplies = {net: read_supply(run, net) for net in NETS}
    if len(set(supplies.values())) != 1:
        raise InputError("the IR runs of VDD and VSS use different supplies: %s" % supplies)
    supply = supplies["VDD"]
    expected = CORNER_SUPPLY.get(signoff["corner"])
    if expected is None or abs(supply - expected) > 1e-6:
        raise InputError("the IR run feeds %.3f V, but power was taken at %s" % (supply, signoff["corner"]))
    print("ir: supply %.2f V as the IR run feeds it (ir/VDD.tcl), the %s corner of the power run; "
          "drops are taken against it" % (supply, signoff["corner"]))

    # Power by group
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    netlist = read_netlist(os.path.join(run, "layout", "final.v"))
    groups, units, macros, clock_total, clock_count = group_power(instances, netlist)
    total_mw = 1e3 * sum(instance[4] for instance in instances)
    checks = (("power_mw", total_mw), ("macro_power_mw", 1e3 * sum(macro[1] for macro in macros.values())),
              ("clock_power_mw", 1e3 * clock_total), ("leakage_power_mw", 1e3 * groups["leakage"]))
    for key, value in checks:
        if not close(value, figures[key]):
            raise InputError("power/instances.tsv adds up to %.4f mW for %s, report.json has %.4f" % (value, key, figures[key]))
    print("ir: power at %s by group, mW (dynamic power by group, leakage of all cells apart):" % signoff["corner"])
    for group in GROUPS:
        print("ir:   %-12s %7.3f  %4.1f%%" % (group, 1e3 * groups[group], 100e3 * groups[group] / total_mw))
    print("ir:   %-12s %7.3f  (report.json %.3f)" % ("total", total_mw, figures["power_mw"]))
    cores = sorted(key for key in units if key.startswith("core["))
    print("ir: cores %s; clock network %d cells; other logic: %s" % (
        ", ".join("%s %.3f" % (key, 1e3 * units[key]) for key in cores), clock_count,
        ", ".join("%s %.3f" % (key, 1e3 * value) for key, value in units.most_common()
                  if key not in cores and key != "u_xbar" and value >= 1e-5)))
    print("ir: cells are given to a unit by name, or else by the unit of most of their neighbours")

    # SRAMs against the estimate
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    view = read_macro_view(run)
    cycle_rate = activity["clk_core"] / 2
    if abs(cycle_rate * period_ns * 1e-9 - 1) > CLOCK_TOLERANCE:
        raise InputError("the run clocks clk_core at %.1f MHz, %s at %.1f MHz"
                         % (cycle_rate / 1e6, arguments.design, 1e3 / period_ns))
    print("ir: SRAM estimate %.4f pJ per access (%.1f mW at %.4f ns), so %.2f mW per macro accessed every cycle "
          "at the %.4f ns of %s" % (energy_pj, SRAM_ESTIMATE_MW, SRAM_ESTIMATE_PERIOD_NS, estimate_mw, period_ns,
                                    arguments.design))
    every_cycle_mw = (view["rise_pj"] + view["fall_pj"]) * cycle_rate * 1e-9 + view["leakage_mw"]
    print("ir: SRAM view charges %.3f pJ at each clock edge and %.3f mW leakage, so a macro clocked every cycle "
          "at %.0f MHz draws %.2f mW against the estimate of %.1f mW"
          % (view["rise_pj"], view["leakage_mw"], cycle_rate / 1e6, every_cycle_mw, estimate_mw))
    estimate_total = 0.0
    for bank in sorted(macros, key=str):
        name, total, _ = macros[bank]
        rate = activity.get(name + ".clk")
        if rate is None:
            raise InputError("activity.tcl gives no clock activity for " + name)
        share = rate / activity["clk_core"]
        estimate = estimate_mw * share
        estimate_total += estimate
        print("ir:   bank %s clocked in %4.1f%% of cycles: view %.3f mW, estimate %.3f mW" % (bank, 100 * share, 1e3 * total, estimate))
    sram_mw = 1e3 * sum(macro[1] for macro in macros.values())
    print("ir: SRAMs %.2f mW from the view against %.2f mW from %.1f mW per macro accessed every cycle"
          % (sram_mw, estimate_total, estimate_mw))
    if sram_mw < estimate_total:
        failures.append("the SRAM view gives %.2f mW, below the estimate's %.2f mW, so the drop is understated"
                        % (sram_mw, estimate_total))

    # Worst drop of each net
    limit_v = LIMIT_PCT / 100 * supply
    print("ir: limit %.1f%% of %.2f V = %.1f mV at %.2f times the workload's power (%.2f%% at 1.00 times)"
          % (LIMIT_PCT, supply, 1e3 * limit_v, SCALE, LIMIT_PCT / SCALE))
    print("ir: static drop is linear in the cell currents, so 1.25 times the power gives 1.25 times every drop")
    maps = {}
    worst_drops = []
    for net in NETS:
        nodes = read_nodes(os.path.join(run, "ir", net + ".voltage.csv"))
        drops, (drop, name, x, y) = worst(nodes, net, supply)
        if drop < 0 or drop > supply:
            raise InputError("%s drop of %.4f V is outside the supply" % (net, drop))
        worst_drops.append(drop)
        scaled = drop * SCALE
        print("ir: %s worst drop %.2f mV (%.2f%%) at 1.00 times, %.2f mV (%.2f%%) at %.2f times, margin %.1f mV"
              % (net, 1e3 * drop, 100 * drop / supply, 1e3 * scaled, 100 * scaled / supply, SCALE, 1e3 * (limit_v - scaled)))
        print("ir: %s worst at (%.1f, %.1f) um on %s: %s" % (net, x, y, name, describe(x, y, net, bumps, layout)))
        maps[net] = drop_map(drops, layout["die"], arguments.columns, arguments.rows, SCALE)
        column_width = layout["die"][0] / arguments.columns
        row_height = layout["die"][1] / arguments.rows
        print("ir: %s worst mV at %.2f times by region of %.1f x %.1f um, west to east:" % (net, SCALE, column_width, row_height))
        for row in reversed(range(arguments.rows)):
            cells = " ".join("%5.2f" % (1e3 * maps[net].get((column, row), 0.0)) for column in range(arguments.columns))
            print("ir:   %s y %5.1f to %5.1f um: %s" % (net, row * row_height, (row + 1) * row_height, cells))
        if scaled > limit_v:
            failures.append("%s drop at %.2f times the power is %.2f mV (%.2f%%), above %.1f mV (%.1f%%)"
                            % (net, SCALE, 1e3 * scaled, 100 * scaled / supply, 1e3 * limit_v, LIMIT_PCT))
    if not close(1e3 * max(worst_drops), figures["ir_drop_mv"]):
        raise InputError("the node voltages give a worst drop of %.3f mV, report.json %.3f mV"
                         % (1e3 * max(worst_drops), figures["ir_drop_mv"]))
    return failures


if __name__ == "__main__":
    main()
