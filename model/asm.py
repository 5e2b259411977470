#!/usr/bin/env python3
"""Two-pass assembler for RV32IMC with Zicsr, as used by the test programs."""

import argparse
import re
import sys

REGISTER_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13,
    "a4": 14, "a5": 15, "a6": 16, "a7": 17, "s2": 18, "s3": 19, "s4": 20,
    "s5": 21, "s6": 22, "s7": 23, "s8": 24, "s9": 25, "s10": 26, "s11": 27,
    "t3": 28, "t4": 29, "t5": 30, "t6": 31,
}
for _i in range(32):
    REGISTER_NAMES["x%d" % _i] = _i

CSR_NAMES = {
    "mstatus": 0x300, "misa": 0x301, "mie": 0x304, "mtvec": 0x305,
    "mscratch": 0x340, "mepc": 0x341, "mcause": 0x342, "mtval": 0x343,
    "mip": 0x344, "mcycle": 0xB00, "minstret": 0xB02, "mcycleh": 0xB80,
    "minstreth": 0xB82, "mhartid": 0xF14, "cycle": 0xC00, "instret": 0xC02,
    "cycleh": 0xC80, "instreth": 0xC82, "mvendorid": 0xF11,
}

BRANCH_FUNCT3 = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
LOAD_FUNCT3 = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORE_FUNCT3 = {"sb": 0, "sh": 1, "sw": 2}
IMM_FUNCT3 = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_IMM = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
REG_OPS = {
    "add": (0, 0x00), "sub": (0, 0x20), "sll": (1, 0x00), "slt": (2, 0x00),
    "sltu": (3, 0x00), "xor": (4, 0x00), "srl": (5, 0x00), "sra": (5, 0x20),
    "or": (6, 0x00), "and": (7, 0x00),
    "mul": (0, 0x01), "mulh": (1, 0x01), "mulhsu": (2, 0x01), "mulhu": (3, 0x01),
    "div": (4, 0x01), "divu": (5, 0x01), "rem": (6, 0x01), "remu": (7, 0x01),
}
CSR_FUNCT3 = {"csrrw": 1, "csrrs": 2, "csrrc": 3, "csrrwi": 5, "csrrsi": 6, "csrrci": 7}
FIXED_WORDS = {
    "ecall": 0x00000073, "ebreak": 0x00100073, "mret": 0x30200073,
    "wfi": 0x10500073, "fence.i": 0x0000100F,
}
BRANCH_ZERO = {"beqz": ("beq", False), "bnez": ("bne", False), "bltz": ("blt", False),
               "bgez": ("bge", False), "blez": ("bge", True), "bgtz": ("blt", True)}
BRANCH_SWAPPED = {"bgt": "blt", "ble": "bge", "bgtu": "bltu", "bleu": "bgeu"}


