# Interrupt under repeated error injection, with the irq_replay run of the
# testbench. Core 0 enables its external interrupt, posts READY (0x1F80) and
# loops over loads, products, ALU results, stores and branches, every pass
# storing the same values, until the testbench writes STOP (0x1FA0). The
# testbench forces every Nth capture of one canary group, raises the core's
# line and requires the interrupt within a bound, several times per run. The
# handler counts its entries at ACK (0x1FC0), records mcause and the state,
# waits for MEIP to fall, posts the count again and resumes the loop. The
# model runs it with STOP already written and takes one interrupt. Core 1 is
# held.

.equ READY_BASE, 0x1F80
.equ ACK_BASE, 0x1FC0
.equ STOP, 0x1FA0
.equ ITEMS, 8

    csrr t0, mhartid
    bnez t0, idle
    li s0, READY_BASE
    li s1, ACK_BASE
    li s2, SIG0
    la s3, table
    li s4, STOP
    la t0, irq_handler
    csrw mtvec, t0
    li t0, 0x800
    csrw mie, t0
    csrsi mstatus, 8
    li t1, 1
    sw t1, 0(s0)

# The handler changes only t4 and t5, so the loop resumes anywhere.
loop:
    li a0, 0
    li a1, ITEMS
    mv a2, s3
    addi a3, s2, 64
1:  lw t0, 0(a2)
    mul t1, t0, t0
    add a0, a0, t1
    xor a0, a0, t0
    sw a0, 0(a3)
    andi t2, t0, 1
    beqz t2, 2f
    addi a0, a0, 3
2:  addi a2, a2, 4
    addi a3, a3, 4
    addi a1, a1, -1
    bnez a1, 1b
    sw a0, 32(s2)
    lw t3, 32(s2)
    add t3, t3, a0
    sw t3, 36(s2)
    lw t0, 0(s4)
    beqz t0, loop
loop_end:
    csrr t0, mstatus
    sw t0, 40(s2)
    li t0, 0xD0E
    sw t0, 44(s2)
    j finish

idle:
    j idle

# Records at SIG0: mcause, mepc within the loop, mstatus, mip once the line
# has fallen, mcause again, an end mark and the count of finished entries.
.align 2
irq_handler:
    lw t4, 0(s1)
    addi t4, t4, 1
    sw t4, 0(s1)
    csrr t4, mcause
    sw t4, 0(s2)
    csrr t4, mepc
    la t5, loop
    sub t4, t4, t5
    li t5, loop_end - loop
    sltu t4, t4, t5
    sw t4, 4(s2)
    csrr t4, mstatus
    sw t4, 8(s2)
1:  csrr t4, mip
    bnez t4, 1b
    sw t4, 12(s2)
    csrr t4, mcause
    sw t4, 16(s2)
    li t4, 0x600D
    sw t4, 20(s2)
    lw t4, 0(s1)
    sw t4, 24(s2)
    mret

.align 2
table:
    .word 0x12345679, 0x9E3779B9, 0x00000004, 0x7FFFFFFF
    .word 0x80000001, 0x0000FFFF, 0xDEADBEEF, 0x00000000
