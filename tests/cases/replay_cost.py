"""Cost of one replay in straight-line code.

Each core times two equal blocks of ALU instructions, A and B, and stores both
mcycle differences at SIGi+0x100 (not compared). The testbench forces the
INJECT_CAPTURE-th ALU capture after the core starts, which falls in the middle
of block B, so B takes A's time plus one replay.
"""

import random

from common import FINISH, HEADER, START
from latency import REGISTERS, straight_line

BLOCK = 96


def source(seed=7):
    generator = random.Random(seed)
    lines = [HEADER, START]
    for hart in (0, 1):
        lines.append("hart%d:" % hart)
        lines.append("    li s1, %s" % ("SIG0" if hart == 0 else "SIG1"))
        lines.append("    addi s6, s1, 0x100")
        for register in REGISTERS:
            lines.append("    li %s, %d" % (register, generator.getrandbits(11) + hart))
        for offset in (0, 4):
            lines += [".align 3", "    fence", "    csrr s4, mcycle"]
            lines += straight_line(generator, BLOCK)
            lines += ["    csrr s5, mcycle", "    sub s5, s5, s4", "    sw s5, %d(s6)" % offset]
        for index, register in enumerate(REGISTERS):
            lines.append("    sw %s, %d(s1)" % (register, 4 * index))
        lines.append("    j finish")
    lines.append(FINISH)
    for hart in (0, 1):
        lines += [".org %s + 0x100" % ("SIG0" if hart == 0 else "SIG1"), "    .unchecked 8"]
    return "\n".join(lines) + "\n"
