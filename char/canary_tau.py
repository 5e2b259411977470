#!/usr/bin/env python3
"""Resolution time constant of the canary flop at SS, simulated with ngspice on the kit's cell netlists."""

import argparse
import bisect
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

PS = 1e-12
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
NETLIST_OF_VT = {"L": "asap7sc7p5t_28_L.sp", "R": "asap7sc7p5t_28_R.sp", "SL": "asap7sc7p5t_28_SL.sp"}


class Failure(Exception):
    pass


class TinyStep(Failure):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="folder for the decks and the simulator's output")
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--inverter", default="INVxp67_ASAP7_75t_R")
    parser.add_argument("--compare", default="XOR2xp5_ASAP7_75t_L")
    parser.add_argument("--netlists", default=os.path.join(KIT, "netlist"))
    parser.add_argument("--models", default=os.path.join(KIT, "models/ngspice/7nm_SS.pm"))
    parser.add_argument("--osdi", default=os.path.join(KIT, "models/osdi/bsimcmg.osdi"))
    parser.add_argument("--vdd", type=float, default=0.63)
    parser.add_argument("--temperature", type=float, default=100.0)
    parser.add_argument("--clock-slew", type=float, default=20.0, help="ps, 10 to 90%%")
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps, 10 to 90%%")
    parser.add_argument("--qn-wire", type=float, default=0.7, help="fF on QN besides the inverter")
    parser.add_argument("--step", type=float, default=0.05, help="largest time step, ps")
    parser.add_argument("--resolution", type=float, default=1e-19, help="bracket of the critical offset, s")
    parser.add_argument("--rate", type=float, default=48000.0, help="late resolutions per second")
    parser.add_argument("--mtbf", type=float, default=3.16e8, help="s")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--min-decades", type=float, default=2.0)
    parser.add_argument("--max-residual", type=float, default=0.5, help="ps")
    return parser.parse_args()


# Kit netlists
def logical_lines(path):
    lines = []
    with open(path) as handle:
        for raw in handle:
            raw = raw.rstrip("\n")
            if raw.startswith("+") and lines:
                lines[-1] += " " + raw[1:].strip()
            else:
                lines.append(raw)
    return lines


def read_subcircuits(path):
    subcircuits = {}
    current = None
    for line in logical_lines(path):
        lower = line.lower()
        if lower.startswith(".subckt"):
            current = line.split()[1]
            subcircuits[current] = [line]
        elif current is not None:
            subcircuits[current].append(line)
            if lower.startswith(".ends"):
                current = None
    return subcircuits


def cell_lines(netlists, cell):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    if not match:
        raise Failure(f"{cell} is not a cell of the 7.5-track library")
    path = os.path.join(netlists, NETLIST_OF_VT[match.group(1)])
    if not os.path.isfile(path):
        raise Failure(f"missing cell netlist {path}")
    subcircuits = read_subcircuits(path)
    if cell not in subcircuits:
        raise Failure(f"{cell} is not in {path}")

    order = []

    def visit(name):
        for line in subcircuits[name]:
            if line[:1] in ("x", "X"):
                master = [field for field in line.split(" $")[0].split() if "=" not in field][-1]
                if master not in subcircuits:
                    raise Failure(f"{name} instantiates {master}, which is not in {path}")
                if master not in order:
                    visit(master)
        if name not in order:
            order.append(name)

    visit(cell)

    # ngspice takes a device of a compiled model only under a name that starts with N, and BSIM-CMG
    # has no W (the width follows from nfin), so every M is renamed and its W dropped.
    lines = [f"* {cell} from {path}"]
    devices = 0
    for name in order:
        for line in subcircuits[name]:
            if line[:1] in ("m", "M"):
                line = "N" + re.sub(r"\s[wW]=\S+", "", line)
                devices += 1
            lines.append(line)
    if devices == 0:
        raise Failure(f"{cell} in {path} has no transistors")
    return lines, subcircuits[cell][0].split()[2:]


