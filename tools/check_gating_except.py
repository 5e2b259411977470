#!/usr/bin/env python3
"""Every pattern of the synthesis script's clock-gating exception list names registers.

Reads the -except list of set_clock_gating in tools/synth.tcl and the synthesized netlist, and
counts for each pattern the flip-flop instances whose name matches it (a glob on the full
instance name, as the synthesis script reads it). It fails on a pattern that matches no
register, and on a script or netlist that it cannot read. It also reports, for each pattern,
how many matched registers sit behind a clock gate that synthesis inferred (a cell named
clockgate$...), which must be none: such a register is gated against the list.

Usage: check_gating_except.py SYNTH_TCL NETLIST
"""

import fnmatch
import re
import sys

FLOP = re.compile(r"^\s*((?:S?DFF|DHL|DLL|ASYNC_DFF)\w*)\s+(\\\S+|\S+)\s*\(")
INST = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(text):
    print("FAIL gating exceptions: " + text)
    sys.exit(1)


def except_patterns(path):
    text = open(path).read()
    match = re.search(r"set_clock_gating\b[^\n]*(?:\\\n[^\n]*)*?-except\s+\{([^}]*)\}", text)
    if not match:
        fail("no set_clock_gating -except list in " + path)
    patterns = match.group(1).split()
    if not patterns:
        fail("the -except list in %s is empty" % path)
    return patterns


def read_netlist(path):
    """Flop name -> clock net, and inferred gate output net -> gate name."""
    flops = {}
    gates = {}
    current = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if current is None:
                head = INST.match(line)
                if head and head.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (head.group(1), head.group(2).lstrip("\\"))
                    pins = {}
                else:
                    continue
            for pin, net in PIN.findall(line):
                pins[pin] = net.strip().lstrip("\\").strip()
            if ");" in line:
                cell, name = current
                if FLOP.match("  %s %s (" % (cell, name)):
                    flops[name] = pins.get("CLK", "")
                elif cell.startswith("ICG") and name.startswith("clockgate$"):
                    gates[pins.get("GCLK", "")] = name
                current = None
    if not flops:
        fail("no flip-flop read from " + path)
    return flops, gates


def main():
    if len(sys.argv) != 3:
        fail("usage: check_gating_except.py SYNTH_TCL NETLIST")
    patterns = except_patterns(sys.argv[1])
    flops, gates = read_netlist(sys.argv[2])
    failed = False
    for pattern in patterns:
        names = [name for name in flops if fnmatch.fnmatchcase(name, pattern)]
        gated = [name for name in names if flops[name] in gates]
        verdict = "ok"
        if not names:
            verdict = "FAIL matches no register"
            failed = True
        elif gated:
            verdict = "FAIL %d behind an inferred gate, e.g. %s" % (len(gated), gated[0])
            failed = True
        print("gating exception %-28s %5d registers, %d behind an inferred gate: %s"
              % (pattern, len(names), len(gated), verdict))
    if failed:
        fail("a pattern of the -except list matches no register or a gated one (%s, %s)"
             % (sys.argv[1], sys.argv[2]))
    print("PASS gating exceptions: %d patterns each name ungated registers of %s (%d flops, %d inferred gates)"
          % (len(patterns), sys.argv[2], len(flops), len(gates)))


if __name__ == "__main__":
    main()
