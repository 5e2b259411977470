#!/usr/bin/env python3
"""Self-test of the assembler and the cluster model against results worked out by hand."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm
import gable_iss


def run(source, cores=1, compress=False):
    image, symbols, _ = asm.assemble(source, compress)
    cluster = gable_iss.Cluster(image, cores)
    cluster.run(100000)
    return cluster, symbols


class EncodingTest(unittest.TestCase):
    def test_known_words(self):
        cases = {
            "addi a0, a1, -5": 0xFFB58513,
            "lui a0, 0x12345": 0x12345537,
            "sw a2, 2044(a3)": 0x7EC6AE23,
            "mulhsu s2, s3, s4": 0x0349A933,
            "csrrwi a0, mepc, 5": 0x3412D573,
            "mret": 0x30200073,
            "wfi": 0x10500073,
        }
        for text, word in cases.items():
            image, _, _ = asm.assemble(text)
            self.assertEqual(int.from_bytes(bytes(image[i] for i in range(4)), "little"), word, text)

    def test_compressed_words(self):
        cases = {"c.addi a0, -3": 0x1575, "c.lwsp ra, 252(sp)": 0x50FE, "c.and a4, a5": 0x8F7D,
                 "c.swsp t3, 8(sp)": 0xC472, "c.ebreak": 0x9002}
        for text, half in cases.items():
            image, _, _ = asm.assemble(text)
            self.assertEqual(image[0] | (image[1] << 8), half, text)

    def test_expansion_round_trip(self):
        source = "add a0, a0, a1\nlw s0, 8(s1)\nsrai a5, a5, 3\nandi a2, a2, -4\nbeqz s0, 0\n"
        plain, _, _ = asm.assemble(source)
        short, _, _ = asm.assemble(source, auto_compress=True)
        self.assertEqual(len(short), 10)
        position = 0
        for index in range(5):
            half = short[position] | (short[position + 1] << 8)
            word = int.from_bytes(bytes(plain[4 * index + i] for i in range(4)), "little")
            expanded = gable_iss.expand_compressed(half)
            if index == 4:
                # the branch offset is relative to each form's own address
                self.assertEqual(expanded & 0x7F, 0x63)
            else:
                self.assertEqual(expanded, word)
            position += 2


class ExecutionTest(unittest.TestCase):
    SUM = """
        li a0, 0
        li a1, 10
    1:  add a0, a0, a1
        addi a1, a1, -1
        bnez a1, 1b
        li t0, 0x100
        sw a0, 0(t0)
        j .
    """

    def test_sum(self):
        for compress in (False, True):
            cluster, _ = run(self.SUM, compress=compress)
            self.assertEqual(cluster.memory.read(0x100, 4), 55)

    def test_multiply_divide(self):
        cluster, _ = run("""
            li a0, 1
            li a1, 5
        1:  mul a0, a0, a1
            addi a1, a1, -1
            bnez a1, 1b
            li t1, -7
            li t2, 2
            div a2, t1, t2
            rem a3, t1, t2
            divu a4, t1, zero
            rem a5, t1, zero
            li t3, 0x80000000
            li t4, -1
            div a6, t3, t4
            mulh a7, t4, t4
            mulhu s2, t4, t4
            j .
        """)
        regs = cluster.harts[0].regs
        self.assertEqual(regs[10], 120)
        self.assertEqual(regs[12], 0xFFFFFFFD)
        self.assertEqual(regs[13], 0xFFFFFFFF)
        self.assertEqual(regs[14], 0xFFFFFFFF)
        self.assertEqual(regs[15], 0xFFFFFFF9)
        self.assertEqual(regs[16], 0x80000000)
        self.assertEqual(regs[17], 0)
        self.assertEqual(regs[18], 0xFFFFFFFE)

    def test_byte_store_clears(self):
        cluster, _ = run("""
            li t0, 0x200
            li t1, -1
            sw t1, 0(t0)
            sw t1, 4(t0)
            sb zero, 1(t0)
            sh zero, 6(t0)
            lw a0, 0(t0)
            lbu a1, 0(t0)
            lb a2, 0(t0)
            lhu a3, 4(t0)
            j .
        """)
        regs = cluster.harts[0].regs
        self.assertEqual(cluster.memory.read(0x200, 8), 0x0000FFFFFFFF00FF)
        self.assertEqual(regs[10], 0xFFFF00FF)
        self.assertEqual(regs[11], 0xFF)
        self.assertEqual(regs[12], 0xFFFFFFFF)
        self.assertEqual(regs[13], 0xFFFF)

    def test_traps(self):
        cluster, symbols = run("""
            la t0, handler
            csrw mtvec, t0
            csrsi mstatus, 8
            li s0, 0x300
            ecall
            lw a0, 2(zero)
            li t1, 0x4000
            sw a0, 0(t1)
            csrr a1, cycle
            c.ebreak
            j .
        .align 2
        handler:
            csrr t2, mcause
            sw t2, 0(s0)
            csrr t2, mepc
            sw t2, 4(s0)
            csrr t2, mstatus
            sw t2, 8(s0)
            addi s0, s0, 12
            csrr t2, mepc
            lhu t3, 0(t2)
            andi t3, t3, 3
            li t4, 3
            addi t2, t2, 2
            bne t3, t4, 1f
            addi t2, t2, 2
        1:  csrw mepc, t2
            mret
        """)
        memory = cluster.memory
        records = [(memory.read(0x300 + 12 * i, 4), memory.read(0x304 + 12 * i, 4), memory.read(0x308 + 12 * i, 4))
                   for i in range(5)]
        causes = [record[0] for record in records]
        self.assertEqual(causes, [11, 4, 7, 2, 3])
        self.assertEqual(records[0][1], 0x14)
        self.assertEqual(records[0][2], 0x1880)
        self.assertEqual(records[1][2], 0x1880)
        self.assertEqual(cluster.harts[0].mstatus & 8, 8)

    def test_fetch_fault(self):
        cluster, symbols = run("""
            la t0, handler
            csrw mtvec, t0
            li t1, 0x4000
            jalr ra, 0(t1)
            li t2, 0x400
            sw a0, 0(t2)
            sw a1, 4(t2)
            j .
        .align 2
        handler:
            csrr a0, mcause
            csrr a1, mepc
            csrw mepc, ra
            mret
        """)
        self.assertEqual(cluster.memory.read(0x400, 4), 1)
        self.assertEqual(cluster.memory.read(0x404, 4), 0x4000)

    def test_two_harts(self):
        cluster, _ = run("""
            csrr a0, mhartid
            slli a1, a0, 3
            addi a0, a0, 40
            sw a0, 0x500(a1)
            csrr a2, minstret
            sw a2, 0x504(a1)
            j .
        """, cores=2)
        self.assertEqual(cluster.memory.read(0x500, 4), 40)
        self.assertEqual(cluster.memory.read(0x508, 4), 41)
        self.assertEqual(cluster.memory.read(0x504, 4), 4)

    def test_interrupt(self):
        source = """
            la t0, handler
            csrw mtvec, t0
            li t0, 0x800
            csrw mie, t0
            csrsi mstatus, 8
            li t1, 1
            sw t1, 0x600(zero)
        spin:
            c.j spin
            sw t1, 0x610(zero)
            j .
        .align 2
        handler:
            csrr t2, mcause
            sw t2, 0x604(zero)
            csrr t2, mepc
            sw t2, 0x608(zero)
            sw t1, 0x60c(zero)
            addi t2, t2, 2
            csrw mepc, t2
            mret
        """
        image, symbols, _ = asm.assemble(source)

        def irq(index, memory):
            return memory.read(0x600, 4) == 1 and memory.read(0x60C, 4) == 0

        cluster = gable_iss.Cluster(image, 1, irq=irq)
        cluster.run(1000)
        self.assertEqual(cluster.memory.read(0x604, 4), 0x8000000B)
        self.assertEqual(cluster.memory.read(0x608, 4), symbols["spin"])
        self.assertEqual(cluster.memory.read(0x610, 4), 1)


if __name__ == "__main__":
    unittest.main()
