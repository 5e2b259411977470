"""Layout and shared code of the test programs."""

# byte addresses shared with tb/gable_tb.sv
DATA_BASE = (0x1800, 0x1C00)
STREAM_BASE = 0x2000
STREAM_END = 0x3000
SIGNATURE_BASE = (0x3000, 0x3800)
SIGNATURE_BYTES = (0x800, 0x7C0)
DONE_BASE = 0x3FC0
DONE_VALUE = 0xD0D00000

HEADER = """
.equ DATA0, 0x1800
.equ DATA1, 0x1C00
.equ SIG0, 0x3000
.equ SIG1, 0x3800
.equ DONE_BASE, 0x3FC0
.equ DONE_VALUE, 0xD0D00000
"""

# Both cores start at 0x0000 and part here by hart index.
START = """
    csrr t0, mhartid
    bnez t0, hart1
    j hart0
"""

# The final spin sits at the start of a 64-byte row, so it and the words
# fetched after it stay in banks 0 to 2, away from the banks that the ordering
# run aims at.
FINISH = """
finish:
    fence
    csrr t0, mhartid
    slli t1, t0, 3
    li t2, DONE_VALUE
    add t2, t2, t0
    li t3, DONE_BASE
    add t1, t1, t3
    sw t2, 0(t1)
.align 6
    j .
"""

# Records mcause, mepc, mtval and mstatus at s10 and resumes after the
# trapping instruction. A fetch fault returns through ra instead.
TRAP_HANDLER = """
.align 2
trap_handler:
    csrr t6, mcause
    sw t6, 0(s10)
    csrr t6, mepc
    sw t6, 4(s10)
    csrr t6, mtval
    sw t6, 8(s10)
    csrr t6, mstatus
    sw t6, 12(s10)
    addi s10, s10, 16
    csrr t6, mcause
    li t5, 1
    beq t6, t5, 2f
    csrr t6, mepc
    lhu t5, 0(t6)
    andi t5, t5, 3
    addi t6, t6, 2
    xori t5, t5, 3
    bnez t5, 1f
    addi t6, t6, 2
1:  csrw mepc, t6
    mret
2:  csrw mepc, ra
    mret
"""


class Signature:
    """Emits stores of results to consecutive words at the signature pointer (sp)."""

    def __init__(self, lines, limit):
        self.lines = lines
        self.offset = 0
        self.count = 0
        self.limit = limit

    def store(self, register):
        if self.offset >= 256:
            self.lines.append("    addi sp, sp, 256")
            self.offset = 0
        self.lines.append("    sw %s, %d(sp)" % (register, self.offset))
        self.offset += 4
        self.count += 1
        if 4 * self.count > self.limit:
            raise ValueError("signature area overflow")
