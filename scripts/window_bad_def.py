#!/usr/bin/env python3
"""Writes a copy of a layout DEF in which one delay line hangs on its canary's own output.

The input pins of the delay line of core 0's ALU bit 9 (the first delay cell and
the tap mux's direct input) move from the main flop's D net onto the net of the
canary flop's QN, so that canary's window turns negative. The window check must
fail on the copy (make check-window-selftest).
"""

import sys

LINE = r"core\[0\].u_core.u_canary_alu.g_bit\[9\].u_delay_line"
PINS = ["( %s.u_delay1_0 A )" % LINE, "( %s.u_mux1_0 A1 )" % LINE]
CANARY_QN = r"( core\[0\].u_core.u_canary_alu.canary_q\[9\]$_DFF_P_ QN )"


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    moved = 0
    canary_line = None
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if not in_nets or not line.lstrip().startswith("- "):
            continue
        for pin in PINS:
            if " " + pin in line:
                line = line.replace(" " + pin, "", 1)
                moved += 1
        lines[index] = line
        if CANARY_QN in line:
            canary_line = index
    if moved != len(PINS) or canary_line is None:
        sys.exit("window_bad_def: moved %d of %d pins, canary net %s" % (moved, len(PINS), "found" if canary_line is not None else "not found"))
    lines[canary_line] = lines[canary_line].replace(CANARY_QN, " ".join([CANARY_QN] + PINS), 1)
    open(target, "w").write("\n".join(lines))
    print("window_bad_def: %s on the net of %s" % (" ".join(PINS), CANARY_QN))


if __name__ == "__main__":
    main()
