#!/usr/bin/env python3
"""Metastability time constant of the canary flop at SS, from ngspice runs of the kit's cell netlist."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "asap7")
PS = 1e-12


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--netlist", default=os.path.join(KIT, "netlist/asap7sc7p5t_28_L.sp"))
    parser.add_argument("--load-cell", default="INVxp67_ASAP7_75t_R")
    parser.add_argument("--load-netlist", default=os.path.join(KIT, "netlist/asap7sc7p5t_28_R.sp"))
    parser.add_argument("--models", default=os.path.join(KIT, "models/ngspice/7nm_SS.pm"))
    parser.add_argument("--osdi", default=os.path.join(KIT, "models/osdi/bsimcmg.osdi"))
    parser.add_argument("--vdd", type=float, default=0.63)
    parser.add_argument("--temperature", type=float, default=100.0)
    parser.add_argument("--clock-slew-ps", type=float, default=42.0)
    parser.add_argument("--data-slew-ps", type=float, default=20.0)
    parser.add_argument("--load-ff", type=float, default=1.5)
    parser.add_argument("--max-step-ps", type=float, default=0.5)
    parser.add_argument("--rate", type=float, default=48000.0, help="late resolutions per second")
    parser.add_argument("--mtbf-s", type=float, default=3.16e8)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--output", default="build/tau")
    return parser.parse_args()


# Kit netlist
def logical_lines(handle):
    line = None
    for raw in handle:
        raw = raw.rstrip("\n")
        if raw.startswith("+") and line is not None:
            line += " " + raw[1:].strip()
            continue
        if line is not None:
            yield line
        line = raw
    if line is not None:
        yield line


def read_subcircuits(path):
    subcircuits = {}
    current = None
    with open(path) as handle:
        for line in logical_lines(handle):
            lower = line.lower()
            if lower.startswith(".subckt"):
                current = line.split()[1]
                subcircuits[current] = [line]
            elif current is not None:
                subcircuits[current].append(line)
                if lower.startswith(".ends"):
                    current = None
    return subcircuits


def instance_master(line):
    fields = [field for field in line.split(" $")[0].split() if "=" not in field]
    return fields[-1]


def extract(path, top):
    subcircuits = read_subcircuits(path)
    if top not in subcircuits:
        raise Failure(f"cell {top} is not in {path}")
    order = []

    def visit(name):
        for line in subcircuits[name]:
            if line[:1] in ("x", "X"):
                master = instance_master(line)
                if master not in subcircuits:
                    raise Failure(f"{name} instantiates {master}, which is not in {path}")
                if master not in order:
                    visit(master)
        if name not in order:
            order.append(name)

    visit(top)

    # A device of a compiled model must be named N... in ngspice, so every M is renamed. W is dropped
    # because BSIM-CMG takes no width: it follows from NFIN.
    lines = []
    for name in order:
        for line in subcircuits[name]:
            if line[:1] in ("m", "M"):
                line = "N" + re.sub(r"\s[wW]=\S+", "", line)
            lines.append(line)
    return lines, subcircuits[top][0].split()[2:]


def write_cells(arguments, path):
    flop_lines, flop_pins = extract(arguments.netlist, arguments.cell)
    load_lines, load_pins = extract(arguments.load_netlist, arguments.load_cell)
    for pin in ("VSS", "VDD", "CLK", "D", "QN"):
        if pin not in flop_pins:
            raise Failure(f"{arguments.cell} has no pin {pin} (pins {' '.join(flop_pins)})")
    for pin in ("VSS", "VDD", "A", "Y"):
        if pin not in load_pins:
            raise Failure(f"{arguments.load_cell} has no pin {pin} (pins {' '.join(load_pins)})")
    with open(path, "w") as handle:
        handle.write(f"* {arguments.cell} from {arguments.netlist}\n")
        handle.write(f"* {arguments.load_cell} from {arguments.load_netlist}\n")
        handle.write("* Written by char/canary_tau.py, devices renamed from M to N and W dropped\n")
        handle.write("\n".join(flop_lines + load_lines) + "\n")
    return flop_pins, load_pins


# Deck
def pwl(name, node, points):
    return f"v{name} {node} 0 pwl(" + " ".join(f"{time:.15e} {value:.6g}" for time, value in points) + ")"


class Deck:
    # Edge 1 loads the old value, so the slave latch never starts from an undecided operating point.
    first_edge = 40 * PS
    clock_fall = 200 * PS
    edge = 400 * PS
    stop = 1100 * PS

    def __init__(self, arguments, flop_pins, load_pins, cells_path, folder):
        self.arguments = arguments
        self.flop_pins = flop_pins
        self.load_pins = load_pins
        self.cells_path = os.path.abspath(cells_path)
        self.folder = folder
        self.vdd = arguments.vdd
        self.limit = threading.Semaphore(arguments.jobs)

    def text(self, rising, offset, data_path):
        arguments = self.arguments
        vdd = self.vdd

        # Ramps run from 0 to 100% in slew / 0.8, which puts the slew between 10 and 90%.
        clock_ramp = arguments.clock_slew_ps * PS / 0.8
        clock = [(0, 0)]
        for middle, level in ((self.first_edge, vdd), (self.clock_fall, 0), (self.edge, vdd)):
            clock += [(middle - clock_ramp / 2, vdd - level), (middle + clock_ramp / 2, level)]
        data_ramp = arguments.data_slew_ps * PS / 0.8
        before, after = (0, vdd) if rising else (vdd, 0)
        data_middle = self.edge - offset
        data = [(0, before), (data_middle - data_ramp / 2, before), (data_middle + data_ramp / 2, after)]

        flop_nodes = {"VSS": "0", "VDD": "vdd", "CLK": "clk", "D": "d", "QN": "qn"}
        load_nodes = {"VSS": "0", "VDD": "vdd", "A": "qn", "Y": "y"}
        flop = " ".join(flop_nodes.get(pin, "0") for pin in self.flop_pins)
        load = " ".join(load_nodes[pin] for pin in self.load_pins)
        return "\n".join([
            f"{arguments.cell} metastability, {'rising' if rising else 'falling'} data, "
            f"data {offset / PS:.12f} ps before clock",
            f".include {arguments.models}",
            f".include {self.cells_path}",
            f".temp {arguments.temperature:g}",
            ".options reltol=1e-6 klu",
            f"vdd vdd 0 {vdd}",
            pwl("clk", "clk", clock),
            pwl("d", "d", data),
            "* SE and SI low: the functional path",
            f"xflop {flop} {arguments.cell}",
            f"xload {load} {arguments.load_cell}",
            f"cqn qn 0 {arguments.load_ff}f",
            "cy y 0 0.6f",
            f".tran 0.1p {self.stop:.6e} 0 {arguments.max_step_ps}p",
            ".control",
            f"pre_osdi {arguments.osdi}",
            "set num_threads=1",
            "set wr_singlescale",
            "run",
            f"wrdata {data_path} v(qn)",
            "quit 0",
            ".endc",
            ".end",
            "",
        ])

    def simulate(self, rising, offset, name):
        deck_path = os.path.join(self.folder, name + ".sp")
        data_path = os.path.join(self.folder, name + ".dat")
        log_path = os.path.join(self.folder, name + ".log")
        with open(deck_path, "w") as handle:
            handle.write(self.text(rising, offset, os.path.abspath(data_path)))
        if os.path.exists(data_path):
            os.remove(data_path)
        # One thread a run: ngspice would otherwise start two for the compiled models.
        with self.limit, open(log_path, "w") as log:
            try:
                status = subprocess.run(["ngspice", "-b", deck_path], stdout=log, stderr=subprocess.STDOUT,
                                        timeout=300).returncode
            except subprocess.TimeoutExpired:
                raise Failure(f"simulation {name} timed out after 300 s (see {log_path})")
        with open(log_path) as log:
            text = log.read()
        if status != 0 or re.search(r"^\s*Error|fatal|aborted|Timestep too small|\bnan\b", text, re.M | re.I):
            raise Failure(f"simulation {name} failed (exit {status}, see {log_path})")
        times = []
        values = []
        if os.path.exists(data_path):
            with open(data_path) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) >= 2:
                        times.append(float(fields[0]))
                        values.append(float(fields[1]))
        if not times or times[-1] < self.stop * 0.999:
            raise Failure(f"simulation {name} stopped before {self.stop / PS:.0f} ps (see {log_path})")
        return times, values

    def outcome(self, rising, offset, name):
        """Whether the new value was taken and held, and the clock-to-QN time of its last crossing."""
        times, values = self.simulate(rising, offset, name)
        half = self.vdd / 2
        new_high = not rising
        final = values[-1]
        captured = (final > half) == new_high
        resolved = abs(final - half) > 0.4 * self.vdd
        crossing = None
        for index in range(1, len(times)):
            if times[index] < self.edge:
                continue
            before, after = values[index - 1], values[index]
            if (before - half) * (after - half) <= 0 and before != after and (after > before) == new_high:
                crossing = times[index - 1] + (half - before) / (after - before) * (times[index] - times[index - 1])
        if captured and resolved and crossing is not None:
            return True, crossing - self.edge
        return captured and resolved, None


# Sweep
def boundary(deck, rising, label):
    early = 150 * PS
    late = -100 * PS
    taken, nominal = deck.outcome(rising, early, f"{label}_early")
    if not taken or nominal is None:
        raise Failure(f"{label}: the flop never resolves to data given {early / PS:.0f} ps before the clock")
    taken, _ = deck.outcome(rising, late, f"{label}_late")
    if taken:
        raise Failure(f"{label}: the flop takes data given {-late / PS:.0f} ps after the clock")

    # Bisection: late never takes the new value, early always does
    steps = 0
    while early - late > 1e-21 and steps < 80:
        middle = (early + late) / 2
        taken, _ = deck.outcome(rising, middle, f"{label}_bisect")
        if taken:
            early = middle
        else:
            late = middle
        steps += 1
    return early, early - late, nominal, steps


def fit(points):
    """Least-squares line through (ln offset, clock-to-QN): tau, t0, r squared, worst residual."""
    xs = [math.log(delta) for delta, _ in points]
    ys = [clock_to_q for _, clock_to_q in points]
    count = len(points)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    slope = sxy / sxx
    t0 = mean_y - slope * mean_x
    residuals = [y - (t0 + slope * x) for x, y in zip(xs, ys)]
    syy = sum((y - mean_y) ** 2 for y in ys)
    r_squared = 1 - sum(residual ** 2 for residual in residuals) / syy
    return -slope, t0, r_squared, max(abs(residual) for residual in residuals)


def logarithmic_region(points, width=9):
    """The two decades of offset over which clock-to-QN lies closest to a line in ln(offset).

    Larger offsets bend the line because the latch does not start near its balance point, and the
    smallest ones scatter once the simulator can no longer order them, so both ends fit worse than
    the stretch between. Only points up to the first that was not taken or did not rise are used.
    """
    clean = [points[0]]
    for delta, clock_to_q in points[1:]:
        if clock_to_q is None or clock_to_q <= clean[-1][1]:
            break
        clean.append((delta, clock_to_q))
    windows = [(fit(clean[first:first + width]), first) for first in range(len(clean) - width + 1)]
    if not windows:
        return None, clean, []
    best = min(windows, key=lambda window: window[0][3])
    first = best[1]
    neighbours = [window[0][0] for window in windows if abs(window[1] - first) <= 2]
    return best[0], clean[first:first + width], neighbours


def sweep(deck, rising, points_pool):
    label = "rise" if rising else "fall"
    edge, bracket, nominal, steps = boundary(deck, rising, label)

    # Offsets past the boundary, four a decade, down to 20 times the bracket
    deltas = [10 ** (exponent / 4) * PS for exponent in range(4, -36, -1)]
    deltas = [delta for delta in deltas if delta > 20 * bracket]
    jobs = [points_pool.submit(deck.outcome, rising, edge + delta, f"{label}_{index:02d}")
            for index, delta in enumerate(deltas)]
    points = []
    for delta, job in zip(deltas, jobs):
        taken, clock_to_q = job.result()
        points.append((delta, clock_to_q if taken else None))
    for delta, clock_to_q in points:
        if delta >= 0.1 * PS and clock_to_q is None:
            raise Failure(f"{label}: data {delta / PS:.3g} ps before the setup boundary was not taken")
    return {"label": label, "edge": edge, "bracket": bracket, "nominal": nominal, "steps": steps,
            "points": points}


def report(result, output):
    label = result["label"]
    line, region, neighbours = logarithmic_region(result["points"])
    fitted = {delta for delta, _ in region} if line else set()
    with open(os.path.join(output, f"{label}.tsv"), "w") as handle:
        handle.write("offset_s\tclock_to_qn_ps\tin_fit\n")
        for delta, clock_to_q in result["points"]:
            value = "-" if clock_to_q is None else f"{clock_to_q / PS:.3f}"
            handle.write(f"{delta:.3e}\t{value}\t{int(delta in fitted)}\n")
    print(f"{label}: setup boundary {result['edge'] / PS:.6f} ps before the clock, bracket "
          f"{result['bracket']:.1e} s after {result['steps']} runs, clock to QN {result['nominal'] / PS:.2f} ps "
          f"with data 150 ps before the clock")
    if line is None:
        raise Failure(f"{label}: only {len(region)} points rise as the offset falls, a fit needs 9")
    tau, t0, r_squared, worst = line
    print(f"{label}: fit over offsets {region[0][0]:.2e} to {region[-1][0]:.2e} s ({len(region)} points), "
          f"tau {tau / PS:.2f} ps, t0 {t0 / PS:.1f} ps, r2 {r_squared:.6f}, worst residual {worst / PS:.2f} ps; "
          f"windows up to half a decade either side give {min(neighbours) / PS:.2f} to {max(neighbours) / PS:.2f} ps")
    if r_squared < 0.999 or worst > 1 * PS:
        raise Failure(f"{label}: poor fit (r2 {r_squared:.5f}, worst residual {worst / PS:.2f} ps)")
    result["tau"] = tau
    return result


def main():
    arguments = parse_arguments()
    try:
        if shutil.which("ngspice") is None:
            raise Failure("ngspice is not installed")
        for path in (arguments.netlist, arguments.load_netlist, arguments.models, arguments.osdi):
            if not os.path.isfile(path):
                raise Failure(f"missing kit file {path}")
        version = subprocess.run(["ngspice", "--version"], capture_output=True, text=True).stdout
        version = re.search(r"ngspice-\S+", version)
        print(f"simulator: {version.group(0) if version else 'ngspice, version unknown'}")
        print(f"cell {arguments.cell} at {arguments.vdd} V, {arguments.temperature:g} C, "
              f"{os.path.basename(arguments.models)}; clock slew {arguments.clock_slew_ps:g} ps, data slew "
              f"{arguments.data_slew_ps:g} ps, QN load {arguments.load_cell} and {arguments.load_ff:g} fF")

        runs = os.path.join(arguments.output, "runs")
        os.makedirs(runs, exist_ok=True)
        cells_path = os.path.join(arguments.output, "cells.sp")
        flop_pins, load_pins = write_cells(arguments, cells_path)
        deck = Deck(arguments, flop_pins, load_pins, cells_path, runs)

        # Both data edges at once, each bisection on its own, the log steps shared out
        with ThreadPoolExecutor(max_workers=arguments.jobs) as points_pool, \
                ThreadPoolExecutor(max_workers=2) as edge_pool:
            jobs = [edge_pool.submit(sweep, deck, rising, points_pool) for rising in (True, False)]
            results = [job.result() for job in jobs]
        results = [report(result, arguments.output) for result in results]
    except Failure as error:
        print(f"FAIL tau: {error}")
        return 1

    worst = max(results, key=lambda result: result["tau"])
    lnnt = math.log(arguments.rate * arguments.mtbf_s)
    floor = worst["tau"] * lnnt
    print(f"PASS tau: {worst['tau'] / PS:.2f} ps with {'rising' if worst['label'] == 'rise' else 'falling'} data; "
          f"floor tau ln(N T) = {lnnt:.1f} tau = {floor / PS:.0f} ps "
          f"(N {arguments.rate:g} per s, T {arguments.mtbf_s:g} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
