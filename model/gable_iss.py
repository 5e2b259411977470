#!/usr/bin/env python3
"""Instruction-set model of the Gable-MCU cluster: RV32IMC harts on one 16 KB memory."""

import argparse
import sys

MEMORY_BYTES = 0x4000
MASK32 = 0xFFFFFFFF

CAUSE_FETCH_FAULT = 1
CAUSE_ILLEGAL = 2
CAUSE_BREAKPOINT = 3
CAUSE_LOAD_MISALIGNED = 4
CAUSE_LOAD_FAULT = 5
CAUSE_STORE_MISALIGNED = 6
CAUSE_STORE_FAULT = 7
CAUSE_ECALL = 11
CAUSE_EXTERNAL = 0x8000000B

MSTATUS_MIE = 1 << 3
MSTATUS_MPIE = 1 << 7
MSTATUS_MPP = 3 << 11
MIE_MEIE = 1 << 11
MISA_VALUE = 0x40001104

# mstatush, the identity and configuration pointer, the event counters and
# selectors, and the PMP registers: present, read 0, writes ignored
READ_ZERO_CSRS = frozenset(
    [0x310, 0xF11, 0xF12, 0xF13, 0xF15]
    + list(range(0xB03, 0xB20)) + list(range(0xB83, 0xBA0))
    + list(range(0x323, 0x340)) + list(range(0x3A0, 0x3F0)))