def write_cells(arguments, path):
    pins = {}
    lines = []
    for cell, needed in ((arguments.cell, ("VSS", "VDD", "CLK", "SE", "D", "SI", "QN")),
                         (arguments.inverter, ("VSS", "VDD", "A", "Y")),
                         (arguments.compare, ("VSS", "VDD", "A", "B", "Y"))):
        text, cell_pins = cell_lines(arguments.netlists, cell)
        missing = [pin for pin in needed if pin not in cell_pins]
        if missing:
            raise Failure(f"{cell} has no pin {' '.join(missing)} (pins {' '.join(cell_pins)})")
        pins[cell] = cell_pins
        lines += text
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return pins


def pwl(name, node, points):
    return f"v{name} {node} 0 pwl(" + " ".join(f"{time:.17g} {value:.6g}" for time, value in points) + ")"


# Simulation
class Bench:
    clock_edge = 100 * PS
    stop = 500 * PS

    def __init__(self, arguments, pins, folder):
        self.arguments = arguments
        self.pins = pins
        self.folder = folder
        self.vdd = arguments.vdd
        self.limit = threading.Semaphore(arguments.jobs)
        self.lock = threading.Lock()
        self.runs = 0
        self.repeated = 0

    def circuit(self, clock, data):
        arguments = self.arguments
        flop = {"VSS": "0", "VDD": "vdd", "CLK": "clk", "SE": "0", "D": "d", "SI": "0", "QN": "qn"}
        inverter = {"VSS": "0", "VDD": "vdd", "A": "qn", "Y": "q"}
        compare = {"VSS": "0", "VDD": "vdd", "A": "q", "B": "0", "Y": "mismatch"}
        return [
            f".include {arguments.models}",
            ".include cells.sp",
            f".temp {arguments.temperature:g}",
            ".options klu reltol=1e-6",
            f"vdd vdd 0 {self.vdd:g}",
            pwl("clk", "clk", clock),
            pwl("d", "d", data),
            "* SE and SI low: functional mode",
            instance("xflop", arguments.cell, self.pins, flop),
            instance("xinverter", arguments.inverter, self.pins, inverter),
            instance("xcompare", arguments.compare, self.pins, compare),
            f"cwire qn 0 {arguments.qn_wire:g}f",
        ]

    def ramp(self, slew, middle, start, end):
        # Rail to rail in slew / 0.8, so that 10 to 90% takes the given slew
        length = slew * PS / 0.8
        return [(middle - length / 2, start), (middle + length / 2, end)]

    def precondition(self, rising):
        """Load the old value with a clock pulse, and keep every node voltage once the flop is at rest."""
        name = "rise_old" if rising else "fall_old"
        old = 0.0 if rising else self.vdd
        clock = [(0, 0)] + self.ramp(self.arguments.clock_slew, 40 * PS, 0, self.vdd) \
            + self.ramp(self.arguments.clock_slew, 140 * PS, self.vdd, 0)
        lines = [f"{self.arguments.cell} loads {old:g} V ahead of the measured edge"]
        lines += self.circuit(clock, [(0, old)])
        lines += [
            ".tran 0.5p 300p",
            ".control",
            "set num_threads=1",
            "run",
            "set wr_vecnames",
            "set wr_singlescale",
            f"wrdata {name}.dat all",
            "quit 0",
            ".endc",
            ".end",
        ]
        self.execute(name, lines)
        with open(os.path.join(self.folder, name + ".dat")) as handle:
            rows = [line.split() for line in handle if line.strip()]
        names, last = rows[0], rows[-1]
        if len(last) != len(names) or float(last[0]) < 299 * PS:
            raise Failure(f"{name}: the saved state is incomplete")
        voltages = {node: float(value) for node, value in zip(names, last)
                    if "#" not in node and not node.startswith("n.") and node not in ("time", "clk", "d", "vdd")}
        if abs(voltages["qn"] - (self.vdd - old)) > 0.05 * self.vdd:
            raise Failure(f"{name}: QN is {voltages['qn']:.3f} V after loading {old:g} V")

        # Each run of this edge starts from these voltages instead of repeating the pulse. A bistable
        # cell has two operating points, and the node set picks the one that holds the old value.
        with open(os.path.join(self.folder, name + ".ic"), "w") as handle:
            handle.write(".nodeset\n")
            for node, voltage in sorted(voltages.items()):
                handle.write(f"+ v({node})={voltage:.9g}\n")
        return name + ".ic"

    def run(self, rising, state, offset, name):
        """Clock-to-QN with the data edge offset seconds ahead of the clock edge, None where QN keeps its value."""
        arguments = self.arguments
        new = self.vdd if rising else 0.0
        old = self.vdd - new
        half = self.vdd / 2
        clock = [(0, 0)] + self.ramp(arguments.clock_slew, self.clock_edge, 0, self.vdd)
        data = [(0, old)] + self.ramp(arguments.data_slew, self.clock_edge - offset, old, new)
        lines = [f"{arguments.cell}, {'rising' if rising else 'falling'} data {offset / PS:.15f} ps ahead of the clock"]
        lines += self.circuit(clock, data)
        lines += [
            f".include {state}",
            f".tran {arguments.step:g}p {self.stop / PS:g}p 0 {arguments.step:g}p",
            ".control",
            "set num_threads=1",
            "save clk d qn",
            f"stop when v(qn) {'<' if rising else '>'} {abs(old - 0.05 * self.vdd):g}",
            "run",
            "let qn_end = v(qn)[length(v(qn)) - 1]",
            "let time_end = time[length(time) - 1]",
            "print qn_end time_end",
            f"meas tran qn_edge when v(qn)={half:g} {'fall' if rising else 'rise'}=last",
            "set wr_singlescale",
            f"wrdata {name}.qn v(qn)",
            "quit 0",
            ".endc",
            ".end",
        ]
        # ngspice can give up on a step of about 1e-25 s where the time lands just short of a breakpoint.
        # Such a run is repeated once with a 2% smaller largest step, which moves every time point.
        try:
            measured = self.execute(name, lines, ["qn_end", "time_end"], ["qn_edge"])
        except TinyStep:
            step = f"{arguments.step * 0.98:g}p"
            lines = [f".tran {step} {self.stop / PS:g}p 0 {step}" if line.startswith(".tran") else line
                     for line in lines]
            measured = self.execute(name, lines, ["qn_end", "time_end"], ["qn_edge"])
            with self.lock:
                self.repeated += 1

        # QN ends near its old level (data not taken) or near the new one
        final = measured["qn_end"]
        if abs(final - new) < 0.1 * self.vdd:
            if measured["time_end"] < self.stop - 1 * PS:
                raise Failure(f"{name}: the run ended at {measured['time_end'] / PS:.1f} ps")
            return None
        if abs(final - old) > 0.1 * self.vdd:
            raise Failure(f"{name}: QN at {final:.3f} V, still undecided at {self.stop / PS:.0f} ps")
        if "qn_edge" not in measured:
            raise Failure(f"{name}: QN changed but its crossing was not measured")
        return measured["qn_edge"] - self.clock_edge

    def execute(self, name, lines, required=(), optional=()):
        deck = os.path.join(self.folder, name + ".sp")
        log = os.path.join(self.folder, name + ".log")
        with open(deck, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with self.limit, open(log, "w") as output:
            try:
                status = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=self.folder, stdout=output,
                                        stderr=subprocess.STDOUT, timeout=600).returncode
            except subprocess.TimeoutExpired:
                raise Failure(f"{name}: ngspice ran past 600 s (see {log})")
        with self.lock:
            self.runs += 1
        with open(log) as handle:
            text = handle.read()

        # A crossing that never comes is an answer, not a fault, where QN keeps its old value
        for key in optional:
            text = re.sub(rf"^Error: measure\s+{key}\s.*\n.*{key}.*failed!\n", "", text, flags=re.M)
        tiny = re.search(r"Timestep too small; time = [-+.0-9eE]+, timestep = ([-+.0-9eE]+)", text)
        if tiny and float(tiny.group(1)) < 1e-20:
            raise TinyStep(f"{name}: ngspice stopped on a step of {tiny.group(1)} s (see {log})")
        if status != 0 or re.search(r"error|fatal|abort|timestep too small|\bnan\b", text, re.I):
            raise Failure(f"{name}: ngspice failed with status {status} (see {log})")
        measured = {key: float(value) for key, value in re.findall(r"^(\w+)\s+=\s+(\S+)", text, re.M)}
        for key in required:
            if key not in measured:
                raise Failure(f"{name}: no {key} in the output (see {log})")
        return measured

    def waveform(self, name):
        times, values = [], []
        with open(os.path.join(self.folder, name + ".qn")) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2:
                    times.append(float(fields[0]))
                    values.append(float(fields[1]))
        if len(times) < 100:
            raise Failure(f"{name}: no QN waveform")
        return times, values


