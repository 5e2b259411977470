"""Captures of the branch group while a branch waits in EX.

Core 0 runs STALLED taken and STALLED not-taken branches, each one right behind
a load that waits in MEM for an older store to its word, so the branch resolves
and then stays in EX for several cycles. It then sets MARK at SIG0+0x100 (not compared) and
runs a long stretch of divides with no branch, which gives the testbench time
to read PREDICT[0] before the next capture of the branch group. Core 1 goes
straight to the end.
"""

from common import FINISH, HEADER, START

STALLED = 6
DIVIDES = 96


def source():
    lines = [HEADER, START, "hart0:", "    li s0, DATA0", "    li s1, SIG0", "    li a1, 0x1234", "    li a3, 0"]
    for index in range(STALLED):
        lines += ["    addi a1, a1, 1", "    sw a1, 0(s0)", "    lw a2, 0(s0)", "    beq zero, zero, 1f",
                  "    addi a1, a1, 0x100", "1:  add a3, a3, a2"]
        lines += ["    addi a1, a1, 1", "    sw a1, 0(s0)", "    lw a2, 0(s0)", "    bne zero, zero, 2f",
                  "    add a3, a3, a2", "2:  addi a3, a3, 1"]
    lines += ["    li t0, 1", "    sw t0, 0x100(s1)", "    li a4, 1000003", "    li a5, 7"]
    lines += ["    div a6, a4, a5"] * DIVIDES
    lines += ["    sw a3, 0(s1)", "    sw a6, 4(s1)", "    j finish", "hart1:", "    j finish", FINISH]
    lines += [".org SIG0 + 0x100", "    .unchecked 8"]
    return "\n".join(lines) + "\n"
