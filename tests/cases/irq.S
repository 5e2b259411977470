# Each core enables its external interrupt, posts READY (0x1F80+8i) and spins.
# The testbench raises the core's line, the handler posts ACK (0x1FC0+8i),
# waits for MEIP to fall and resumes after the spin.

.equ READY_BASE, 0x1F80
.equ ACK_BASE, 0x1FC0

    csrr a0, mhartid
    slli a1, a0, 3
    li s0, READY_BASE
    add s0, s0, a1
    li s1, ACK_BASE
    add s1, s1, a1
    slli a2, a0, 11
    li s2, SIG0
    add s2, s2, a2
    la t0, irq_handler
    csrw mtvec, t0
    csrr t1, mip
    sw t1, 0(s2)
    li t0, 0x800
    csrw mie, t0
    csrsi mstatus, 8
    li t1, 1
    sw t1, 0(s0)
.align 2
spin:
    j spin
    csrr t2, mstatus
    sw t2, 24(s2)
    csrr t2, mip
    sw t2, 28(s2)
    j finish

.align 2
irq_handler:
    csrr t2, mcause
    sw t2, 4(s2)
    csrr t2, mepc
    la t3, spin
    sub t2, t2, t3
    sw t2, 8(s2)
    csrr t2, mstatus
    sw t2, 12(s2)
    csrr t2, mip
    sw t2, 16(s2)
    li t3, 1
    sw t3, 0(s1)
1:  csrr t2, mip
    bnez t2, 1b
    csrr t2, mepc
    addi t2, t2, 4
    csrw mepc, t2
    li t3, 0x600D
    sw t3, 20(s2)
    mret