def instance(name, cell, pins, nodes):
    return f"{name} " + " ".join(nodes[pin] for pin in pins[cell]) + f" {cell}"


# Critical offset
def search(bench, pool, rising, state, resolution, split):
    """Narrow the critical offset by split runs a round. Every run is kept, taken or not."""
    label = "rise" if rising else "fall"
    early, late = 60 * PS, -40 * PS
    if bench.run(rising, state, early, f"{label}_early") is None:
        raise Failure(f"{label}: data {early / PS:.0f} ps ahead of the clock is not taken")
    if bench.run(rising, state, late, f"{label}_late") is not None:
        raise Failure(f"{label}: data {-late / PS:.0f} ps after the clock is taken")
    early_name, late_name = f"{label}_early", f"{label}_late"

    taken = []
    rounds = 0
    ordered = True
    while ordered and early - late > resolution:
        offsets = [late + (early - late) * (index + 1) / (split + 1) for index in range(split)]
        names = [f"{label}_search_{rounds:02d}_{index}" for index in range(split)]
        results = list(pool.map(lambda job: bench.run(rising, state, *job), zip(offsets, names)))
        rounds += 1
        for offset, name, clock_to_q in zip(offsets, names, results):
            if clock_to_q is None:
                if offset > late:
                    late, late_name = offset, name
            else:
                taken.append((offset, clock_to_q))
                if offset < early:
                    early, early_name = offset, name

        # Below some distance the simulator's own error decides, and a later data edge can be taken
        # where an earlier one was not. The search stops there, and the bracket shows how far it got.
        if early <= late:
            ordered = False
    return {"boundary": early, "bracket": abs(early - late), "rounds": rounds, "ordered": ordered,
            "taken": taken, "pair": (early_name, late_name)}


