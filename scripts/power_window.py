#!/usr/bin/env python3
"""Checks the sign-off power windows against the bench runs that they are taken from.

The locked bench prints no window figure, so each window of the sign-off power
check ([power] from_ns and to_ns) is a pair of fixed times. This script reads
the log of a bench run made with tests/power/power_monitor.sv bound in (make
power-window), derives the span that the window must lie in, and fails when
the window is not inside it:

  workload  both cores commit inside the measured call of the multiply kernel
            of tests/cases/workload.S (its second call, the one that mcycle
            and minstret bracket), and the fabric port accepts a request on
            every cycle
  standby   both run bits clear, no fabric request accepted, both clocks
            running (clk_core counts cycles and clk_aon edges advance)

It also fails on a log it cannot read, on a run that did not pass, on a run
at another clk_core period than the design file's, and, when the sign-off
run's own bench log is given (--activity-log), on a run that did not end at
the same time and cycle, so that the window's times mean the same cycles in
the run that sign-off measures.

With --reference, the window must cover the same clk_core cycles of its span
as the reference grade's window covers of its own: it starts the same number
of edges after the span starts and holds as many edges. The cycle numbers
themselves do not carry over between grades, because the resets and the
register port run on clk_aon, whose period stays at 52.083 ns: at 0.9469 ns
both cores enter the measured kernel 85 cycles later than at 1.0416 ns.
The bench also rounds each half period of clk_core to its 1 ps precision,
so its edges fall every 0.521 ns at 1.0416 ns and every 0.473 ns at 0.9469 ns.
derive prints the window of a grade from its own monitored run and the
reference's.
"""

import argparse
import json
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
LINE = re.compile(r"^PWRMON (\d+\.\d+) (\d+) (\d+) rst=([01]{2}) run=([01]{2}) fab=([01]) k0=([01]) k1=([01])$")
FINISH = re.compile(r"^test (\S+) finished at\s+([\d.]+) ns, cycle (\d+), 0 errors$")
PERIOD = re.compile(r"^test \S+, seed \d+, clk_core period ([\d.]+) ns$")
PRECISION_PS = 1


# Bench clock

def design_period(path):
    with open(path) as handle:
        clock = json.load(handle)["clocks"][0]
    if clock["port"] != "clk_core":
        raise SystemExit("FAIL window: the first clock of %s is %s, not clk_core" % (path, clock["port"]))
    return float(clock["period_ns"])


def half_period_ps(period_ns):
    return PRECISION_PS * round(period_ns * 500 / PRECISION_PS)


