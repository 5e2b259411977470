#!/usr/bin/env python3
"""Sorts the setup endpoints of scripts/path_report.tcl into the classes of the speed plan.

Each line of the table is slack (ps), startpoint, endpoint and "compare" for a path
through a canary compare. A path takes the
first class whose pattern matches; a line that cannot be read fails the script.
"""

import argparse
import re
import sys

# Class, pattern on the startpoint, pattern on the endpoint (None matches anything)
CLASSES = [
    ("compare reduction", "COMPARE", None),
    ("fabric port in", r"^fab_", None),
    ("fabric port out", None, r"^fab_"),
    ("crossbar return", r"u_bank\.(u_sram|r_hit|buf_data)|u_sram\.", None),
    ("crossbar request", None, r"u_xbar\.|u_bank\."),
    ("register-file gate enables", None, r"u_regfile\..*(gate|icg)"),
    ("counters", None, r"u_csr\.(mcycle|minstret)"),
    ("multiplier second cycle", r"u_multiplier\.", None),
    ("multiplier first cycle", None, r"u_multiplier\."),
    ("ALU and branch target", r"u_core\.(ex_|mem_result|wb_result|mul_result|wbreg_value)", r"u_fetch\.|mem_result_q|u_canary_branch"),
    ("fetch and repeat", r"u_fetch\.", None),
    ("fetch and repeat", None, r"u_fetch\."),
    ("load return and write-back", None, r"wbreg_value_q|u_canary_load"),
    ("ALU result", None, r"mem_result_q|u_canary_alu"),
    ("bypass and issue", None, r"u_core\.(ex_|div_owned)"),
    ("CSR and trap", None, r"u_csr\."),
    ("divider", None, r"u_divider\."),
    ("store buffer", None, r"u_store_buffer\."),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--examples", type=int, default=1)
    args = parser.parse_args()
    groups = {}
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[3] not in ("", "compare"):
                sys.exit("FAIL path classes: line %d of %s unread: %r" % (number, args.table, line))
            slack = float(fields[0])
            start = "COMPARE " + fields[1] if fields[3] == "compare" else fields[1]
            groups.setdefault(classify(start, fields[2]), []).append((slack, fields[1], fields[2]))
    if not groups:
        print("no endpoint under the bound")
        return
    print("%-30s %9s %10s" % ("class", "endpoints", "worst ps"))
    for name, paths in sorted(groups.items(), key=lambda item: min(p[0] for p in item[1])):
        paths.sort()
        print("%-30s %9d %10.1f" % (name, len(paths), paths[0][0]))
        for slack, start, end in paths[:args.examples]:
            print("    %.1f  %s -> %s" % (slack, start, end))


if __name__ == "__main__":
    main()
