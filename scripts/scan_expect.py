#!/usr/bin/env python3
"""Expected scan chain lengths of a netlist, for the scan shift testbench."""

import argparse
import re
import sys

CHAIN_COUNT = 16
SCAN_FLOP = re.compile(r"^\s*SDFH\w*_ASAP7_75t_\w+\s+(\S+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL scan: {error}")
        return 1
    for port in ("scan_in", "scan_out"):
        if not re.search(rf"^\s*(input|output)\s+\[{CHAIN_COUNT - 1}:0\]\s+{port}\s*;", text, re.M):
            print(f"FAIL scan: {arguments.netlist} has no {CHAIN_COUNT}-bit port {port}")
            return 1
    # Spare flops are not on the chains.
    total = sum(1 for name in SCAN_FLOP.findall(text) if not name.lstrip("\\").startswith("spare_"))
    if total < CHAIN_COUNT:
        print(f"FAIL scan: {total} scan flops in {arguments.netlist}")
        return 1

    # The flops are dealt out by x in stripes of total/16, as the stitching does.
    lengths = [(chain + 1) * total // CHAIN_COUNT - chain * total // CHAIN_COUNT for chain in range(CHAIN_COUNT)]
    with open(arguments.output, "w") as handle:
        for length in lengths:
            handle.write(f"{length * 2 + length % 2:05x}\n")
    print(f"scan: {total} scan flops, chains of {min(lengths)} to {max(lengths)} expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
