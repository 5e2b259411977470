# Counter CSRs on both cores: the upper words written and read back, and the
# carry from each lower word into its upper word, with the 64-bit wrap of
# minstret. A write to minstret or minstreth is not counted itself. Then the
# register file: every register written and read back, and reads in the
# cycles after a commit, from the write register.

    csrr a0, mhartid
    slli a1, a0, 11
    li s1, SIG0
    add s1, s1, a1

    # upper words, far from a carry
    li a1, 0x13572468
    add a1, a1, a0
    csrw mcycleh, a1
    csrr a2, mcycleh
    sw a2, 0(s1)
    li a1, 0x2468ACE0
    add a1, a1, a0
    csrw minstreth, a1
    csrr a2, minstreth
    sw a2, 4(s1)

    # carry into mcycleh: at least 20 cycles from 2^32 - 16
    li a1, 0x7FFFFFFF
    csrw mcycleh, a1
    li a1, -16
    csrw mcycle, a1
    li t0, 10
1:  addi t0, t0, -1
    bnez t0, 1b
    csrr a2, mcycleh
    csrr a3, mcycle
    sltiu a4, a3, 512
    sw a2, 8(s1)
    sw a4, 12(s1)

    # carry and wrap into minstreth: ten counted instructions from 2^64 - 8
    li a1, -1
    csrw minstreth, a1
    li a1, -8
    csrw minstret, a1
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    csrr a2, minstreth
    csrr a3, minstret
    sw a2, 16(s1)
    sw a3, 20(s1)

    # a write to the lower word keeps the upper word
    li a1, 0x55AA55AA
    csrw minstreth, a1
    li a1, 0x100
    csrw minstret, a1
    csrr a2, minstreth
    csrr a3, minstret
    sw a2, 24(s1)
    sw a3, 28(s1)

    # every register but s1 written, then read back from its word after the
    # register file's write register has moved on
    csrr a0, mhartid
    addi x1, a0, -563
    addi x2, a0, -526
    addi x3, a0, -489
    addi x4, a0, -452
    addi x5, a0, -415
    addi x6, a0, -378
    addi x7, a0, -341
    addi x8, a0, -304
    addi x11, a0, -193
    addi x12, a0, -156
    addi x13, a0, -119
    addi x14, a0, -82
    addi x15, a0, -45
    addi x16, a0, -8
    addi x17, a0, 29
    addi x18, a0, 66
    addi x19, a0, 103
    addi x20, a0, 140
    addi x21, a0, 177
    addi x22, a0, 214
    addi x23, a0, 251
    addi x24, a0, 288
    addi x25, a0, 325
    addi x26, a0, 362
    addi x27, a0, 399
    addi x28, a0, 436
    addi x29, a0, 473
    addi x30, a0, 510
    addi x31, a0, 547
    addi a0, a0, 77
    nop
    nop
    nop
    sw x1, 32(s1)
    sw x2, 36(s1)
    sw x3, 40(s1)
    sw x4, 44(s1)
    sw x5, 48(s1)
    sw x6, 52(s1)
    sw x7, 56(s1)
    sw x8, 60(s1)
    sw x11, 64(s1)
    sw x12, 68(s1)
    sw x13, 72(s1)
    sw x14, 76(s1)
    sw x15, 80(s1)
    sw x16, 84(s1)
    sw x17, 88(s1)
    sw x18, 92(s1)
    sw x19, 96(s1)
    sw x20, 100(s1)
    sw x21, 104(s1)
    sw x22, 108(s1)
    sw x23, 112(s1)
    sw x24, 116(s1)
    sw x25, 120(s1)
    sw x26, 124(s1)
    sw x27, 128(s1)
    sw x28, 132(s1)
    sw x29, 136(s1)
    sw x30, 140(s1)
    sw x31, 144(s1)
    sw x10, 148(s1)

    # reads in the cycle after a commit: a CSR instruction waits for an empty
    # pipeline, so it takes its source from the write register
    li t1, 0x1234
    add t1, t1, a0
    addi t1, t1, 1
    csrrw t2, mscratch, t1
    csrr t3, mscratch
    sw t3, 152(s1)
    addi t4, t1, 7
    addi t4, t4, 9
    csrrw t2, mscratch, t4
    csrr t3, mscratch
    sw t3, 156(s1)
    addi x0, t1, 5
    csrrw t2, mscratch, x0
    csrr t3, mscratch
    sw t3, 160(s1)

    # distances 5 and 6 in straight-line code, and x0 at distance 5
    addi s2, t1, 3
    nop
    nop
    nop
    nop
    add s3, s2, s2
    add s4, s2, t1
    sw s3, 164(s1)
    sw s4, 168(s1)
    addi x0, t4, 11
    nop
    nop
    nop
    nop
    add s5, x0, t1
    sw s5, 172(s1)
    j finish