class AsmError(Exception):
    pass


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def bit_field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def split_operands(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        current += char
    if current.strip():
        parts.append(current.strip())
    return parts


# encoders

def encode_r(opcode, rd, funct3, rs1, rs2, funct7):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(opcode, rd, funct3, rs1, imm):
    if not signed_fits(imm, 12):
        raise AsmError("immediate %d out of range" % imm)
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(opcode, funct3, rs1, rs2, imm):
    if not signed_fits(imm, 12):
        raise AsmError("offset %d out of range" % imm)
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | opcode


def encode_b(funct3, rs1, rs2, offset):
    if offset & 1 or not signed_fits(offset, 13):
        raise AsmError("branch offset %d out of range" % offset)
    imm = offset & 0x1FFF
    return ((bit_field(imm, 12, 12) << 31) | (bit_field(imm, 10, 5) << 25) | (rs2 << 20)
            | (rs1 << 15) | (funct3 << 12) | (bit_field(imm, 4, 1) << 8)
            | (bit_field(imm, 11, 11) << 7) | 0x63)


def encode_u(opcode, rd, imm20):
    return ((imm20 & 0xFFFFF) << 12) | (rd << 7) | opcode


def encode_j(rd, offset):
    if offset & 1 or not signed_fits(offset, 21):
        raise AsmError("jump offset %d out of range" % offset)
    imm = offset & 0x1FFFFF
    return ((bit_field(imm, 20, 20) << 31) | (bit_field(imm, 10, 1) << 21)
            | (bit_field(imm, 11, 11) << 20) | (bit_field(imm, 19, 12) << 12) | (rd << 7) | 0x6F)


def hi_lo(value):
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = ((value - low) >> 12) & 0xFFFFF
    return high, low


# compressed encoders; each returns None when the operands do not fit

def is_prime(reg):
    return 8 <= reg <= 15


def c_cj_imm(offset):
    imm = offset & 0xFFF
    return ((bit_field(imm, 11, 11) << 12) | (bit_field(imm, 4, 4) << 11) | (bit_field(imm, 9, 8) << 9)
            | (bit_field(imm, 10, 10) << 8) | (bit_field(imm, 6, 6) << 7) | (bit_field(imm, 7, 7) << 6)
            | (bit_field(imm, 3, 1) << 3) | (bit_field(imm, 5, 5) << 2))


def c_branch_imm(offset):
    imm = offset & 0x1FF
    return ((bit_field(imm, 8, 8) << 12) | (bit_field(imm, 4, 3) << 10) | (bit_field(imm, 7, 6) << 5)
            | (bit_field(imm, 2, 1) << 3) | (bit_field(imm, 5, 5) << 2))


def compress(name, ops):
    """Return a 16-bit encoding of a base instruction, or None."""
    if name == "addi":
        rd, rs1, imm = ops
        if rd == rs1 and rd != 0 and imm != 0 and signed_fits(imm, 6):
            return 0x0001 | (bit_field(imm & 0x3F, 5, 5) << 12) | (rd << 7) | ((imm & 0x1F) << 2)
        if rs1 == 0 and rd != 0 and signed_fits(imm, 6):
            return 0x4001 | (bit_field(imm & 0x3F, 5, 5) << 12) | (rd << 7) | ((imm & 0x1F) << 2)
        if rd == 2 and rs1 == 2 and imm != 0 and imm % 16 == 0 and signed_fits(imm, 10):
            value = imm & 0x3FF
            return (0x6101 | (bit_field(value, 9, 9) << 12) | (bit_field(value, 4, 4) << 6)
                    | (bit_field(value, 6, 6) << 5) | (bit_field(value, 8, 7) << 3) | (bit_field(value, 5, 5) << 2))
        if rs1 == 2 and is_prime(rd) and imm > 0 and imm % 4 == 0 and imm < 1024:
            return ((bit_field(imm, 5, 4) << 11) | (bit_field(imm, 9, 6) << 7) | (bit_field(imm, 2, 2) << 6)
                    | (bit_field(imm, 3, 3) << 5) | ((rd - 8) << 2))
        if imm == 0 and rd != 0 and rs1 != 0:
            return 0x8002 | (rd << 7) | (rs1 << 2)
        return None
    if name == "lui":
        rd, imm20 = ops
        value = imm20 if imm20 < 0x80000 else imm20 - 0x100000
        if rd not in (0, 2) and value != 0 and signed_fits(value, 6):
            return 0x6001 | (bit_field(value & 0x3F, 5, 5) << 12) | (rd << 7) | ((value & 0x1F) << 2)
        return None
    if name in ("slli", "srli", "srai"):
        rd, rs1, shamt = ops
        if rd != rs1 or shamt == 0:
            return None
        if name == "slli" and rd != 0:
            return 0x0002 | (rd << 7) | (shamt << 2)
        if name != "slli" and is_prime(rd):
            return (0x8001 | ((0 if name == "srli" else 1) << 10) | ((rd - 8) << 7) | (shamt << 2))
        return None
    if name == "andi":
        rd, rs1, imm = ops
        if rd == rs1 and is_prime(rd) and signed_fits(imm, 6):
            return 0x8801 | (bit_field(imm & 0x3F, 5, 5) << 12) | ((rd - 8) << 7) | ((imm & 0x1F) << 2)
        return None
    if name in ("sub", "xor", "or", "and"):
        rd, rs1, rs2 = ops
        if rd == rs1 and is_prime(rd) and is_prime(rs2):
            funct = {"sub": 0, "xor": 1, "or": 2, "and": 3}[name]
            return 0x8C01 | ((rd - 8) << 7) | (funct << 5) | ((rs2 - 8) << 2)
        return None
    if name == "add":
        rd, rs1, rs2 = ops
        if rd != 0 and rs1 == 0 and rs2 != 0:
            return 0x8002 | (rd << 7) | (rs2 << 2)
        if rd != 0 and rd == rs1 and rs2 != 0:
            return 0x9002 | (rd << 7) | (rs2 << 2)
        if rd != 0 and rd == rs2 and rs1 != 0:
            return 0x9002 | (rd << 7) | (rs1 << 2)
        return None
    if name == "lw":
        rd, rs1, offset = ops
        if rs1 == 2 and rd != 0 and offset >= 0 and offset % 4 == 0 and offset < 256:
            return (0x4002 | (bit_field(offset, 5, 5) << 12) | (rd << 7) | (bit_field(offset, 4, 2) << 4)
                    | (bit_field(offset, 7, 6) << 2))
        if is_prime(rd) and is_prime(rs1) and offset >= 0 and offset % 4 == 0 and offset < 128:
            return (0x4000 | (bit_field(offset, 5, 3) << 10) | ((rs1 - 8) << 7) | (bit_field(offset, 2, 2) << 6)
                    | (bit_field(offset, 6, 6) << 5) | ((rd - 8) << 2))
        return None
    if name == "sw":
        rs2, rs1, offset = ops
        if rs1 == 2 and offset >= 0 and offset % 4 == 0 and offset < 256:
            return 0xC002 | (bit_field(offset, 5, 2) << 9) | (bit_field(offset, 7, 6) << 7) | (rs2 << 2)
        if is_prime(rs2) and is_prime(rs1) and offset >= 0 and offset % 4 == 0 and offset < 128:
            return (0xC000 | (bit_field(offset, 5, 3) << 10) | ((rs1 - 8) << 7) | (bit_field(offset, 2, 2) << 6)
                    | (bit_field(offset, 6, 6) << 5) | ((rs2 - 8) << 2))
        return None
    if name == "jal":
        rd, offset = ops
        if rd in (0, 1) and offset % 2 == 0 and signed_fits(offset, 12):
            return (0xA001 if rd == 0 else 0x2001) | c_cj_imm(offset)
        return None
    if name == "jalr":
        rd, rs1, offset = ops
        if offset == 0 and rs1 != 0 and rd in (0, 1):
            return (0x8002 if rd == 0 else 0x9002) | (rs1 << 7)
        return None
    if name in ("beq", "bne"):
        rs1, rs2, offset = ops
        if rs2 == 0 and is_prime(rs1) and signed_fits(offset, 9):
            return (0xC001 if name == "beq" else 0xE001) | ((rs1 - 8) << 7) | c_branch_imm(offset)
        return None
    if name == "ebreak":
        return 0x9002
    return None


class Statement:
    def __init__(self, kind, name, operands, line, source):
        self.kind = kind
        self.name = name
        self.operands = operands
        self.line = line
        self.source = source
        self.address = 0
        self.size = 0
        self.grown = False


class Assembler:
    def __init__(self, auto_compress=False, base=0):
        self.auto_compress = auto_compress
        self.initial_compress = auto_compress
        self.base = base
        self.symbols = {}
        self.unchecked = []

    # expressions

    def value(self, text, pc=None, local_index=None):
        text = text.strip()
        match = re.fullmatch(r"%(hi|lo)\((.*)\)", text)
        if match:
            high, low = hi_lo(self.value(match.group(2), pc, local_index))
            return high if match.group(1) == "hi" else low
        match = re.fullmatch(r"(\d+)([bf])", text)
        if match and local_index is not None:
            return self.local_label(match.group(1), match.group(2), local_index)

        def replace(found):
            word = found.group(0)
            if re.fullmatch(r"\d+[bf]", word) and local_index is not None:
                return str(self.local_label(word[:-1], word[-1], local_index))
            if word in self.symbols:
                return str(self.symbols[word])
            if word == ".":
                return str(pc)
            if re.fullmatch(r"0[xX][0-9a-fA-F_]+|0[bB][01_]+|\d[\d_]*", word):
                return word
            raise KeyError(word)

        expression = re.sub(r"0[xX][0-9a-fA-F_]+|0[bB][01_]+|[A-Za-z_.$][\w.$]*|\d+[bf]?", replace, text)
        if not re.fullmatch(r"[\s\d xXa-fA-FbB_+\-*/%()<>&|~^]*", expression):
            raise AsmError("bad expression '%s'" % text)
        return int(eval(expression.replace("/", "//"), {"__builtins__": {}}))

    def local_label(self, number, direction, index):
        positions = self.local_labels.get(number, [])
        if direction == "b":
            candidates = [address for position, address in positions if position <= index]
            if candidates:
                return candidates[-1]
        else:
            candidates = [address for position, address in positions if position > index]
            if candidates:
                return candidates[0]
        raise KeyError(number + direction)

    def register(self, text):
        text = text.strip()
        if text not in REGISTER_NAMES:
            raise AsmError("bad register '%s'" % text)
        return REGISTER_NAMES[text]

    def memory_operand(self, text, pc, index):
        match = re.fullmatch(r"(.*)\((\w+)\)", text.strip())
        if not match:
            raise AsmError("bad memory operand '%s'" % text)
        offset = self.value(match.group(1), pc, index) if match.group(1).strip() else 0
        return offset, self.register(match.group(2))

    def csr(self, text, pc, index):
        text = text.strip()
        if text in CSR_NAMES:
            return CSR_NAMES[text]
        return self.value(text, pc, index)

    # parsing

    def parse(self, source):
        statements = []
        for number, raw in enumerate(source.splitlines(), 1):
            line = raw.split("#")[0].split("//")[0].strip()
            while line:
                match = re.match(r"^([A-Za-z_.$][\w.$]*|\d+):\s*", line)
                if not match:
                    break
                statements.append(Statement("label", match.group(1), [], number, raw))
                line = line[match.end():]
            if not line:
                continue
            match = re.match(r"^(\S+)\s*(.*)$", line)
            name = match.group(1).lower()
            operands = split_operands(match.group(2))
            kind = "directive" if name.startswith(".") else "instruction"
            statements.append(Statement(kind, name, operands, number, raw))
        return statements

    def assemble(self, source):
        statements = self.parse(source)
        self.local_labels = {}
        for _ in range(20):
            changed = self.layout(statements)
            if not changed:
                break
        else:
            raise AsmError("layout did not settle")
        image = {}
        self.unchecked = []
        self.auto_compress = self.initial_compress
        for index, statement in enumerate(statements):
            try:
                for offset, byte in enumerate(self.emit(statement, index, final=True)):
                    address = statement.address + offset
                    if address in image:
                        raise AsmError("overlapping code or data at 0x%x" % address)
                    image[address] = byte
            except (AsmError, KeyError) as error:
                raise AsmError("line %d: %s: %s" % (statement.line, statement.source.strip(), error))
        return image

    def layout(self, statements):
        pc = self.base
        self.auto_compress = self.initial_compress
        changed = False
        locals_found = {}
        for index, statement in enumerate(statements):
            if statement.kind == "label":
                if statement.name.isdigit():
                    locals_found.setdefault(statement.name, []).append((index, pc))
                else:
                    if self.symbols.get(statement.name) != pc:
                        changed = True
                    self.symbols[statement.name] = pc
                statement.address = pc
                continue
            if statement.kind == "directive" and statement.name in (".equ", ".set"):
                name, expression = statement.operands
                try:
                    value = self.value(expression, pc, index)
                except KeyError:
                    value = 0
                    changed = True
                if self.symbols.get(name) != value:
                    changed = True
                self.symbols[name] = value
                continue
            if statement.kind == "directive" and statement.name == ".org":
                pc = self.value(statement.operands[0], pc, index)
            elif statement.kind == "directive" and statement.name in (".align", ".balign"):
                amount = self.value(statement.operands[0], pc, index)
                alignment = (1 << amount) if statement.name == ".align" else amount
                padding = (-pc) % alignment
                statement.size = padding
            statement.address = pc
            try:
                size = len(self.emit(statement, index, final=False))
            except KeyError:
                size = self.worst_size(statement)
            if size < statement.size and statement.grown:
                size = statement.size
            if size != statement.size:
                if statement.kind == "instruction" and size > statement.size and statement.size:
                    statement.grown = True
                changed = True
                statement.size = size
            pc += statement.size
        if locals_found != self.local_labels:
            changed = True
        self.local_labels = locals_found
        return changed

    def worst_size(self, statement):
        if statement.kind == "instruction":
            return 8 if statement.name in ("li", "la", "call", "tail") else 4
        return 0

    def emit(self, statement, index, final):
        if statement.kind == "label":
            return b""
        pc = statement.address
        if statement.kind == "directive":
            return self.directive(statement, index, final)
        words = self.instruction(statement.name, statement.operands, pc, index, statement, final)
        output = bytearray()
        for value, size in words:
            output += value.to_bytes(size, "little")
        return bytes(output)

    def directive(self, statement, index, final):
        name = statement.name
        ops = statement.operands
        pc = statement.address
        if name in (".equ", ".set", ".org", ".globl", ".global", ".text", ".data", ".section"):
            return b""
        if name == ".option":
            if ops[0] == "rvc":
                self.auto_compress = True
            elif ops[0] == "norvc":
                self.auto_compress = False
            return b""
        if name in (".align", ".balign"):
            amount = self.value(ops[0], pc, index)
            alignment = (1 << amount) if name == ".align" else amount
            padding = (-pc) % alignment
            output = bytearray()
            while padding >= 4 and pc % 4 == 0:
                output += (0x00000013).to_bytes(4, "little")
                padding -= 4
            while padding >= 2:
                output += (0x0001).to_bytes(2, "little")
                padding -= 2
            return bytes(output) + bytes(padding)
        sizes = {".word": 4, ".half": 2, ".byte": 1, ".dword": 8}
        if name in sizes:
            output = bytearray()
            for operand in ops:
                value = self.value(operand, pc, index) if final else self.try_value(operand, pc, index)
                output += (value & ((1 << (8 * sizes[name])) - 1)).to_bytes(sizes[name], "little")
            return bytes(output)
        if name in (".space", ".zero"):
            return bytes(self.value(ops[0], pc, index))
        if name == ".unchecked":
            length = self.value(ops[0], pc, index)
            if final:
                self.unchecked.append((pc, length))
            return bytes(length)
        raise AsmError("unknown directive %s" % name)

    def try_value(self, text, pc, index):
        try:
            return self.value(text, pc, index)
        except KeyError:
            return 0

    def instruction(self, name, ops, pc, index, statement, final):
        def value(text):
            return self.value(text, pc, index)

        def reg(text):
            return self.register(text)

        def target(text):
            try:
                return value(text) - pc
            except KeyError:
                if final:
                    raise
                return 0

        def maybe_compress(base_name, operands, word):
            if self.auto_compress and not statement.grown:
                short = compress(base_name, operands)
                if short is not None:
                    return [(short, 2)]
            return [(word, 4)]

        # pseudo-instructions
        if name == "nop":
            if self.auto_compress and not statement.grown:
                return [(0x0001, 2)]
            return [(0x00000013, 4)]
        if name == "li":
            rd = reg(ops[0])
            try:
                number = value(ops[1])
            except KeyError:
                if final:
                    raise
                return [(0, 4), (0, 4)]
            number &= 0xFFFFFFFF
            signed = number - (1 << 32) if number & 0x80000000 else number
            if signed_fits(signed, 12):
                return self.instruction("addi", [ops[0], "zero", str(signed)], pc, index, statement, final)
            high, low = hi_lo(number)
            first = self.instruction("lui", [ops[0], str(high)], pc, index, statement, final)
            if low == 0:
                return first
            size = sum(size for _, size in first)
            second = self.instruction("addi", [ops[0], ops[0], str(low)], pc + size, index, statement, final)
            return first + second
        if name == "la":
            rd = reg(ops[0])
            offset = target(ops[1])
            high, low = hi_lo(offset)
            return [(encode_u(0x17, rd, high), 4), (encode_i(0x13, rd, 0, rd, low), 4)]
        if name in ("call", "tail"):
            link = 1 if name == "call" else 6
            offset = target(ops[0])
            high, low = hi_lo(offset)
            return [(encode_u(0x17, link, high), 4),
                    (encode_i(0x67, 1 if name == "call" else 0, 0, link, low), 4)]
        if name == "mv":
            return self.instruction("addi", [ops[0], ops[1], "0"], pc, index, statement, final)
        if name == "not":
            return self.instruction("xori", [ops[0], ops[1], "-1"], pc, index, statement, final)
        if name == "neg":
            return self.instruction("sub", [ops[0], "zero", ops[1]], pc, index, statement, final)
        if name == "seqz":
            return self.instruction("sltiu", [ops[0], ops[1], "1"], pc, index, statement, final)
        if name == "snez":
            return self.instruction("sltu", [ops[0], "zero", ops[1]], pc, index, statement, final)
        if name == "sltz":
            return self.instruction("slt", [ops[0], ops[1], "zero"], pc, index, statement, final)
        if name == "sgtz":
            return self.instruction("slt", [ops[0], "zero", ops[1]], pc, index, statement, final)
        if name == "j":
            return self.instruction("jal", ["zero", ops[0]], pc, index, statement, final)
        if name == "jal" and len(ops) == 1:
            return self.instruction("jal", ["ra", ops[0]], pc, index, statement, final)
        if name == "jr":
            return self.instruction("jalr", ["zero", "0(%s)" % ops[0]], pc, index, statement, final)
        if name == "jalr" and len(ops) == 1:
            return self.instruction("jalr", ["ra", "0(%s)" % ops[0]], pc, index, statement, final)
        if name == "ret":
            return self.instruction("jalr", ["zero", "0(ra)"], pc, index, statement, final)
        if name in BRANCH_ZERO:
            base, swap = BRANCH_ZERO[name]
            operands = ["zero", ops[0], ops[1]] if swap else [ops[0], "zero", ops[1]]
            return self.instruction(base, operands, pc, index, statement, final)
        if name in BRANCH_SWAPPED:
            return self.instruction(BRANCH_SWAPPED[name], [ops[1], ops[0], ops[2]], pc, index, statement, final)
        if name in ("csrr",):
            return self.instruction("csrrs", [ops[0], ops[1], "zero"], pc, index, statement, final)
        if name in ("csrw", "csrs", "csrc"):
            return self.instruction("csrr" + name[3], ["zero", ops[0], ops[1]], pc, index, statement, final)
        if name in ("csrwi", "csrsi", "csrci"):
            return self.instruction("csrr" + name[3] + "i", ["zero", ops[0], ops[1]], pc, index, statement, final)
        if name == "fence":
            return [(0x0FF0000F, 4)]

        # explicit compressed forms
        if name.startswith("c."):
            return [(self.compressed(name, ops, pc, index, final), 2)]

        # base instructions
        if name in FIXED_WORDS:
            if name == "ebreak":
                return maybe_compress("ebreak", (), FIXED_WORDS[name])
            return [(FIXED_WORDS[name], 4)]
        if name in ("lui", "auipc"):
            rd = reg(ops[0])
            imm = value(ops[1]) & 0xFFFFF
            word = encode_u(0x37 if name == "lui" else 0x17, rd, imm)
            return maybe_compress("lui", (rd, imm), word) if name == "lui" else [(word, 4)]
        if name == "jal":
            rd = reg(ops[0])
            offset = target(ops[1])
            return maybe_compress("jal", (rd, offset), encode_j(rd, offset))
        if name == "jalr":
            rd = reg(ops[0])
            if len(ops) == 3:
                offset, rs1 = value(ops[2]), reg(ops[1])
            else:
                offset, rs1 = self.memory_operand(ops[1], pc, index)
            return maybe_compress("jalr", (rd, rs1, offset), encode_i(0x67, rd, 0, rs1, offset))
        if name in BRANCH_FUNCT3:
            rs1, rs2 = reg(ops[0]), reg(ops[1])
            offset = target(ops[2])
            return maybe_compress(name, (rs1, rs2, offset), encode_b(BRANCH_FUNCT3[name], rs1, rs2, offset))
        if name in LOAD_FUNCT3:
            rd = reg(ops[0])
            offset, rs1 = self.memory_operand(ops[1], pc, index)
            return maybe_compress(name, (rd, rs1, offset), encode_i(0x03, rd, LOAD_FUNCT3[name], rs1, offset))
        if name in STORE_FUNCT3:
            rs2 = reg(ops[0])
            offset, rs1 = self.memory_operand(ops[1], pc, index)
            return maybe_compress(name, (rs2, rs1, offset), encode_s(0x23, STORE_FUNCT3[name], rs1, rs2, offset))
        if name in IMM_FUNCT3:
            rd, rs1, imm = reg(ops[0]), reg(ops[1]), value(ops[2])
            return maybe_compress(name, (rd, rs1, imm), encode_i(0x13, rd, IMM_FUNCT3[name], rs1, imm))
        if name in SHIFT_IMM:
            rd, rs1, shamt = reg(ops[0]), reg(ops[1]), value(ops[2])
            if not 0 <= shamt < 32:
                raise AsmError("shift amount %d out of range" % shamt)
            funct3, funct7 = SHIFT_IMM[name]
            return maybe_compress(name, (rd, rs1, shamt), encode_r(0x13, rd, funct3, rs1, shamt, funct7))
        if name in REG_OPS:
            rd, rs1, rs2 = reg(ops[0]), reg(ops[1]), reg(ops[2])
            funct3, funct7 = REG_OPS[name]
            return maybe_compress(name, (rd, rs1, rs2), encode_r(0x33, rd, funct3, rs1, rs2, funct7))
        if name in CSR_FUNCT3:
            rd = reg(ops[0])
            csr = self.csr(ops[1], pc, index)
            source = value(ops[2]) if name.endswith("i") else reg(ops[2])
            if name.endswith("i") and not 0 <= source < 32:
                raise AsmError("CSR immediate out of range")
            return [((csr << 20) | (source << 15) | (CSR_FUNCT3[name] << 12) | (rd << 7) | 0x73, 4)]
        raise AsmError("unknown instruction '%s'" % name)

    def compressed(self, name, ops, pc, index, final):
        def value(text):
            try:
                return self.value(text, pc, index)
            except KeyError:
                if final:
                    raise
                return 0

        reg = self.register
        base = name[2:]
        if base == "nop":
            return 0x0001
        if base == "unimp":
            return 0x0000
        if base == "ebreak":
            return 0x9002
        table = {
            "addi": lambda: ("addi", (reg(ops[0]), reg(ops[0]), value(ops[1]))),
            "li": lambda: ("addi", (reg(ops[0]), 0, value(ops[1]))),
            "addi16sp": lambda: ("addi", (2, 2, value(ops[-1]))),
            "addi4spn": lambda: ("addi", (reg(ops[0]), 2, value(ops[-1]))),
            "lui": lambda: ("lui", (reg(ops[0]), value(ops[1]) & 0xFFFFF)),
            "slli": lambda: ("slli", (reg(ops[0]), reg(ops[0]), value(ops[1]))),
            "srli": lambda: ("srli", (reg(ops[0]), reg(ops[0]), value(ops[1]))),
            "srai": lambda: ("srai", (reg(ops[0]), reg(ops[0]), value(ops[1]))),
            "andi": lambda: ("andi", (reg(ops[0]), reg(ops[0]), value(ops[1]))),
            "sub": lambda: ("sub", (reg(ops[0]), reg(ops[0]), reg(ops[1]))),
            "xor": lambda: ("xor", (reg(ops[0]), reg(ops[0]), reg(ops[1]))),
            "or": lambda: ("or", (reg(ops[0]), reg(ops[0]), reg(ops[1]))),
            "and": lambda: ("and", (reg(ops[0]), reg(ops[0]), reg(ops[1]))),
            "mv": lambda: ("add", (reg(ops[0]), 0, reg(ops[1]))),
            "add": lambda: ("add", (reg(ops[0]), reg(ops[0]), reg(ops[1]))),
            "j": lambda: ("jal", (0, value(ops[0]) - pc)),
            "jal": lambda: ("jal", (1, value(ops[0]) - pc)),
            "jr": lambda: ("jalr", (0, reg(ops[0]), 0)),
            "jalr": lambda: ("jalr", (1, reg(ops[0]), 0)),
            "beqz": lambda: ("beq", (reg(ops[0]), 0, value(ops[1]) - pc)),
            "bnez": lambda: ("bne", (reg(ops[0]), 0, value(ops[1]) - pc)),
        }
        if base in ("lw", "lwsp"):
            offset, rs1 = self.memory_operand(ops[1], pc, index)
            operation, operands = "lw", (reg(ops[0]), rs1, offset)
        elif base in ("sw", "swsp"):
            offset, rs1 = self.memory_operand(ops[1], pc, index)
            operation, operands = "sw", (reg(ops[0]), rs1, offset)
        elif base in table:
            operation, operands = table[base]()
        else:
            raise AsmError("unknown compressed instruction %s" % name)
        if base == "mv" and operands[2] == 0:
            raise AsmError("c.mv needs a nonzero source")
        word = compress(operation, operands)
        if word is None or (base == "li" and operands[0] == 0):
            if final:
                raise AsmError("operands do not fit %s" % name)
            return 0x0001
        return word


def assemble(source, auto_compress=False, base=0):
    """Assemble source text; return (image dict address->byte, symbols, unchecked regions)."""
    assembler = Assembler(auto_compress=auto_compress, base=base)
    image = assembler.assemble(source)
    return image, dict(assembler.symbols), list(assembler.unchecked)


def main():
    parser = argparse.ArgumentParser(description="Assemble RV32IMC source into a byte listing.")
    parser.add_argument("source")
    parser.add_argument("--compress", action="store_true", help="use 16-bit forms where legal")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        image, symbols, _ = assemble(handle.read(), arguments.compress)
    for address in sorted(image):
        sys.stdout.write("%04x %02x\n" % (address, image[address]))


if __name__ == "__main__":
    main()
