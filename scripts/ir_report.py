#!/usr/bin/env python3
"""Static IR drop of VDD and VSS at the workload's power and at 1.25 times it, from the sign-off run's node voltages."""

import argparse
import csv
import os
import sys


def read_nodes(path):
    if not os.path.isfile(path):
        sys.exit("FAIL ir: missing " + path)
    nodes = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit("FAIL ir: %s has no column %s" % (path, field))
        for row in reader:
            try:
                nodes.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                sys.exit("FAIL ir: unreadable line in %s: %s" % (path, row))
    if not nodes:
        sys.exit("FAIL ir: no nodes in " + path)
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's output folder")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--bins", type=int, default=4)
    arguments = parser.parse_args()

    failed = False
    for net in ("VDD", "VSS"):
        nodes = read_nodes(os.path.join(arguments.run, "ir", net + ".voltage.csv"))
        if net == "VDD":
            drops = [(arguments.supply - voltage, name, x, y) for name, x, y, voltage in nodes]
        else:
            drops = [(voltage, name, x, y) for name, x, y, voltage in nodes]
        worst, name, x, y = max(drops)
        if worst < 0 or worst > arguments.supply:
            sys.exit("FAIL ir: %s drop of %.4f V is outside the supply" % (net, worst))
        base_pct = 100 * worst / arguments.supply
        scaled_pct = base_pct * arguments.scale
        print("ir: %s worst drop %.2f mV (%.2f%%) at %s (%.1f, %.1f) um" % (net, 1000 * worst, base_pct, name, x, y))
        print("ir: %s at %.2f times the workload's power %.2f mV (%.2f%%), limit %.1f%%"
              % (net, arguments.scale, 1000 * worst * arguments.scale, scaled_pct, arguments.limit_pct))

        # Worst drop by region of the die
        width = max(node[1] for node in nodes)
        height = max(node[2] for node in nodes)
        grid = {}
        for drop, _, node_x, node_y in drops:
            column = min(arguments.bins - 1, int(arguments.bins * node_x / width))
            row = min(arguments.bins - 1, int(arguments.bins * node_y / height))
            grid[(column, row)] = max(grid.get((column, row), 0.0), drop)
        for row in reversed(range(arguments.bins)):
            cells = " ".join("%5.1f" % (1000 * grid.get((column, row), 0.0)) for column in range(arguments.bins))
            print("ir: %s mV by region, row %d (north first): %s" % (net, row, cells))

        if scaled_pct > arguments.limit_pct:
            print("FAIL ir: %s drop at %.2f times power is %.2f%%, above %.1f%%" % (net, arguments.scale, scaled_pct, arguments.limit_pct))
            failed = True
    if failed:
        sys.exit(1)
    print("PASS ir: both nets within %.1f%% at %.2f times the workload's power" % (arguments.limit_pct, arguments.scale))


if __name__ == "__main__":
    main()