def edges(window, period_ns):
    """First and last clk_core edge (rising or falling, counted in half periods) inside a window."""
    half = half_period_ps(period_ns)
    low, high = (round(value * 1000) for value in window)
    return -(-low // half), high // half


def read_window(config):
    with open(config, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    window = (power.get("from_ns"), power.get("to_ns"))
    if not all(isinstance(value, (int, float)) for value in window):
        raise SystemExit("FAIL window: %s has no numeric [power] from_ns and to_ns" % config)
    return window


def kernel_range():
    """Byte addresses of the kernel's first instruction and of its ret, from the workload source.

    A label is added after ret in a copy of the text; the image must stay the
    same byte for byte, and must equal the committed image that the bench loads."""
    sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import asm
    import generate
    source = generate.load_source("workload")
    marked, count = re.subn(r"(\n\s*ret\s*\n)", r"\1kernel_ret_end:\n", source, count=1)
    if count != 1:
        raise SystemExit("FAIL window: no ret in the workload source")
    image, symbols, _ = asm.assemble(source)
    image_marked, symbols_marked, _ = asm.assemble(marked)
    if image != image_marked:
        raise SystemExit("FAIL window: the marked workload source assembles differently")
    words = {}
    with open(os.path.join(ROOT, "tests", "cases", "images", "workload.hex")) as handle:
        rows = [row.strip() for row in handle if row.strip() and not row.startswith("//")]
    for index, row in enumerate(rows):
        words[index] = int(row, 16)
    for address, byte in image.items():
        if (words.get(address // 8, 0) >> (8 * (address % 8))) & 0xFF != byte:
            raise SystemExit("FAIL window: the workload source does not give the committed image at 0x%04x" % address)
    return symbols["kernel"], symbols_marked["kernel_ret_end"] - 1


def read_log(path):
    events, finish, end, period = [], None, None, None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        found = PERIOD.match(line)
        if found:
            period = float(found.group(1))
        if line.startswith("PWRMON start") or line.startswith("PWRMON end"):
            if line.startswith("PWRMON end"):
                end = line
            continue
        if line.startswith("PWRMON"):
            found = LINE.match(line)
            if not found:
                raise SystemExit("FAIL window: unparsed monitor line in %s: %s" % (path, line))
            ns, cycle, aon, rst, run, fab, k0, k1 = found.groups()
            events.append({"ns": float(ns), "cycle": int(cycle), "aon": int(aon), "rst": rst, "run": run,
                           "fab": fab, "k0": k0, "k1": k1})
        found = FINISH.match(line)
        if found:
            finish = (found.group(1), float(found.group(2)), int(found.group(3)))
    if not events:
        raise SystemExit("FAIL window: no monitor lines in %s" % path)
    if finish is None or not any(line == "BENCH PASS" for line in lines):
        raise SystemExit("FAIL window: %s is not a passing bench run" % path)
    if end is None:
        raise SystemExit("FAIL window: the monitor did not close in %s" % path)
    if period is None:
        raise SystemExit("FAIL window: %s does not print its clk_core period" % path)
    return events, finish, period


def intervals(events, finish_ns, keep):
    """Spans [start, end) in ns in which keep(event) holds, from the change log."""
    spans, start = [], None
    for event in events:
        if keep(event) and start is None:
            start = event["ns"]
        elif not keep(event) and start is not None:
            spans.append((start, event["ns"]))
            start = None
    if start is not None:
        spans.append((start, finish_ns))
    return spans


def workload_span(events, finish_ns):
    kernels = []
    for core in ("k0", "k1"):
        calls = intervals(events, finish_ns, lambda e, c=core: e[c] == "1" and e["rst"] == "11")
        if len(calls) != 2:
            raise SystemExit("FAIL window: core %s entered the kernel %d times, not twice" % (core[1], len(calls)))
        kernels.append(calls[1])
    start = max(span[0] for span in kernels)
    end = min(span[1] for span in kernels)
    streams = [span for span in intervals(events, finish_ns, lambda e: e["fab"] == "1")
               if span[0] <= start and span[1] >= end]
    if end <= start or not streams:
        raise SystemExit("FAIL window: the fabric does not stream through the measured kernel calls")
    return start, end, "measured kernel of both cores %.1f to %.1f ns, fabric streaming %.1f to %.1f ns" % (
        start, end, streams[0][0], streams[0][1])


def standby_spans(events, finish_ns):
    return intervals(events, finish_ns, lambda e: e["rst"] == "11" and e["run"] == "00" and e["fab"] == "0")


def check_clock(events, period, design):
    expected = design_period(design)
    if abs(period - expected) > 1e-6:
        raise SystemExit("FAIL window: the run's clk_core period is %.4f ns, %s gives %.4f ns" % (period, design, expected))
    half = half_period_ps(period)
    for event in events:
        if abs(round(event["ns"] * 1000) - half * (2 * event["cycle"] + 1)) > PRECISION_PS:
            raise SystemExit("FAIL window: cycle %d at %.3f ns is off the bench's clk_core edges, %d ps apart"
                             % (event["cycle"], event["ns"], half))
    print("clock: clk_core period %.4f ns as in %s, edges every %d ps in the bench" % (period, design, half))


def spans_of(kind, events, finish_ns):
    if kind == "workload":
        start, end, text = workload_span(events, finish_ns)
        return [(start, end)], ["span: " + text]
    spans = standby_spans(events, finish_ns)
    return spans, ["span: standby %.1f to %.1f ns" % span for span in spans]


def placement(window, period, span_start):
    """Edges from the span's first edge to the window's first, and the window's number of edges."""
    first, last = edges(window, period)
    start = round(span_start * 1000 / half_period_ps(period))
    return first - start, last - first + 1


def reference_span(kind, config, log, design):
    window = read_window(config)
    events, finish, period = read_log(log)
    check_clock(events, period, design)
    spans, _ = spans_of(kind, events, finish[1])
    hits = [index for index, span in enumerate(spans) if span[0] <= window[0] < window[1] <= span[1]]
    if not hits:
        raise SystemExit("FAIL window: the window of %s is not inside a %s span of %s" % (config, kind, log))
    return window, period, spans[hits[0]], hits[0]


def check_reference(args, window, period, span):
    reference, reference_period, reference_span_ns, _ = reference_span(
        args.kind, args.reference, args.reference_log, args.reference_design)
    own = placement(window, period, span[0])
    wanted = placement(reference, reference_period, reference_span_ns[0])
    text = "starts %d edges after its span starts at %.1f ns and holds %d edges"
    if own != wanted:
        print("FAIL window: [power] %.1f to %.1f ns %s, the window of %s %s" % (
            window + (text % (own[0], span[0], own[1]), args.reference,
                      text % (wanted[0], reference_span_ns[0], wanted[1]))))
        return False
    print("cycles: [power] %.1f to %.1f ns %s, as %.1f to %.1f ns of %s" % (
        window + (text % (own[0], span[0], own[1]),) + reference + (args.reference,)))
    return True


def derive(args):
    reference, reference_period, reference_span_ns, index = reference_span(
        args.kind, args.reference, args.reference_log, args.reference_design)
    offset, count = placement(reference, reference_period, reference_span_ns[0])
    events, finish, period = read_log(args.log)
    check_clock(events, period, args.design)
    spans, _ = spans_of(args.kind, events, finish[1])
    if index >= len(spans):
        raise SystemExit("FAIL window: %s has no %s span %d" % (args.log, args.kind, index + 1))
    half = half_period_ps(period)
    first = round(spans[index][0] * 1000 / half) + offset
    last = first + count - 1
    # Midway between the edges just outside the window and the first and last inside it
    window = (round((first - 0.5) * half / 1000, 1), round((last + 0.5) * half / 1000, 1))
    if placement(window, period, spans[index][0]) != (offset, count):
        raise SystemExit("FAIL window: no window at 0.1 ns holds edges %d to %d" % (first, last))
    print("from_ns = %.1f\nto_ns = %.1f" % window)
    return 0


def check(args):
    window = read_window(args.config)
    events, finish, period = read_log(args.log)
    print("run %s ended at %.1f ns, cycle %d" % finish)
    check_clock(events, period, args.design)
    if args.activity_log:
        _, sign_off = read_activity(args.activity_log)
        if sign_off != finish:
            raise SystemExit("FAIL window: the sign-off run ended at %s, the monitored run at %s" % (sign_off, finish))
        print("the sign-off run ended at the same time and cycle")
    spans, lines = spans_of(args.kind, events, finish[1])
    print("\n".join(lines))
    low, high = window
    hits = [span for span in spans if span[0] <= low < high <= span[1]]
    if not hits:
        print("FAIL window: [power] %.1f to %.1f ns is not inside a %s span" % (low, high, args.kind))
        return 1
    if args.reference and not check_reference(args, window, period, hits[0]):
        return 1
    if args.kind == "standby":
        # both clocks run through the window: between the monitor's lines (one at least every 1000
        # clk_core cycles) the cycle count follows the time at the bench's period and clk_aon advances
        inside = [e for e in events if low <= e["ns"] <= high]
        if len(inside) < 2:
            print("FAIL window: fewer than two monitor lines inside %.1f to %.1f ns" % (low, high))
            return 1
        period = (inside[-1]["ns"] - inside[0]["ns"]) / max(1, inside[-1]["cycle"] - inside[0]["cycle"])
        for first, second in zip(inside, inside[1:]):
            cycles = second["cycle"] - first["cycle"]
            if cycles < 1 or abs((second["ns"] - first["ns"]) - cycles * period) > period:
                print("FAIL window: clk_core does not run steadily from %.1f to %.1f ns" % (first["ns"], second["ns"]))
                return 1
            if cycles >= 1000 and second["aon"] <= first["aon"]:
                print("FAIL window: clk_aon stops from %.1f to %.1f ns" % (first["ns"], second["ns"]))
                return 1
        print("clocks: clk_core %d cycles and clk_aon %d edges from %.1f to %.1f ns" % (
            inside[-1]["cycle"] - inside[0]["cycle"], inside[-1]["aon"] - inside[0]["aon"], inside[0]["ns"], inside[-1]["ns"]))
    print("PASS window: [power] %.1f to %.1f ns (%.1f ns) lies inside the %s span" % (low, high, high - low, args.kind))
    return 0


def read_activity(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        found = FINISH.match(line)
        if found:
            return lines, (found.group(1), float(found.group(2)), int(found.group(3)))
    raise SystemExit("FAIL window: no finish line in %s" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    ranges = sub.add_parser("kernel", help="print the kernel's plusargs for the monitor")
    ranges.set_defaults(run=lambda a: print("+kernel_lo=%x +kernel_hi=%x" % kernel_range()) or 0)
    checking = sub.add_parser("check", help="check a configuration's window against a monitored run")
    checking.add_argument("--kind", choices=["workload", "standby"], required=True)
    checking.add_argument("--config", required=True, help="TOML file with the [power] window")
    checking.add_argument("--log", required=True, help="log of the monitored bench run")
    checking.add_argument("--activity-log", help="the sign-off run's own bench log (activity/run.log)")
    checking.add_argument("--design", required=True, help="design file of the grade, for its clk_core period")
    checking.add_argument("--reference", help="configuration of another grade whose window covers the same cycles")
    checking.add_argument("--reference-log", help="monitored run of the reference's grade")
    checking.add_argument("--reference-design", help="design file of the reference's grade")
    checking.set_defaults(run=check)
    deriving = sub.add_parser("derive", help="print the window that covers the reference window's cycles")
    deriving.add_argument("--kind", choices=["workload", "standby"], required=True)
    deriving.add_argument("--reference", required=True)
    deriving.add_argument("--reference-log", required=True)
    deriving.add_argument("--reference-design", required=True)
    deriving.add_argument("--log", required=True, help="monitored run of this grade")
    deriving.add_argument("--design", required=True, help="design file of this grade")
    deriving.set_defaults(run=derive)
    args = parser.parse_args()
    if getattr(args, "reference", None) and not (args.reference_design and args.reference_log):
        parser.error("--reference needs --reference-design and --reference-log")
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
