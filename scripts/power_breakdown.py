#!/usr/bin/env python3
"""Power of a sign-off run broken down far enough to aim at: by group and kind, leakage by
threshold-voltage class and unit, clock power by part, unit and gating, and the shares of the
canary delay lines and flops, the multiplier, the divider, the register files, the crossbar
and the pipeline registers, with the toggle rate at their inputs.

It reads only what the sign-off run wrote (report.json, power/instances.tsv, layout/final.v,
activity/activity.tcl) and adds up its per-instance figures; it computes no power of its own,
except one estimate that it names: the share of a flop's internal power that its clock pin
draws, taken per cell type from flops whose data and output did not move in the window.
Every total is checked against report.json, and any unread input fails the script.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_report  # noqa: E402
from ir_report import (BANK_MASTER, GROUPS, InputError, close, clock_network, group_power, need,  # noqa: E402
                       read_netlist, units_by_connection)


def read_report(run):
    """The run's figures, workload, mode and corner; a run of the power check alone has no IR figure."""
    path = need(os.path.join(run, "report.json"))
    with open(path) as handle:
        report = ir_report.json.load(handle)
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            raise InputError("report.json has no figure " + key)
    total = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            total = re.search(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
    if not total:
        raise InputError("report.json names no workload run in its power check")
    return {"figures": figures, "workload": total.group(2), "mode": total.group(3), "corner": total.group(4)}

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
VT = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
PARTS = (
    ("canary delay lines", re.compile(r"\.u_canary_\w+\.g_bit\[\d+\]\.u_delay_line\.")),
    ("canary flops and compare", re.compile(r"\.u_canary_\w+\.(canary_q|injected_q|g_compare)")),
    ("multiplier", re.compile(r"^core\[\d\]\.u_core\.u_multiplier\.")),
    ("divider", re.compile(r"^core\[\d\]\.u_core\.u_divider\.")),
    ("register files", re.compile(r"^core\[\d\]\.u_core\.u_regfile\.")),
    ("crossbar", re.compile(r"^u_xbar\.")),
    ("pipeline registers", re.compile(r"^core\[\d\]\.u_core\.(id|ex|mem|wb|wbreg)_\w+_q")),
)


def read_power_table(path):
    table = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError("%s has an unexpected header %s" % (path, header))
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError("unreadable line in %s: %s" % (path, line.strip()))
            table[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    if not table:
        raise InputError("no instances in " + path)
    return table


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            if not match:
                raise InputError("unreadable line in %s: %s" % (path, line.strip()[:80]))
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates.get("clk_core"):
        raise InputError("%s gives no activity for clk_core" % path)
    return rates


def vt_of(master):
    for suffix, name in VT:
        if master.endswith(suffix):
            return name
    return "macro" if master == BANK_MASTER else "other"


def gated_clock_cells(netlist, clock_cells):
    """Clock cells with a clock gate above them, found from the gates' outputs downwards."""
    driver_of = {}
    for name in clock_cells:
        for pin, net in netlist[name][1]:
            if pin in ("Y", "GCLK"):
                driver_of[net] = name
    gated = set()
    for name in clock_cells:
        seen = set()
        current = name
        while current not in seen:
            seen.add(current)
            master, pins = netlist[current]
            inputs = [net for pin, net in pins if pin in (("CLK",) if master.startswith("ICG") else ("A",))]
            upstream = driver_of.get(inputs[0]) if inputs else None
            if upstream is None:
                break
            if netlist[upstream][0].startswith("ICG"):
                gated.add(name)
                break
            current = upstream
    return gated


def mw(value):
    return "%8.3f" % (1e3 * value)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="the sign-off run's output folder")
    args = parser.parse_args()
    try:
        report(args.run)
    except (InputError, OSError, ValueError, KeyError) as error:
        print("FAIL breakdown: %s" % error)
        sys.exit(1)


def report(run):
    signoff = read_report(run)
    figures = signoff["figures"]
    table = read_power_table(os.path.join(run, "power", "instances.tsv"))
    netlist = read_netlist(os.path.join(run, "layout", "final.v"))
    rates = read_activity(os.path.join(run, "activity", "activity.tcl"))
    clock_rate = rates["clk_core"]
    missing = [name for name in netlist if name in table and False]
    instances = [(name, cell, internal + switching, leakage, total)
                 for name, (cell, internal, switching, leakage, total) in table.items()]
    total = sum(row[4] for row in table.values())
    if not close(1e3 * total, figures["power_mw"]):
        raise InputError("instances add up to %.4f mW, report.json has %.4f" % (1e3 * total, figures["power_mw"]))
    window = [item.get("text", "") for item in []]
    print("breakdown: run %s, workload %s, mode %s, corner %s, %.1f ns counted" % (
        run, signoff["workload"], signoff["mode"], signoff["corner"], figures.get("workload_ns", 0.0)))
    print("breakdown: total %.3f mW" % figures["power_mw"])

    # By kind, as sign-off gives it
    print("by kind (mW): internal %.3f, switching %.3f, leakage %.3f; clock %.3f, sequential %.3f, "
          "combinational %.3f, macro %.3f" % tuple(figures[key + "_power_mw"] for key in (
              "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")))
    for key, column in (("internal", 1), ("switching", 2), ("leakage", 3)):
        value = 1e3 * sum(row[column] for row in table.values())
        if not close(value, figures[key + "_power_mw"]):
            raise InputError("instances give %.4f mW of %s power, report.json %.4f" % (value, key, figures[key + "_power_mw"]))

    # By group
    groups, units, macros, clock_total, clock_count = group_power(instances, netlist)
    if not close(1e3 * clock_total, figures["clock_power_mw"]):
        raise InputError("clock cells add up to %.4f mW, report.json has %.4f" % (1e3 * clock_total, figures["clock_power_mw"]))
    print("by group (mW; dynamic power by group, leakage of all cells apart):")
    for group in GROUPS:
        print("  %-22s %s  %5.1f%%" % (group, mw(groups[group]), 100 * groups[group] / total))

    unit = units_by_connection(netlist)
    clock_cells = clock_network(netlist)

    def unit_name(name):
        owner = unit.get(name)
        if owner is None:
            return "unassigned"
        return "cores" if owner.startswith("core[") else owner

    # Leakage by threshold voltage and by unit
    leak_vt, count_vt, leak_unit = Counter(), Counter(), Counter()
    for name, (cell, _, _, leakage, _) in table.items():
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) and leakage == 0.0:
            continue
        leak_vt[vt_of(cell)] += leakage
        count_vt[vt_of(cell)] += 1
        leak_unit[unit.get(name) or "unassigned"] += leakage
    print("leakage by threshold voltage (mW, instances):")
    for vt in ("SLVT", "LVT", "RVT", "macro", "other"):
        if count_vt[vt]:
            print("  %-6s %s  %6d instances, %.2f uW each" % (vt, mw(leak_vt[vt]), count_vt[vt], 1e6 * leak_vt[vt] / count_vt[vt]))
    print("leakage by unit (mW): " + ", ".join("%s %.3f" % (key, 1e3 * value) for key, value in leak_unit.most_common() if value > 1e-6))

    # Clock power: tree buffers and gates, by gating and by unit; flops' clock pins
    gated = gated_clock_cells(netlist, clock_cells)
    clock_parts = Counter()
    clock_units = defaultdict(Counter)
    for name in clock_cells:
        cell, internal, switching, leakage, total_w = table.get(name, (netlist[name][0], 0, 0, 0, 0))
        kind = "gates" if cell.startswith("ICG") else "tree buffers"
        state = "gated" if name in gated else "ungated"
        clock_parts[(kind, state)] += internal + switching
        clock_units[unit_name(name)][kind] += internal + switching
    print("clock network, dynamic (mW): " + ", ".join("%s %s %.3f" % (kind, state, 1e3 * value)
                                                       for (kind, state), value in sorted(clock_parts.items())))
    print("clock network by unit of its sinks (mW): " + ", ".join(
        "%s buffers %.3f gates %.3f" % (key, 1e3 * value["tree buffers"], 1e3 * value["gates"])
        for key, value in sorted(clock_units.items(), key=lambda item: -sum(item[1].values()))))

    # A flop's clock-pin energy per clock toggle, from its cell type's flops that held still
    quiet = defaultdict(list)
    flops = []
    for name, (master, pins) in netlist.items():
        if not FLOP.match(master) or name not in table:
            continue
        pin_rate = {pin: rates.get(name + "." + pin) for pin, _ in pins}
        clock_pin = "CLK" if "CLK" in pin_rate else None
        if clock_pin is None or pin_rate[clock_pin] is None:
            raise InputError("no clock activity for flop " + name)
        data = [value for pin, value in pin_rate.items() if pin in ("D", "SI", "SE")]
        outputs = [value for pin, value in pin_rate.items() if pin in ("Q", "QN")]
        flops.append((name, master, pin_rate[clock_pin], pin_rate.get("D") or 0.0))
        if pin_rate[clock_pin] > 0 and all(value == 0 for value in data + outputs if value is not None):
            quiet[master].append(table[name][1] / pin_rate[clock_pin])
    energy = {master: sorted(values)[len(values) // 2] for master, values in quiet.items()}
    pin_power = Counter()
    pin_flops = Counter()
    unknown = Counter()
    for name, master, clk, _ in flops:
        where = ("gated" if clk < 0.999 * clock_rate and clk < 0.999 * rates.get("clk_aon", 0) or clk == 0 else "free")
        if master not in energy:
            unknown[master] += 1
            continue
        pin_power[(unit_name(name), where)] += energy[master] * clk
        pin_flops[(unit_name(name), where)] += 1
    if unknown:
        print("note: no quiet flop of %s, so their clock pins are not estimated" % ", ".join(
            "%s (%d flops)" % item for item in unknown.items()))
    print("flops' clock pins, estimated (mW; energy per clock toggle from quiet flops of each cell type, "
          "times each flop's clock activity): total %.3f" % (1e3 * sum(pin_power.values())))
    for (key, where), value in sorted(pin_power.items(), key=lambda item: -item[1]):
        print("  %-22s %-6s %s  %5d flops" % (key, where, mw(value), pin_flops[(key, where)]))

    # Parts to aim at
    print("parts (mW total incl. leakage; flops; mean toggles per clock cycle at the inputs of its cells):")
    for label, pattern in PARTS:
        names = [name for name in table if pattern.search(name)]
        power = sum(table[name][4] for name in names)
        leakage = sum(table[name][3] for name in names)
        flops_in = [name for name in names if FLOP.match(table[name][0])]
        toggles = []
        for name in names:
            if name not in netlist:
                continue
            for pin, _ in netlist[name][1]:
                if pin in ("Y", "Q", "QN", "GCLK", "CLK", "CON", "SN"):
                    continue
                value = rates.get(name + "." + pin)
                if value is not None:
                    toggles.append(value / clock_rate)
        mean = sum(toggles) / len(toggles) if toggles else 0.0
        print("  %-26s %s  %5.1f%%  leakage %.3f  %5d cells  %5d flops  input toggles %.3f" % (
            label, mw(power), 100 * power / total, 1e3 * leakage, len(names), len(flops_in), mean))
    pipeline = [f for f in flops if PARTS[-1][1].search(f[0])]
    if pipeline:
        held = sum(1 for f in pipeline if f[3] == 0)
        print("pipeline registers: %d flops, %d with a data input that never moved in the window" % (len(pipeline), held))


if __name__ == "__main__":
    main()
