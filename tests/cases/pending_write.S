# Register reads while the value is in the register file's write register:
# in the cycle after its commit (a CSR instruction, which waits for an empty
# pipeline), at distance 5 in straight-line code, after two writes to one
# register, and after a write to x0, on both cores.

    csrr a0, mhartid
    slli a1, a0, 11
    li s1, SIG0
    add s1, s1, a1

    # read in the cycle after the commit
    li t1, 0x1234
    add t1, t1, a0
    addi t1, t1, 1
    csrrw t2, mscratch, t1
    csrr t3, mscratch
    sw t3, 0(s1)

    # two writes to one register back to back
    addi t4, t1, 7
    addi t4, t4, 9
    csrrw t2, mscratch, t4
    csrr t3, mscratch
    sw t3, 4(s1)

    # a write to x0 with a nonzero result
    addi x0, t1, 5
    csrrw t2, mscratch, x0
    csrr t3, mscratch
    sw t3, 8(s1)

    # a load's value
    lw t5, 0(s1)
    csrrw t2, mscratch, t5
    csrr t3, mscratch
    sw t3, 12(s1)

    # distances 5 and 6 in straight-line code
    addi s2, t1, 3
    nop
    nop
    nop
    nop
    add s3, s2, s2
    add s4, s2, t1
    sw s3, 16(s1)
    sw s4, 20(s1)

    # x0 at distance 5
    addi x0, t4, 11
    nop
    nop
    nop
    nop
    add s5, x0, t1
    sw s5, 24(s1)
    j finish
