# Replay run: a long loop with every canary group busy (ALU results, taken and
# not-taken branches, calls, products and loads). Each pass stores its own
# results, and a sum carried through every pass and round feeds the stored
# values, so a wrong commit anywhere shows in the final memory.

.equ PASSES, 120
.equ ROUNDS, 6

    csrr a0, mhartid
    slli a1, a0, 10
    li s0, DATA0
    add s0, s0, a1
    slli a1, a0, 11
    li s1, SIG0
    add s1, s1, a1
    li t0, 1664525
    li t1, 1013904223
    addi t2, a0, 3
    li t3, 64
    mv t4, s0
1:  mul t2, t2, t0
    add t2, t2, t1
    sw t2, 0(t4)
    addi t4, t4, 4
    addi t3, t3, -1
    bnez t3, 1b

    li s3, 0
    li s4, 0x9E3779B9
    li s5, ROUNDS
    mv s6, s1
round:
    mv s1, s6
    li s2, PASSES
loop:
    andi t0, s3, 31
    slli t0, t0, 3
    add t0, t0, s0
    lw t1, 0(t0)
    lw t2, 4(t0)
    lbu t3, 5(t0)
    addi s3, s3, 1
    mul t4, t1, s4
    mulh t5, t2, t1
    xor a2, t1, t2
    sub a3, t2, t3
    slt a4, t1, t2
    bnez a4, 2f
    add a2, a2, t4
    j 3f
2:  sub a2, a2, t5
3:  jal ra, scramble
    andi t6, a3, 3
    beqz t6, 4f
    mulhu a5, a3, t4
    add a2, a2, a5
4:  divu a6, a2, s4
    lh a7, 2(t0)
    add a2, a2, a7
    sw a2, 0(s1)
    sw a3, 4(s1)
    sh a6, 8(s1)
    sb a4, 10(s1)
    sb t3, 11(s1)
    lw t1, 0(s1)
    add s4, s4, t1
    sw s4, 12(s1)
    addi s1, s1, 16
    addi s2, s2, -1
    bnez s2, loop
    addi s5, s5, -1
    bnez s5, round
    j finish

scramble:
    slli t6, a2, 5
    srli a5, a2, 27
    or a2, t6, a5
    add a3, a3, a2
    ret
