"""Directed instruction tests, split over the two cores.

Core 0 runs the dependency distances, the store-to-load cases, system
instructions and fetches above the memory, core 1 the load and store sizes,
multiply and divide, CSRs, traps, branches and compressed code.
"""

import random

from common import DATA_BASE, FINISH, HEADER, SIGNATURE_BYTES, START, TRAP_HANDLER, Signature

TRAP_LOG_BYTES = 0x300
MASK32 = 0xFFFFFFFF


def hex32(value):
    return "0x%08x" % (value & MASK32)


class Part:
    def __init__(self, hart, generator, data_base=None, data_bytes=None):
        self.hart = hart
        self.random = generator
        self.lines = []
        self.data = {}
        self.data_base = DATA_BASE[hart] if data_base is None else data_base
        self.data_bytes = (0x800, 0x400)[hart] if data_bytes is None else data_bytes
        self.data_next = 0
        limit = SIGNATURE_BYTES[hart] - TRAP_LOG_BYTES
        self.signature = Signature(self.lines, limit)
        self.trap_log = (0x3000, 0x3800)[hart] + limit
        self.label_count = 0

    def emit(self, *lines):
        for line in lines:
            self.lines.append("    " + line)

    def label(self):
        self.label_count += 1
        return "h%d_l%d" % (self.hart, self.label_count)

    def slot(self, value):
        """Allocate an initialised 64-bit data word; return its offset from s9."""
        offset = self.data_next
        self.data_next += 8
        if self.data_next > self.data_bytes:
            raise ValueError("data area overflow")
        self.data[offset] = value
        return offset

    def sig(self, register):
        self.signature.store(register)

    def fillers(self, count):
        choices = ["addi t0, t0, 3", "xor t1, t1, t2", "slli t3, t4, 1", "add t4, t4, t0", "ori t2, t2, 5",
                   "sub t1, t1, t3"]
        for index in range(count):
            self.emit(choices[(index + self.label_count) % len(choices)])

    def prologue(self):
        self.lines.append("hart%d:" % self.hart)
        self.emit("la t0, trap_handler", "csrw mtvec, t0",
                  "li sp, %s" % ("SIG0" if self.hart == 0 else "SIG1"),
                  "li s10, %s" % hex32(self.trap_log),
                  "li s9, %s" % hex32(self.data_base),
                  "li t0, 0x135", "li t1, 0x2468", "li t2, 0x11", "li t3, 0x7", "li t4, 0x1000")

    def epilogue(self):
        self.emit("csrr a0, minstret")
        for register in ["a0", "a1", "a2", "a3", "a4", "a5", "a6", "a7", "t0", "t1", "t2", "t3", "t4",
                         "s0", "s1", "s2", "s3", "s4", "s5", "s6", "s7", "s8", "ra"]:
            self.sig(register)
        self.emit("j finish")

    def data_lines(self):
        lines = [".org %s" % hex32(self.data_base)]
        for offset in range(0, self.data_next, 8):
            value = self.data.get(offset, 0)
            lines.append("    .word %s, %s" % (hex32(value), hex32(value >> 32)))
        return lines


# core 0

CONSUMERS = ("rs1", "rs2", "mul", "store", "branch", "address")


