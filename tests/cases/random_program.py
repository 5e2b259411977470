"""Random instruction streams, one for each core on its own data, with the
registers written to the signature after every block."""

import random

from common import FINISH, HEADER, START, TRAP_HANDLER

REGISTERS = ("a0", "a1", "a2", "a3", "a4", "a5", "t0", "t1", "t2", "s1")
ALU = ("add", "sub", "xor", "or", "and", "sll", "srl", "sra", "slt", "sltu")
ALU_IMMEDIATE = ("addi", "xori", "ori", "andi", "slti", "sltiu")
SHIFT_IMMEDIATE = ("slli", "srli", "srai")
MULTIPLY = ("mul", "mulh", "mulhsu", "mulhu")
DIVIDE = ("div", "divu", "rem", "remu")
LOADS = (("lb", 1), ("lbu", 1), ("lh", 2), ("lhu", 2), ("lw", 4))
STORES = (("sb", 1), ("sh", 2), ("sw", 4))
BRANCHES = ("beq", "bne", "blt", "bge", "bltu", "bgeu")
DATA_BYTES = 1024


def block(generator, count, labels):
    lines = []
    pending = []
    for _ in range(count):
        register = generator.choice
        kind = generator.random()
        target = register(REGISTERS)
        if kind < 0.30:
            lines.append("%s %s, %s, %s" % (register(ALU), target, register(REGISTERS), register(REGISTERS)))
        elif kind < 0.45:
            lines.append("%s %s, %s, %d" % (register(ALU_IMMEDIATE), target, register(REGISTERS),
                                            generator.randrange(-2048, 2048)))
        elif kind < 0.50:
            lines.append("%s %s, %s, %d" % (register(SHIFT_IMMEDIATE), target, register(REGISTERS),
                                            generator.randrange(32)))
        elif kind < 0.53:
            lines.append("lui %s, %d" % (target, generator.getrandbits(20)))
        elif kind < 0.63:
            lines.append("%s %s, %s, %s" % (register(MULTIPLY), target, register(REGISTERS), register(REGISTERS)))
        elif kind < 0.66:
            lines.append("%s %s, %s, %s" % (register(DIVIDE), target, register(REGISTERS), register(REGISTERS)))
        elif kind < 0.80:
            name, size = register(LOADS)
            lines.append("%s %s, %d(s0)" % (name, target, size * generator.randrange(DATA_BYTES // size)))
        elif kind < 0.92:
            name, size = register(STORES)
            lines.append("%s %s, %d(s0)" % (name, register(REGISTERS), size * generator.randrange(DATA_BYTES // size)))
        else:
            labels[0] += 1
            label = "r%d" % labels[0]
            lines.append("%s %s, %s, %s" % (register(BRANCHES), register(REGISTERS), register(REGISTERS), label))
            pending.append((generator.randrange(1, 4), label))
        still = []
        for distance, label in pending:
            if distance == 1:
                lines.append("%s:" % label)
            else:
                still.append((distance - 1, label))
        pending = still
    for _, label in pending:
        lines.append("%s:" % label)
    return ["    " + line if not line.endswith(":") else line for line in lines]


def source(seed=11, blocks=12, block_length=40):
    generator = random.Random(seed)
    compress = seed % 2 == 1
    labels = [0]
    lines = [HEADER, ".option rvc" if compress else ".option norvc", START]
    for hart in (0, 1):
        lines += ["hart%d:" % hart, "    la t0, trap_handler", "    csrw mtvec, t0",
                  "    li s0, %s" % ("DATA0" if hart == 0 else "DATA1"),
                  "    li sp, %s" % ("SIG0" if hart == 0 else "SIG1"),
                  "    li s10, %s + 0x700" % ("SIG0" if hart == 0 else "SIG1")]
        for register in REGISTERS:
            lines.append("    li %s, %d" % (register, generator.getrandbits(32) - (1 << 31)))
        for _ in range(blocks):
            lines += block(generator, block_length, labels)
            for index, register in enumerate(REGISTERS):
                lines.append("    sw %s, %d(sp)" % (register, 4 * index))
            lines.append("    addi sp, sp, %d" % (4 * len(REGISTERS)))
        lines.append("    j finish")
    lines += [TRAP_HANDLER, FINISH]
    for hart in (0, 1):
        lines.append(".org %s" % ("DATA0" if hart == 0 else "DATA1"))
        for _ in range(DATA_BYTES // 4):
            lines.append("    .word 0x%08x" % generator.getrandbits(32))
    return "\n".join(lines) + "\n"
