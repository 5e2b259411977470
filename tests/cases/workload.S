# Both cores run the same multiply loop on their own data. The measured window
# (mcycle and minstret around the second loop) is stored at SIGi+0x700.

.equ WARMUP, 6
.equ MEASURED, 90

    csrr a0, mhartid
    slli a1, a0, 10
    li s0, DATA0
    add s0, s0, a1
    slli a1, a0, 11
    li s1, SIG0
    add s1, s1, a1

    # fill the inputs from a linear congruential sequence
    li t0, 1103515245
    li t1, 12345
    addi t2, a0, 99
    mv t3, s0
    li t4, 2 * (WARMUP + MEASURED)
1:  mul t2, t2, t0
    add t2, t2, t1
    sw t2, 0(t3)
    addi t3, t3, 4
    addi t4, t4, -1
    bnez t4, 1b

    li a2, 0x13579BDF
    li a3, 0x2468ACE0
    li s2, WARMUP
    jal ra, kernel
    csrr s4, mcycle
    csrr s5, minstret
    li s2, MEASURED
    jal ra, kernel
    csrr s6, mcycle
    csrr s7, minstret
    sub s6, s6, s4
    sub s7, s7, s5
    addi t0, s1, 0x100
    sw s7, 4(t0)
    sw s6, 0(t0)
    sw a2, 8(t0)
    sw a3, 12(t0)
    j finish

# 40 instructions an iteration, with loads three ahead of use and products two
.align 3
kernel:
    lw t0, 0(s0)
    lw t1, 4(s0)
    addi a4, a2, 7
    xor a5, a3, a2
    slli a6, a2, 3
    mul t2, t0, t1
    mulhu t3, t0, t1
    add a4, a4, t0
    sub a5, a5, t1
    mul t4, t0, a4
    add a2, a2, t2
    xor a3, a3, t3
    mul t5, t1, a5
    srai a7, a6, 5
    sw t2, 0(s1)
    sw t3, 4(s1)
    add a2, a2, t4
    or t6, a7, a5
    mul s8, a2, t6
    xor a3, a3, t5
    sub a6, a6, a3
    and a7, t6, a4
    add a3, a3, s8
    mulh s9, a6, a7
    sh a2, 8(s1)
    sb a3, 10(s1)
    srli s10, a3, 7
    add a2, a2, a6
    xor a3, a3, s9
    sll s11, a4, a5
    or a2, a2, s10
    sub a3, a3, s11
    sw a7, 12(s1)
    andi t6, a2, 0xFF
    add a3, a3, t6
    addi s0, s0, 8
    addi s1, s1, 16
    addi s2, s2, -1
    sw a4, -4(s0)
    bnez s2, kernel
    ret

.org SIG0 + 0x700
    .unchecked 4
.org SIG1 + 0x700
    .unchecked 4
