"""Load-to-use and peak issue rate.

Core 0 times chains of 8 and 40 dependent loads; the difference over 32 loads
is the load-to-use time. Both cores then time straight-line blocks of 32 and
288 independent ALU instructions, and an add followed by a jump, an ecall or
an ebreak, each timed up to the first instruction at its target. Every mcycle
difference is stored at SIGi+0x100 (not compared); the results of the blocks
are compared.
"""

import random

from common import FINISH, HEADER, START

CHAIN_BASE = 0x1800
CHAIN_STRIDE = 24
OPERATIONS = ("add", "sub", "xor", "or", "and", "sll", "srl", "slt")
REGISTERS = ("a1", "a2", "a3", "a4", "a5", "a6", "a7", "t0", "t1", "t2", "t3", "t4", "s2", "s3")


def straight_line(generator, count):
    lines = []
    for index in range(count):
        # x0 forms are plain ALU instructions and must issue like any other
        if index % 16 == 7:
            lines.append("    add zero, zero, zero")
            continue
        operation = generator.choice(OPERATIONS)
        target, first, second = (generator.choice(REGISTERS) for _ in range(3))
        if generator.random() < 0.3:
            lines.append("    addi %s, %s, %d" % (target, first, generator.randrange(-2048, 2048)))
        else:
            lines.append("    %s %s, %s, %s" % (operation, target, first, second))
    return lines


def timed(lines, body, record_register, offset):
    lines += ["    fence", "    csrr s4, mcycle"] + body + ["    csrr s5, mcycle", "    sub s5, s5, s4",
                                                           "    sw s5, %d(%s)" % (offset, record_register)]


# Resumes after the trapping instruction; the first instruction reads mcycle.
TIMED_TRAP = """
.align 3
timed_trap:
    csrr s5, mcycle
    csrr t6, mepc
    addi t6, t6, 4
    csrw mepc, t6
    mret
"""


def source(seed=5):
    generator = random.Random(seed)
    lines = [HEADER, START]
    for hart in (0, 1):
        lines.append("hart%d:" % hart)
        lines.append("    li s1, %s" % ("SIG0" if hart == 0 else "SIG1"))
        lines.append("    addi s6, s1, 0x100")
        for index, register in enumerate(REGISTERS):
            lines.append("    li %s, %d" % (register, generator.getrandbits(31) + hart))
        if hart == 0:
            lines += ["    li s0, %d" % CHAIN_BASE, "    li t0, 40", "    mv t1, s0",
                      "1:  addi t2, t1, %d" % CHAIN_STRIDE, "    sw t2, 0(t1)", "    mv t1, t2",
                      "    addi t0, t0, -1", "    bnez t0, 1b"]
            for offset, count in ((0, 8), (4, 40)):
                body = ["    mv a0, s0"] + ["    lw a0, 0(a0)"] * count + ["    add a1, a1, a0"]
                timed(lines, body, "s6", offset)
        for offset, count in ((8, 32), (12, 288)):
            lines.append(".align 3")
            timed(lines, straight_line(generator, count), "s6", offset)
        lines += ["    la t0, timed_trap", "    csrw mtvec, t0"]
        for offset, ending in ((16, "j 1f"), (20, "ecall"), (24, "ebreak")):
            lines += [".align 3", "    fence", "    csrr s4, mcycle", "    add a1, a1, a2", "    " + ending]
            if ending.startswith("j"):
                lines += [".align 3", "1:  csrr s5, mcycle"]
            lines += ["    sub s5, s5, s4", "    sw s5, %d(s6)" % offset]
        for index, register in enumerate(REGISTERS):
            lines.append("    sw %s, %d(s1)" % (register, 4 * index))
        lines.append("    j finish")
    lines += [TIMED_TRAP, FINISH]
    for hart in (0, 1):
        lines += [".org %s + 0x100" % ("SIG0" if hart == 0 else "SIG1"), "    .unchecked 32"]
    return "\n".join(lines) + "\n"