# Fits
def line_fit(xs, ys):
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sxx
    intercept = mean_y - slope * mean_x
    residuals = [y - intercept - slope * x for x, y in zip(xs, ys)]
    syy = sum((y - mean_y) ** 2 for y in ys)
    return slope, intercept, 1 - sum(r * r for r in residuals) / syy, max(abs(r) for r in residuals)


def straight_region(points, min_decades, max_residual):
    """The widest run of neighbouring points, in decades of distance, on a line in ln(distance)."""
    best = None
    for first in range(len(points)):
        for last in range(first + 5, len(points)):
            window = points[first:last + 1]
            decades = math.log10(window[0][0] / window[-1][0])
            if decades < min_decades:
                continue
            slope, intercept, r_squared, worst = line_fit([math.log(d) for d, _ in window], [c for _, c in window])
            if worst > max_residual or r_squared < 0.999:
                continue
            if best is None or (decades, -worst) > (best["decades"], -best["worst"]):
                best = {"tau": -slope, "r2": r_squared, "worst": worst, "decades": decades, "points": window}
    return best


def divergence(bench, pair):
    """Time constant from the growth of the QN difference of the closest runs on either side."""
    first, second = (bench.waveform(name) for name in pair)
    end = min(first[0][-1], second[0][-1])
    grid = [bench.clock_edge + index * 0.1 * PS for index in range(int((end - bench.clock_edge) / (0.1 * PS)))]

    def sample(wave, moment):
        index = bisect.bisect_left(wave[0], moment)
        index = min(max(index, 1), len(wave[0]) - 1)
        t0, t1 = wave[0][index - 1], wave[0][index]
        v0, v1 = wave[1][index - 1], wave[1][index]
        return v0 + (v1 - v0) * (moment - t0) / (t1 - t0) if t1 > t0 else v1

    gap = [abs(sample(first, moment) - sample(second, moment)) for moment in grid]

    # The time constant still grows for 200 ps after the edge, so the fit takes the last decade below
    # 10 mV, the latest stretch in which the cell is still linear.
    top = next((index for index, value in enumerate(gap) if value >= 1e-2), None)
    if top is None:
        raise Failure(f"{pair[0]} and {pair[1]}: QN never differs by 10 mV")
    bottom = top
    while bottom > 0 and gap[bottom - 1] >= 1e-3:
        bottom -= 1
    if bottom == 0 or top - bottom < 50:
        raise Failure(f"{pair[0]} and {pair[1]}: QN differs by 1 mV too soon after the clock edge")
    times = grid[bottom:top]
    slope, intercept, r_squared, worst = line_fit(times, [math.log(value) for value in gap[bottom:top]])
    return {"tau": 1 / slope, "r2": r_squared, "worst": worst, "start": times[0], "end": times[-1]}


