# Endless loop for the controller, reset and BIST runs. Every pass computes the
# same values from the same inputs and stores them to the same words, so
# memory is steady after the first pass.

    csrr a0, mhartid
    slli a1, a0, 10
    li s0, DATA0
    add s0, s0, a1
    slli a1, a0, 11
    li s1, SIG0
    add s1, s1, a1
    li t0, 69069
    addi t1, a0, 7
    li t2, 32
    mv t3, s0
1:  mul t1, t1, t0
    addi t1, t1, 1
    sw t1, 0(t3)
    addi t3, t3, 4
    addi t2, t2, -1
    bnez t2, 1b

pass:
    mv a2, s0
    mv a3, s1
    li a4, 16
    li a5, 0
2:  lw t0, 0(a2)
    lw t1, 4(a2)
    mul t2, t0, t1
    xor a5, a5, t2
    andi t3, t0, 1
    beqz t3, 3f
    divu t4, t0, a4
    add a5, a5, t4
3:  mulhu t5, t1, a5
    sw t2, 0(a3)
    sh t5, 4(a3)
    sb a5, 7(a3)
    jal ra, mix
    addi a2, a2, 8
    addi a3, a3, 8
    addi a4, a4, -1
    bnez a4, 2b
    sw a5, 0x100(s1)
    j pass

mix:
    slli t6, a5, 3
    srai t6, t6, 1
    add a5, a5, t6
    ret