def signed(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Trap(Exception):
    def __init__(self, cause):
        super().__init__(cause)
        self.cause = cause


class Memory:
    def __init__(self):
        self.data = bytearray(MEMORY_BYTES)

    def load_image(self, image):
        for address, byte in image.items():
            self.data[address] = byte

    def read(self, address, size):
        return int.from_bytes(self.data[address:address + size], "little")

    def write(self, address, size, value):
        self.data[address:address + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")

    def words64(self):
        return [int.from_bytes(self.data[8 * i:8 * i + 8], "little") for i in range(MEMORY_BYTES // 8)]


def expand_compressed(half):
    """Return the 32-bit equivalent of a 16-bit instruction, or None when illegal."""
    quadrant = half & 3
    funct3 = (half >> 13) & 7

    def bits(high, low):
        return (half >> low) & ((1 << (high - low + 1)) - 1)

    rd_prime = bits(4, 2) + 8
    rs1_prime = bits(9, 7) + 8
    rd = bits(11, 7)
    rs2 = bits(6, 2)

    def i_type(opcode, rd_, funct3_, rs1_, imm):
        return ((imm & 0xFFF) << 20) | (rs1_ << 15) | (funct3_ << 12) | (rd_ << 7) | opcode

    def r_type(funct7, rs2_, rs1_, funct3_, rd_):
        return (funct7 << 25) | (rs2_ << 20) | (rs1_ << 15) | (funct3_ << 12) | (rd_ << 7) | 0x33

    def s_type(funct3_, rs1_, rs2_, imm):
        return (((imm >> 5) & 0x7F) << 25) | (rs2_ << 20) | (rs1_ << 15) | (funct3_ << 12) | ((imm & 0x1F) << 7) | 0x23

    def b_type(funct3_, rs1_, offset):
        imm = offset & 0x1FFF
        return ((((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs1_ << 15) | (funct3_ << 12)
                | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | 0x63)

    def j_type(rd_, offset):
        imm = offset & 0x1FFFFF
        return ((((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20)
                | (((imm >> 12) & 0xFF) << 12) | (rd_ << 7) | 0x6F)

    if half == 0:
        return None
    if quadrant == 0:
        if funct3 == 0:
            imm = (bits(10, 7) << 6) | (bits(12, 11) << 4) | (bits(5, 5) << 3) | (bits(6, 6) << 2)
            if imm == 0:
                return None
            return i_type(0x13, rd_prime, 0, 2, imm)
        if funct3 == 2:
            imm = (bits(5, 5) << 6) | (bits(12, 10) << 3) | (bits(6, 6) << 2)
            return i_type(0x03, rd_prime, 2, rs1_prime, imm)
        if funct3 == 6:
            imm = (bits(5, 5) << 6) | (bits(12, 10) << 3) | (bits(6, 6) << 2)
            return s_type(2, rs1_prime, rd_prime, imm)
        return None
    if quadrant == 1:
        imm6 = sign_extend((bits(12, 12) << 5) | bits(6, 2), 6)
        if funct3 == 0:
            return i_type(0x13, rd, 0, rd, imm6)
        if funct3 in (1, 5):
            offset = sign_extend((bits(12, 12) << 11) | (bits(11, 11) << 4) | (bits(10, 9) << 8)
                                 | (bits(8, 8) << 10) | (bits(7, 7) << 6) | (bits(6, 6) << 7)
                                 | (bits(5, 3) << 1) | (bits(2, 2) << 5), 12)
            return j_type(1 if funct3 == 1 else 0, offset)
        if funct3 == 2:
            if rd == 0:
                return None
            return i_type(0x13, rd, 0, 0, imm6)
        if funct3 == 3:
            if rd == 2:
                imm = sign_extend((bits(12, 12) << 9) | (bits(4, 3) << 7) | (bits(5, 5) << 6)
                                  | (bits(2, 2) << 5) | (bits(6, 6) << 4), 10)
                if imm == 0:
                    return None
                return i_type(0x13, 2, 0, 2, imm)
            if imm6 == 0 or rd == 0:
                return None
            return ((imm6 & 0xFFFFF) << 12) | (rd << 7) | 0x37
        if funct3 == 4:
            operation = bits(11, 10)
            if operation in (0, 1):
                if bits(12, 12):
                    return None
                return (((0x20 if operation == 1 else 0) << 25) | (bits(6, 2) << 20) | (rs1_prime << 15)
                        | (5 << 12) | (rs1_prime << 7) | 0x13)
            if operation == 2:
                return i_type(0x13, rs1_prime, 7, rs1_prime, imm6)
            if bits(12, 12):
                return None
            funct = bits(6, 5)
            table = {0: (0x20, 0), 1: (0, 4), 2: (0, 6), 3: (0, 7)}
            funct7, funct3_ = table[funct]
            return r_type(funct7, rd_prime, rs1_prime, funct3_, rs1_prime)
        if funct3 in (6, 7):
            offset = sign_extend((bits(12, 12) << 8) | (bits(11, 10) << 3) | (bits(6, 5) << 6)
                                 | (bits(4, 3) << 1) | (bits(2, 2) << 5), 9)
            return b_type(0 if funct3 == 6 else 1, rs1_prime, offset)
        return None
    if quadrant == 2:
        if funct3 == 0:
            if bits(12, 12):
                return None
            return (bits(6, 2) << 20) | (rd << 15) | (1 << 12) | (rd << 7) | 0x13
        if funct3 == 2:
            if rd == 0:
                return None
            imm = (bits(3, 2) << 6) | (bits(12, 12) << 5) | (bits(6, 4) << 2)
            return i_type(0x03, rd, 2, 2, imm)
        if funct3 == 4:
            if bits(12, 12) == 0:
                if rs2 == 0:
                    if rd == 0:
                        return None
                    return i_type(0x67, 0, 0, rd, 0)
                return r_type(0, rs2, 0, 0, rd)
            if rs2 == 0:
                if rd == 0:
                    return 0x00100073
                return i_type(0x67, 1, 0, rd, 0)
            return r_type(0, rs2, rd, 0, rd)
        if funct3 == 6:
            imm = (bits(8, 7) << 6) | (bits(12, 9) << 2)
            return s_type(2, 2, rs2, imm)
        return None
    return None


class Hart:
    def __init__(self, index, memory, irq=None):
        self.index = index
        self.memory = memory
        self.irq = irq
        self.regs = [0] * 32
        self.pc = 0
        self.mstatus = 0
        self.mie = 0
        self.mtvec = 0
        self.mscratch = 0
        self.mepc = 0
        self.mcause = 0
        self.mcycle = 0
        self.minstret = 0
        self.minstret_written = False
        self.halted = False
        self.trap_count = 0
        self.trace = None

    # CSRs

    def meip(self):
        return bool(self.irq and self.irq(self.index, self.memory))

    def csr_read(self, address):
        if address == 0x300:
            return self.mstatus | MSTATUS_MPP
        if address == 0x301:
            return MISA_VALUE
        if address == 0x304:
            return self.mie
        if address == 0x305:
            return self.mtvec
        if address == 0x340:
            return self.mscratch
        if address == 0x341:
            return self.mepc
        if address == 0x342:
            return self.mcause
        if address == 0x343:
            return 0
        if address == 0x344:
            return MIE_MEIE if self.meip() else 0
        if address == 0xB00:
            return self.mcycle & MASK32
        if address == 0xB80:
            return (self.mcycle >> 32) & MASK32
        if address == 0xB02:
            return self.minstret & MASK32
        if address == 0xB82:
            return (self.minstret >> 32) & MASK32
        if address == 0xF14:
            return self.index
        if address in READ_ZERO_CSRS:
            return 0
        raise Trap(CAUSE_ILLEGAL)

    def csr_write(self, address, value):
        value &= MASK32
        if (address >> 10) == 3:
            raise Trap(CAUSE_ILLEGAL)
        if address == 0x300:
            self.mstatus = value & (MSTATUS_MIE | MSTATUS_MPIE)
        elif address == 0x304:
            self.mie = value & MIE_MEIE
        elif address == 0x305:
            self.mtvec = value & ~3 & MASK32
        elif address == 0x340:
            self.mscratch = value
        elif address == 0x341:
            self.mepc = value & ~1 & MASK32
        elif address == 0x342:
            self.mcause = value
        elif address == 0xB00:
            self.mcycle = (self.mcycle & ~MASK32) | value
        elif address == 0xB80:
            self.mcycle = (self.mcycle & MASK32) | (value << 32)
        elif address == 0xB02:
            self.minstret = (self.minstret & ~MASK32) | value
            self.minstret_written = True
        elif address == 0xB82:
            self.minstret = (self.minstret & MASK32) | (value << 32)
            self.minstret_written = True

    # traps

    def take_trap(self, cause, pc):
        self.mepc = pc & ~1 & MASK32
        self.mcause = cause
        mie = 1 if self.mstatus & MSTATUS_MIE else 0
        self.mstatus = MSTATUS_MPIE if mie else 0
        self.pc = self.mtvec
        self.trap_count += 1

    def interrupt_ready(self):
        return bool(self.mstatus & MSTATUS_MIE) and bool(self.mie & MIE_MEIE) and self.meip()

    # memory

    def load(self, address, size, is_signed):
        address &= MASK32
        if address % size:
            raise Trap(CAUSE_LOAD_MISALIGNED)
        if address >= MEMORY_BYTES:
            raise Trap(CAUSE_LOAD_FAULT)
        value = self.memory.read(address, size)
        return sign_extend(value, 8 * size) & MASK32 if is_signed else value

    def store(self, address, size, value):
        address &= MASK32
        if address % size:
            raise Trap(CAUSE_STORE_MISALIGNED)
        if address >= MEMORY_BYTES:
            raise Trap(CAUSE_STORE_FAULT)
        self.memory.write(address, size, value)

    # execution

    def fetch(self):
        if self.pc >= MEMORY_BYTES:
            raise Trap(CAUSE_FETCH_FAULT)
        half = self.memory.read(self.pc, 2)
        if half & 3 != 3:
            word = expand_compressed(half)
            if word is None:
                raise Trap(CAUSE_ILLEGAL)
            return word, 2, half
        if self.pc + 4 > MEMORY_BYTES:
            raise Trap(CAUSE_FETCH_FAULT)
        word = self.memory.read(self.pc, 4)
        return word, 4, word

    def step(self):
        """Execute one instruction or take one trap. Return False once halted."""
        self.mcycle += 1
        if self.interrupt_ready():
            self.halted = False
            self.take_trap(CAUSE_EXTERNAL, self.pc)
            return True
        if self.halted:
            return False
        pc = self.pc
        self.minstret_written = False
        try:
            word, length, raw = self.fetch()
            next_pc = self.execute(word, pc, length)
        except Trap as trap:
            self.take_trap(trap.cause, pc)
            return True
        if self.trace:
            self.trace("hart %d pc %04x %08x" % (self.index, pc, raw))
        if not self.minstret_written:
            self.minstret += 1
        if next_pc == pc and (word & 0xFFF) == 0x06F:
            self.halted = True
        self.pc = next_pc & MASK32
        return not self.halted

    def write_reg(self, rd, value):
        if rd:
            self.regs[rd] = value & MASK32

    def execute(self, word, pc, length):
        opcode = word & 0x7F
        rd = (word >> 7) & 0x1F
        funct3 = (word >> 12) & 7
        rs1 = (word >> 15) & 0x1F
        rs2 = (word >> 20) & 0x1F
        funct7 = word >> 25
        x = self.regs
        imm_i = sign_extend(word >> 20, 12)
        next_pc = pc + length

        if opcode == 0x37:
            self.write_reg(rd, word & 0xFFFFF000)
        elif opcode == 0x17:
            self.write_reg(rd, pc + (word & 0xFFFFF000))
        elif opcode == 0x6F:
            offset = sign_extend((((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12)
                                 | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1), 21)
            self.write_reg(rd, next_pc)
            next_pc = pc + offset
        elif opcode == 0x67:
            if funct3:
                raise Trap(CAUSE_ILLEGAL)
            target = (x[rs1] + imm_i) & ~1
            self.write_reg(rd, next_pc)
            next_pc = target
        elif opcode == 0x63:
            offset = sign_extend((((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11)
                                 | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1), 13)
            a, b = x[rs1], x[rs2]
            conditions = {0: a == b, 1: a != b, 4: signed(a) < signed(b), 5: signed(a) >= signed(b),
                          6: a < b, 7: a >= b}
            if funct3 not in conditions:
                raise Trap(CAUSE_ILLEGAL)
            if conditions[funct3]:
                next_pc = pc + offset
        elif opcode == 0x03:
            sizes = {0: (1, True), 1: (2, True), 2: (4, True), 4: (1, False), 5: (2, False)}
            if funct3 not in sizes:
                raise Trap(CAUSE_ILLEGAL)
            size, is_signed = sizes[funct3]
            self.write_reg(rd, self.load(x[rs1] + imm_i, size, is_signed))
        elif opcode == 0x23:
            if funct3 > 2:
                raise Trap(CAUSE_ILLEGAL)
            offset = sign_extend((funct7 << 5) | rd, 12)
            self.store(x[rs1] + offset, 1 << funct3, x[rs2])
        elif opcode == 0x13:
            self.write_reg(rd, self.alu_immediate(funct3, funct7, x[rs1], imm_i, rs2))
        elif opcode == 0x33:
            self.write_reg(rd, self.alu_register(funct3, funct7, x[rs1], x[rs2]))
        elif opcode == 0x0F:
            if funct3 not in (0, 1):
                raise Trap(CAUSE_ILLEGAL)
        elif opcode == 0x73:
            next_pc = self.system(word, funct3, rd, rs1, pc, next_pc)
        else:
            raise Trap(CAUSE_ILLEGAL)
        return next_pc

    def alu_immediate(self, funct3, funct7, a, imm, shamt):
        if funct3 == 0:
            return a + imm
        if funct3 == 2:
            return int(signed(a) < imm)
        if funct3 == 3:
            return int(a < (imm & MASK32))
        if funct3 == 4:
            return a ^ (imm & MASK32)
        if funct3 == 6:
            return a | (imm & MASK32)
        if funct3 == 7:
            return a & (imm & MASK32)
        if funct3 == 1:
            if funct7 != 0:
                raise Trap(CAUSE_ILLEGAL)
            return a << shamt
        if funct7 == 0:
            return a >> shamt
        if funct7 == 0x20:
            return signed(a) >> shamt
        raise Trap(CAUSE_ILLEGAL)

    def alu_register(self, funct3, funct7, a, b):
        if funct7 == 1:
            return self.multiply_divide(funct3, a, b)
        shift = b & 0x1F
        if funct7 == 0:
            results = {0: a + b, 1: a << shift, 2: int(signed(a) < signed(b)), 3: int(a < b),
                       4: a ^ b, 5: a >> shift, 6: a | b, 7: a & b}
            return results[funct3]
        if funct7 == 0x20 and funct3 == 0:
            return a - b
        if funct7 == 0x20 and funct3 == 5:
            return signed(a) >> shift
        raise Trap(CAUSE_ILLEGAL)

    @staticmethod
    def multiply_divide(funct3, a, b):
        sa, sb = signed(a), signed(b)
        if funct3 == 0:
            return a * b
        if funct3 == 1:
            return (sa * sb) >> 32
        if funct3 == 2:
            return (sa * b) >> 32
        if funct3 == 3:
            return (a * b) >> 32
        if funct3 == 4:
            if b == 0:
                return MASK32
            if sa == -(1 << 31) and sb == -1:
                return a
            quotient = abs(sa) // abs(sb)
            return -quotient if (sa < 0) != (sb < 0) else quotient
        if funct3 == 5:
            return MASK32 if b == 0 else a // b
        if funct3 == 6:
            if b == 0:
                return a
            if sa == -(1 << 31) and sb == -1:
                return 0
            remainder = abs(sa) % abs(sb)
            return -remainder if sa < 0 else remainder
        return a if b == 0 else a % b

    def system(self, word, funct3, rd, rs1, pc, next_pc):
        if funct3 == 0:
            if word == 0x00000073:
                raise Trap(CAUSE_ECALL)
            if word == 0x00100073:
                raise Trap(CAUSE_BREAKPOINT)
            if word == 0x30200073:
                self.mstatus = (MSTATUS_MIE if self.mstatus & MSTATUS_MPIE else 0) | MSTATUS_MPIE
                return self.mepc
            if word == 0x10500073:
                return next_pc
            raise Trap(CAUSE_ILLEGAL)
        if funct3 == 4:
            raise Trap(CAUSE_ILLEGAL)
        address = word >> 20
        source = rs1 if funct3 & 4 else self.regs[rs1]
        operation = funct3 & 3
        writes = operation == 1 or rs1 != 0
        old = self.csr_read(address)
        if writes:
            if operation == 1:
                new = source
            elif operation == 2:
                new = old | source
            else:
                new = old & ~source
            self.csr_write(address, new)
        self.write_reg(rd, old)
        return next_pc


class Cluster:
    """NUM_CORES harts on one memory, stepped round-robin one instruction at a time."""

    def __init__(self, image, num_cores=2, running=None, irq=None):
        self.memory = Memory()
        self.memory.load_image(image)
        running = running if running is not None else list(range(num_cores))
        self.harts = [Hart(index, self.memory, irq) for index in range(num_cores)]
        for hart in self.harts:
            hart.halted = hart.index not in running
        self.running = running

    def run(self, limit=2_000_000):
        for _ in range(limit):
            active = False
            for hart in self.harts:
                if hart.index in self.running and hart.step():
                    active = True
            if not active:
                return
        raise RuntimeError("model did not halt within %d rounds" % limit)


def main():
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import asm
    parser = argparse.ArgumentParser(description="Run an assembly program on the cluster model.")
    parser.add_argument("source")
    parser.add_argument("--cores", type=int, default=2)
    parser.add_argument("--compress", action="store_true")
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--dump", default="", help="byte range to print, as START:END")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        image, symbols, _ = asm.assemble(handle.read(), arguments.compress)
    cluster = Cluster(image, arguments.cores)
    if arguments.trace:
        for hart in cluster.harts:
            hart.trace = print
    cluster.run()
    for hart in cluster.harts:
        print("hart %d pc %04x instret %d traps %d" % (hart.index, hart.pc, hart.minstret, hart.trap_count))
        for row in range(0, 32, 8):
            print("  " + " ".join("%08x" % value for value in hart.regs[row:row + 8]))
    if arguments.dump:
        start, end = (int(text, 0) for text in arguments.dump.split(":"))
        for address in range(start, end, 4):
            print("%04x %08x" % (address, cluster.memory.read(address, 4)))


if __name__ == "__main__":
    main()
