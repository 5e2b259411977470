# Short program for the checks that follow a reset: loads, stores of every
# size, products and a quotient on both cores.

    csrr a0, mhartid
    slli a1, a0, 11
    li s1, SIG0
    add s1, s1, a1
    li t0, 0x12345678
    add t0, t0, a0
    li t1, 40
    li a5, 0
1:  mul t2, t0, t1
    divu t3, t2, t1
    sw t2, 0(s1)
    sh t3, 4(s1)
    sb t1, 6(s1)
    lw t4, 0(s1)
    add a5, a5, t4
    xor a5, a5, t3
    addi s1, s1, 8
    addi t1, t1, -1
    bnez t1, 1b
    sw a5, 0(s1)
    j finish