def characterize(bench, pool, rising, arguments):
    label = "rise" if rising else "fall"
    state = bench.precondition(rising)
    found = search(bench, pool, rising, state, arguments.resolution, max(1, arguments.jobs // 2))
    boundary = found["boundary"]

    # Distances past the boundary, two a decade from 10 ps down to 1e-18 s, besides the search's own runs
    distances = [10 ** (-11 - step / 2) for step in range(15)]
    names = [f"{label}_sweep_{index:02d}" for index in range(len(distances))]
    results = pool.map(lambda job: bench.run(rising, state, boundary + job[0], job[1]), zip(distances, names))
    points = list(zip(distances, results))
    points += [(offset - boundary, clock_to_q) for offset, clock_to_q in found["taken"] if offset > boundary]
    points.sort(key=lambda point: -point[0])
    with open(os.path.join(arguments.build, f"{label}.tsv"), "w") as handle:
        handle.write("distance_s\tclock_to_qn_ps\n")
        for distance, clock_to_q in points:
            handle.write(f"{distance:.4e}\t{'-' if clock_to_q is None else f'{clock_to_q / PS:.3f}'}\n")

    # Only distances well above the bracket are fitted, since the boundary is known only to within it
    usable = [(distance, clock_to_q) for distance, clock_to_q in points
              if clock_to_q is not None and distance >= 100 * found["bracket"]]
    fit = straight_region(usable, arguments.min_decades, arguments.max_residual * PS)
    if fit is None:
        raise Failure(f"{label}: no {arguments.min_decades:g} decades of distance lie on a line within "
                      f"{arguments.max_residual:g} ps (see {os.path.join(arguments.build, label + '.tsv')})")
    return dict(found, label=label, points=points, fit=fit, divergence=divergence(bench, found["pair"]))


def main():
    arguments = parse_arguments()
    started = time.time()
    try:
        if shutil.which("ngspice") is None:
            raise Failure("ngspice is not on the path")
        for path in (arguments.models, arguments.osdi):
            if not os.path.isfile(path):
                raise Failure(f"missing kit file {path}")
        os.makedirs(arguments.build, exist_ok=True)
        with open(os.path.join(arguments.build, ".spiceinit"), "w") as handle:
            handle.write(f"osdi {arguments.osdi}\n")
        pins = write_cells(arguments, os.path.join(arguments.build, "cells.sp"))
        bench = Bench(arguments, pins, arguments.build)
        version = re.search(r"ngspice-\S+", subprocess.run(["ngspice", "-v"], capture_output=True, text=True).stdout)
        print(f"tau: {arguments.cell} with SE low, QN into {arguments.inverter} and {arguments.qn_wire:g} fF, "
              f"the inverter into {arguments.compare}")
        print(f"tau: {os.path.basename(arguments.models)}, {arguments.vdd:g} V, {arguments.temperature:g} C, "
              f"clock slew {arguments.clock_slew:g} ps, data slew {arguments.data_slew:g} ps, "
              f"largest step {arguments.step:g} ps, {version.group(0) if version else 'ngspice'}")

        # Both edges at once, each search splitting its bracket over half of the jobs
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool, ThreadPoolExecutor(max_workers=2) as edges:
            jobs = [edges.submit(characterize, bench, pool, rising, arguments) for rising in (True, False)]
            for job in as_completed(jobs):
                job.result()
            results = [job.result() for job in jobs]
    except Failure as error:
        print(f"FAIL tau: {error}")
        return 1

    print(f"tau: {'distance (s)':>12} {'rise (ps)':>10} {'fall (ps)':>10}")
    for step in range(15):
        exponent = -11 - step / 2
        cells = []
        for result in results:
            near = min(result["points"], key=lambda point: abs(math.log10(point[0]) - exponent))
            close = abs(math.log10(near[0]) - exponent) < 0.01 and near[1] is not None
            cells.append(f"{near[1] / PS:10.2f}" if close else f"{'-':>10}")
        print(f"tau: {10 ** exponent:12.1e} " + " ".join(cells))

    for result in results:
        label, fit, spread = result["label"], result["fit"], result["divergence"]
        order = "" if result["ordered"] else ", where the outcomes stopped being ordered"
        print(f"tau: {label} boundary {result['boundary'] / PS:.9f} ps ahead of the clock, bracket "
              f"{result['bracket']:.1e} s after {result['rounds']} rounds{order}")
        print(f"tau: {label} fit from {fit['points'][0][0]:.1e} to {fit['points'][-1][0]:.1e} s "
              f"({fit['decades']:.1f} decades, {len(fit['points'])} points, clock to QN "
              f"{fit['points'][0][1] / PS:.0f} to {fit['points'][-1][1] / PS:.0f} ps), tau {fit['tau'] / PS:.2f} ps, "
              f"r2 {fit['r2']:.6f}, worst residual {fit['worst'] / PS:.2f} ps")
        print(f"tau: {label} divergence from 1 to 10 mV on QN, {(spread['start'] - bench.clock_edge) / PS:.0f} to "
              f"{(spread['end'] - bench.clock_edge) / PS:.0f} ps after the clock, tau {spread['tau'] / PS:.2f} ps, "
              f"r2 {spread['r2']:.6f}")

    # The fit covers early resolutions, the divergence late ones, and the floor takes the larger.
    for result in results:
        if result["fit"]["r2"] < 0.999 or result["divergence"]["r2"] < 0.999:
            print(f"FAIL tau: {result['label']}: poor fit")
            return 1
    worst = max((max(result["fit"]["tau"], result["divergence"]["tau"]), result["label"]) for result in results)
    logarithm = math.log(arguments.rate * arguments.mtbf)
    print(f"tau: {bench.runs} runs in {time.time() - started:.0f} s, {bench.repeated} repeated with a smaller step")
    print(f"PASS tau: {worst[0] / PS:.2f} ps ({worst[1]}), floor {logarithm:.2f} tau = {worst[0] * logarithm / PS:.0f} ps "
          f"for N = {arguments.rate:g} per s and T = {arguments.mtbf:g} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
