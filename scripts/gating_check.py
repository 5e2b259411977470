#!/usr/bin/env python3
"""Runs every bench run of design.json with the clock-gate assertions bound in and judges them.

The bench binary is built by make check-gating from the RTL, the locked bench and
tests/power/gating_checks.sv. A run passes when it ends in BENCH PASS with no error
and its GATECHK lines report no failure. The check fails on any failing run, on a
run whose GATECHK lines are missing, and when a core's gate never closed in any run,
since the assertions would then have judged nothing.
"""

import argparse
import json
import os
import re
import subprocess
import sys

CLOSED = re.compile(r"^GATECHK core (\d): gate closed at (\d+) of (\d+) edges$")
FAILURES = re.compile(r"^GATECHK failures (\d+)$")
AUX = re.compile(r"^GATECHK aux \S+: (\d+) reads compared, (\d+) differ$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()
    with open(args.design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    os.makedirs(args.logs, exist_ok=True)
    failed = False
    closed_total = [0, 0]
    aux_total = 0
    for plusargs in runs:
        name = plusargs.lstrip("+").replace(" +", ",")
        log = os.path.join(args.logs, name + ".log")
        with open(log, "w") as handle:
            status = subprocess.run([args.bench] + plusargs.split() + ["+period_ns=" + args.period],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
        lines = open(log).read().splitlines()
        closed = {}
        failures = None
        aux = []
        for line in lines:
            found = AUX.match(line)
            if found:
                aux.append((int(found.group(1)), int(found.group(2))))
            found = CLOSED.match(line)
            if found:
                closed[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
            found = FAILURES.match(line)
            if found:
                failures = int(found.group(1))
        passed = "BENCH PASS" in lines and not any(
            line.startswith(("BENCH FAIL", "%Error")) or "Assertion failed" in line for line in lines)
        errors = [line for line in lines if "GATECHK" in line and ("clock gate closed at" in line or "reads" in line and "free word" in line)]
        aux_failed = len(aux) != 2 or any(differ for _, differ in aux)
        if status != 0 or not passed or failures is None or len(closed) != 2 or failures != 0 or errors or aux_failed:
            failed = True
            print("FAIL gating %s: exit %d, bench %s, %s gate failures, aux %s (see %s)" % (
                name, status, "pass" if passed else "not passed", failures, aux, log))
            for line in errors[:5]:
                print("  " + line)
            continue
        for core in (0, 1):
            closed_total[core] += closed[core][0]
        aux_total += sum(count for count, _ in aux)
        print("pass %s: gate closed at %d / %d edges of core 0 and %d / %d of core 1; %d aux reads compared" % (
            name, closed[0][0], closed[0][1], closed[1][0], closed[1][1], sum(count for count, _ in aux)))
    for core in (0, 1):
        if closed_total[core] == 0:
            failed = True
            print("FAIL gating: core %d's gate never closed in any run, so nothing was judged" % core)
    if aux_total == 0:
        failed = True
        print("FAIL gating: no aux word was read in any run, so nothing was compared")
    if failed:
        sys.exit(1)
    print("PASS gating: %d runs, gates closed at %d and %d edges, %d aux reads compared, no assertion failed" % (
        len(runs), closed_total[0], closed_total[1], aux_total))


if __name__ == "__main__":
    main()