def dependencies(part):
    """One producer feeds six consumers at distances 1 to 6; the order rotates so
    that every consumer kind meets every distance."""
    rng = part.random
    for producer in ("alu", "mul", "load", "loadbyte", "div", "lui"):
        rotations = range(len(CONSUMERS)) if producer in ("alu", "mul", "load") else range(0, 6, 2)
        for rotation in rotations:
            order = CONSUMERS[rotation:] + CONSUMERS[:rotation]
            target_offset = part.slot(rng.getrandbits(64))
            target = part.data_base + target_offset
            if producer == "alu":
                first = rng.getrandbits(11)
                part.emit("li a1, %s" % hex32(target - first), "addi a1, a1, %d" % first, "li a2, 0",
                          "add a0, a1, a2")
            elif producer == "lui":
                target = part.data_base & 0xFFFFF000
                part.emit("lui a0, %s" % hex(target >> 12))
            elif producer == "mul":
                factor = 8 if target % 8 == 0 else 4
                part.emit("li a1, %d" % factor, "li a2, %s" % hex32(target // factor), "mul a0, a1, a2")
            elif producer == "div":
                divisor = rng.randrange(3, 200)
                part.emit("li a1, %s" % hex32(target * divisor + divisor - 1), "li a2, %d" % divisor,
                          "divu a0, a1, a2")
            elif producer == "load":
                pointer = part.slot(target | (rng.getrandbits(32) << 32))
                part.emit("lw a0, %d(s9)" % pointer)
            else:
                pointer = part.slot(rng.getrandbits(64))
                target = part.data[pointer] & 0xFF
                part.emit("lbu a0, %d(s9)" % pointer)
            store_slot = part.slot(0)
            taken = rng.randrange(2)
            for consumer in order:
                if consumer == "rs1":
                    part.emit("add s1, a0, t4")
                elif consumer == "rs2":
                    part.emit("sub s2, t3, a0")
                elif consumer == "mul":
                    part.emit("mul s3, t1, a0")
                elif consumer == "store":
                    part.emit("sw a0, %d(s9)" % store_slot)
                elif consumer == "address":
                    if producer == "loadbyte":
                        part.emit("add s4, s9, a0")
                    else:
                        part.emit("lw s4, 0(a0)")
                else:
                    skip = part.label()
                    part.emit("li s5, %s" % hex32(target if taken else target ^ 0x100),
                              "beq a0, s5, %s" % skip, "addi s5, s5, 1")
                    part.lines.append("%s:" % skip)
            part.emit("lw s6, %d(s9)" % store_slot)
            for register in ("s1", "s2", "s3", "s4", "s5", "s6"):
                part.sig(register)


def store_then_load(part):
    rng = part.random
    for register in range(2, 6):
        part.emit("li s%d, %s" % (register, hex32(rng.getrandbits(32))))
    for store, store_size in (("sb", 1), ("sh", 2), ("sw", 4)):
        for load, load_size in (("lbu", 1), ("lh", 2), ("lw", 4), ("lb", 1)):
            for distance in range(1, 5):
                for placement in (("same", "other")[(distance + store_size) % 2],):
                    base = part.slot(rng.getrandbits(64))
                    store_offset = base + store_size * rng.randrange(8 // store_size)
                    if placement == "same":
                        load_offset = store_offset - store_offset % load_size
                    else:
                        half = 4 if (store_offset - base) < 4 else 0
                        load_offset = base + half + load_size * rng.randrange(4 // load_size)
                    part.emit("%s s%d, %d(s9)" % (store, 1 + distance, store_offset))
                    part.fillers(distance - 1)
                    part.emit("%s a3, %d(s9)" % (load, load_offset))
                    part.sig("a3")
    # two stores into one word, then a load of both halves
    for distance in range(1, 4):
        base = part.slot(rng.getrandbits(64))
        part.emit("li a1, %s" % hex32(rng.getrandbits(32)), "li a2, %s" % hex32(rng.getrandbits(32)),
                  "sb a1, %d(s9)" % (base + 1), "sh a2, %d(s9)" % (base + 6))
        part.fillers(distance - 1)
        part.emit("lw a3, %d(s9)" % base, "lw a4, %d(s9)" % (base + 4))
        part.sig("a3")
        part.sig("a4")
    # load, store, load to one word back to back
    base = part.slot(0x0123456789ABCDEF)
    part.emit("lw a3, %d(s9)" % base, "addi a3, a3, 1", "sw a3, %d(s9)" % base, "lw a4, %d(s9)" % base,
              "addi a4, a4, 1", "sw a4, %d(s9)" % (base + 4), "lw a5, %d(s9)" % (base + 4))
    part.sig("a5")


def system_and_fetch(part):
    """Environment calls and breakpoints, then a fetch from each address bit
    above the memory on its own."""
    part.emit("ecall", "ebreak", "c.ebreak")
    walk = part.label()
    part.emit("li a1, 0x4000")
    part.lines.append("%s:" % walk)
    part.emit("jalr ra, 0(a1)", "slli a1, a1, 1", "bnez a1, %s" % walk)
    part.emit("csrr a3, minstret")
    part.sig("a3")


# core 1

def loads_and_stores(part):
    rng = part.random
    pattern = part.slot(0x8091A2B3C4D5E6F7)
    for load, size in (("lb", 1), ("lbu", 1), ("lh", 2), ("lhu", 2), ("lw", 4)):
        for offset in range(0, 8, size):
            part.emit("%s a3, %d(s9)" % (load, pattern + offset))
            part.sig("a3")
    for fill, value in ((0xFFFFFFFFFFFFFFFF, "zero"), (0x5A5A5A5AA5A5A5A5, "a2")):
        part.emit("li a2, -1")
        for store, size in (("sb", 1), ("sh", 2), ("sw", 4)):
            for offset in range(0, 8, size):
                slot = part.slot(fill)
                part.emit("%s %s, %d(s9)" % (store, value, slot + offset))
    # writes to x0 are dropped
    part.emit("lw zero, %d(s9)" % pattern, "addi zero, zero, 5", "add a3, zero, zero")
    part.sig("a3")
    # stack pointer forms, on the signature pointer
    part.emit("li a2, 0x7788", "c.swsp a2, 252(sp)", "c.lwsp a3, 252(sp)", "c.lwsp a4, 248(sp)")
    part.sig("a3")
    part.sig("a4")


def multiply_divide(part):
    values = (0, 1, 7, 0xFFFFFFF9, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x9ABCDEF0)
    for index, value in enumerate(values):
        part.emit("li s%d, %s" % (index, hex32(value)))
    for operation in ("mul", "mulh", "mulhsu", "mulhu"):
        for first, second in ((4, 4), (5, 5), (6, 6), (5, 6), (7, 2), (3, 7), (6, 4)):
            part.emit("%s a3, s%d, s%d" % (operation, first, second))
            part.sig("a3")
    pairs = ((2, 1), (3, 1), (2, 3), (3, 3), (0, 2), (2, 0), (3, 0), (5, 6), (5, 1), (6, 6), (7, 2), (1, 5),
             (4, 4), (7, 3))
    for operation in ("div", "divu", "rem", "remu"):
        for first, second in pairs:
            part.emit("%s a3, s%d, s%d" % (operation, first, second))
            part.sig("a3")
    # divider results feeding the multiplier, the divider and a store
    part.emit("li a1, 1000000", "li a2, 7", "div a3, a1, a2", "div a4, a3, a2", "mul a5, a4, a3",
              "remu a6, a5, a2", "sw a6, 0(s9)", "lw a7, 0(s9)", "add a7, a7, a4")
    for register in ("a3", "a4", "a5", "a6", "a7"):
        part.sig(register)
    for index in range(3, 8):
        part.emit("mul a3, s%d, s%d" % (index, index), "mulhu a4, s%d, a3" % index, "add a5, a3, a4")
        part.sig("a5")


def csrs(part):
    part.emit("li a1, 0x12345678", "csrrw a2, mscratch, a1", "csrr a3, mscratch",
              "li a4, 0x0F0F0000", "csrrs a5, mscratch, a4", "csrrc a6, mscratch, a1",
              "csrrwi a7, mscratch, 21", "csrrsi s0, mscratch, 10", "csrrci s1, mscratch, 5", "csrr s2, mscratch")
    for register in ("a2", "a3", "a5", "a6", "a7", "s0", "s1", "s2"):
        part.sig(register)
    part.emit("csrr s3, mtvec", "li a1, 0x00001237", "csrw mtvec, a1", "csrr a3, mtvec", "csrw mtvec, s3")
    part.sig("a3")
    part.emit("li a1, 0x00002345", "csrw mepc, a1", "csrr a3, mepc")
    part.sig("a3")
    part.emit("li a1, -1", "csrrw a3, mie, a1", "csrr a4, mie", "csrw mie, zero", "csrr a5, mie")
    for register in ("a3", "a4", "a5"):
        part.sig(register)
    part.emit("csrrw a3, mstatus, a1", "csrr a4, mstatus", "csrw mstatus, zero", "csrr a5, mstatus")
    for register in ("a3", "a4", "a5"):
        part.sig(register)
    part.emit("li a1, 0x8000000B", "csrw mcause, a1", "csrr a3, mcause", "li a1, 2", "csrw mcause, a1",
              "csrr a4, mcause")
    part.sig("a3")
    part.sig("a4")
    part.emit("csrr a3, misa", "csrr a4, mhartid", "csrr a5, mip", "csrr a6, mtval", "li a1, 0x55",
              "csrw mtval, a1", "csrr a7, mtval", "csrr s0, mcycleh", "csrr s1, minstreth")
    for register in ("a3", "a4", "a5", "a6", "a7", "s0", "s1"):
        part.sig(register)
    part.emit("csrr a3, minstret", "addi a1, a1, 1", "addi a1, a1, 1", "nop", "c.nop", "csrr a4, minstret",
              "sub a5, a4, a3")
    part.sig("a5")
    part.emit("csrr a3, mcycle", "csrr a4, mcycle", "sltu a5, a3, a4")
    part.sig("a5")


def machine_status(part):
    # MPP holds M alone
    part.emit("li a0, 0x1800", "csrrs x0, mstatus, a0", "csrr a1, mstatus", "csrw mstatus, x0", "csrr a2, mstatus",
              "li a0, -1", "csrw mstatus, a0", "csrr a3, mstatus", "csrw mstatus, x0")
    for register in ("a1", "a2", "a3"):
        part.sig(register)
    # identity, configuration pointer and the registers that read 0
    part.emit("li a0, 0xbad0")
    for address in (0xF11, 0xF12, 0xF13, 0xF15, 0x310, 0xB03, 0xB9F, 0x323, 0x33F, 0x3A0, 0x3EF):
        part.emit("mv a1, a0", "csrr a1, 0x%03X" % address)
        part.sig("a1")
    part.emit("li a1, -1", "csrw 0x310, a1", "csrw 0xB03, a1", "csrw 0x33F, a1", "csrw 0x3B0, a1",
              "csrr a2, 0x310", "csrr a3, 0xB03", "csrr a4, 0x33F", "csrr a5, 0x3B0")
    for register in ("a2", "a3", "a4", "a5"):
        part.sig(register)


def traps(part):
    rng = part.random
    part.emit("csrsi mstatus, 8")
    part.emit("ecall", "ebreak", "c.ebreak")
    part.emit(".half 0x0000")
    part.emit(".word 0xFFFFFFFF", ".word 0x0000000B")
    part.emit("csrr a3, cycle", "csrr a3, 0x7C0", "csrrw a3, mhartid, zero")
    part.emit("csrw 0xF11, zero", "csrrs a3, 0xF12, a1", "csrrwi a3, 0xF13, 1", "csrw 0xF15, zero")
    part.emit("csrr a3, 0x302", "csrr a3, 0x306", "csrr a3, 0x320", "csrr a3, 0x321", "csrr a3, 0x3F0",
              "csrr a3, 0xB20", "csrr a3, 0xF10", "csrr a3, 0xF16")
    base = part.slot(0x1122334455667788)
    part.emit("lh a3, %d(s9)" % (base + 1), "lw a3, %d(s9)" % (base + 2), "lhu a3, %d(s9)" % (base + 7))
    part.emit("sh a3, %d(s9)" % (base + 3), "sw a3, %d(s9)" % (base + 6))
    part.emit("li a1, 0x4000", "lw a3, 0(a1)", "sb a3, 0(a1)", "li a1, -1", "lbu a3, 0(a1)",
              "li a1, 0x3FF8", "lw a3, 8(a1)")
    # nothing on the wrong path may trap
    over = part.label()
    part.emit("j %s" % over, ".word 0x00000000", "ecall")
    part.lines.append("%s:" % over)
    skip = part.label()
    part.emit("li a1, 0x4000", "beq a1, a1, %s" % skip, "lw a3, 0(a1)", "ecall")
    part.lines.append("%s:" % skip)
    # a store right before a trap commits, a multiply in flight completes
    slot = part.slot(0)
    part.emit("li a2, 0x0BADF00D", "sw a2, %d(s9)" % slot, "ecall", "lw a3, %d(s9)" % slot)
    part.sig("a3")
    part.emit("li a1, 12345", "mul a4, a1, a1", "ebreak", "add a5, a4, a1")
    part.sig("a5")
    part.emit("li a1, 99", "div a4, a1, a1", "ecall", "add a5, a4, a1")
    part.sig("a5")
    # fetch fault from the top address bit, returning through ra
    part.emit("li a1, 0x80004000", "jalr ra, 0(a1)")
    part.emit("csrr a3, mstatus")
    part.sig("a3")
    part.emit("csrci mstatus, 8", "ecall", "csrr a3, mstatus")
    part.sig("a3")
    part.emit("csrr a3, minstret", "ecall", "csrr a4, minstret", "sub a5, a4, a3")
    part.sig("a5")


def branches(part):
    values = (0, 1, 0x80000000, 0xFFFFFFFF)
    for index, value in enumerate(values):
        part.emit("li s%d, %s" % (index, hex32(value)))
    for branch in ("beq", "bne", "blt", "bge", "bltu", "bgeu"):
        part.emit("li a3, 0")
        bit = 0
        for first in range(4):
            for second in range(4):
                taken = part.label()
                part.emit("%s s%d, s%d, %s" % (branch, first, second, taken), "ori a3, a3, %d" % (1 << (bit % 11)))
                part.lines.append("%s:" % taken)
                if bit % 11 == 10:
                    part.sig("a3")
                    part.emit("li a3, 0")
                bit += 1
        part.sig("a3")
    # link values and auipc
    target = part.label()
    back = part.label()
    part.lines.append("%s:" % back)
    part.emit("auipc a3, 0", "jal a4, %s" % target, "nop")
    part.lines.append("%s:" % target)
    part.emit("sub a4, a4, a3", "la a5, %s" % back, "sub a5, a5, a3", "auipc a6, 1", "sub a6, a6, a3")
    for register in ("a4", "a5", "a6"):
        part.sig(register)
    after = part.label()
    part.emit("la a1, %s" % after, "jalr a2, 1(a1)")
    part.lines.append("%s:" % after)
    part.emit("sub a2, a2, a1")
    part.sig("a2")
    # shifts and comparisons at their edges
    part.emit("li a1, 0x80000F01", "li s4, 31", "li s5, 37")
    for operation in ("sll", "srl", "sra"):
        for amount in ("zero", "s1", "s4", "s5"):
            part.emit("%s a3, a1, %s" % (operation, amount))
            part.sig("a3")
        for amount in (0, 17, 31):
            part.emit("%si a4, a1, %d" % (operation, amount))
            part.sig("a4")
    for operation in ("slt", "sltu"):
        for first, second in ((0, 1), (1, 0), (2, 1), (1, 2), (3, 3), (3, 0)):
            part.emit("%s a3, s%d, s%d" % (operation, first, second))
            part.sig("a3")
    part.emit("li a1, -1", "slti a3, a1, 0", "sltiu a4, a1, -1", "sltiu a5, zero, -1", "xori a6, a1, 0x555",
              "fence", "fence.i", "wfi", "andi a7, a1, -16", "ori s0, zero, -2048")
    for register in ("a3", "a4", "a5", "a6", "a7", "s0"):
        part.sig(register)


def compressed(part):
    rng = part.random
    base = part.slot(rng.getrandbits(64))
    part.emit("addi s0, s9, %d" % base, "li s1, 0x5A", "li a0, 0x12", "li a1, -3")
    for _ in range(3):
        part.emit("add a0, a0, a1", "sub a1, a1, s1", "xor s1, s1, a0", "or a0, a0, s1", "and a1, a1, a0",
                  "slli a0, a0, 3", "srli s1, s1, 1", "srai a1, a1, 2", "andi a0, a0, -9", "addi a1, a1, 17",
                  "sw a0, 0(s0)", "lw a2, 4(s0)", "sw a1, 4(s0)", "lw a3, 0(s0)", "add a2, a2, a3",
                  "lui a4, 0x1F", "addi a4, a4, 7", "mv a5, a4", "add a5, a5, a2")
        part.sig("a5")
        part.sig("a2")
    # jumps and branches in 16-bit form, 32-bit forms at every halfword alignment
    link = part.label()
    part.emit("la a6, %s" % link)
    part.emit("c.jal %s" % link)
    part.emit("addi a0, a0, 1")
    part.lines.append("%s:" % link)
    part.emit("sub a7, ra, a6")
    part.sig("a7")
    for shift in range(4):
        part.emit("c.nop" if shift % 2 else "nop", "li a2, %s" % hex32(0x10203040 + shift),
                  "addi a2, a2, 1000", "mulhu a3, a2, a2", "add a3, a3, a2")
        part.sig("a3")
    end = part.label()
    part.emit("li a0, 3")
    loop = part.label()
    part.lines.append("%s:" % loop)
    part.emit("c.addi a0, -1", "c.bnez a0, %s" % loop, "c.beqz a0, %s" % end, "c.li a0, 9")
    part.lines.append("%s:" % end)
    part.sig("a0")
    part.emit("la a1, 1f", "c.jalr a1", "c.j 2f")
    part.lines.append("1:")
    part.emit("c.mv a2, ra", "c.jr ra")
    part.lines.append("2:")
    part.emit("sub a2, a2, a1")
    part.sig("a2")
    part.emit("c.addi16sp sp, -32", "c.addi4spn a3, sp, 36", "sub a3, a3, sp", "c.addi16sp sp, 32", "c.lui a4, 0x1",
              "c.srli a4, 2")
    part.sig("a3")
    part.sig("a4")


def source(seed=1):
    generator = random.Random(seed)
    # The code runs past DATA0, so both data areas sit higher
    core0 = Part(0, generator, data_base=0x1900, data_bytes=0x400)
    core1 = Part(1, generator, data_base=0x1D00, data_bytes=0x280)
    core0.prologue()
    core0.lines.append(".option norvc")
    dependencies(core0)
    core0.lines.append(".option rvc")
    store_then_load(core0)
    system_and_fetch(core0)
    machine_status(core0)
    core0.epilogue()
    core1.prologue()
    loads_and_stores(core1)
    multiply_divide(core1)
    csrs(core1)
    traps(core1)
    branches(core1)
    compressed(core1)
    core1.epilogue()
    text = [HEADER, ".option rvc", START] + core0.lines + core1.lines + [TRAP_HANDLER, FINISH]
    text += core0.data_lines() + core1.data_lines()
    return "\n".join(text) + "\n"
