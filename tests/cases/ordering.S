# Ordering cases run with the testbench, which knows these addresses.
#  Dekker: iteration i stores 1 to X+64i (bank 1) or Y+64i (bank 2), fences and
#   loads the other; the loaded values go to SIGi+4i and may not both be 0.
#  Flag: core 0 posts READY, waits for GO, stores to two rows of bank 3 and
#   then FLAG in a third row, while the fabric reads FLAG every cycle.
#  Merge: core 0 posts READY2, waits for GO2 and stores a byte into ROW6
#   (bank 6) while the fabric streams into bank 6.

.equ X, 0x1808
.equ Y, 0x1810
.equ ITERATIONS, 16
.equ BARRIER0, 0x1E00
.equ BARRIER1, 0x1E08
.equ GO, 0x1F00
.equ READY, 0x1F08
.equ DATA_A, 0x1F18
.equ DATA_B, 0x1E98
.equ FLAG, 0x1F58
.equ ROW6, 0x1F30
.equ GO2, 0x1F40
.equ READY2, 0x1F48
.equ DONE2, 0x1F50

    csrr a0, mhartid
    li s0, X
    li s1, Y
    li s2, SIG0
    li s3, BARRIER0
    li s4, BARRIER1
    li a1, 1
    beqz a0, 1f
    li s2, SIG1
    mv t0, s0
    mv s0, s1
    mv s1, t0
    mv t0, s3
    mv s3, s4
    mv s4, t0
1:  li s5, 0

# Each core posts its iteration count and waits for the other's.
dekker:
    addi s5, s5, 1
    sw s5, 0(s3)
2:  lw t0, 0(s4)
    blt t0, s5, 2b
    sw a1, 0(s0)
    fence
    lw t1, 0(s1)
    sw t1, 0(s2)
    addi s0, s0, 64
    addi s1, s1, 64
    addi s2, s2, 4
    li t2, ITERATIONS
    blt s5, t2, dekker
    bnez a0, finish

# core 0: message through one bank under fabric polling
    li t0, READY
    sw a1, 0(t0)
    li t1, GO
3:  lw t2, 0(t1)
    beqz t2, 3b
    li t3, 0x600DDA7A
    li t4, DATA_A
    li t5, DATA_B
    sw t3, 0(t4)
    sh t3, 4(t4)
    sw t3, 4(t5)
    sb a1, 0(t5)
    li t6, FLAG
    sw a1, 0(t6)

# core 0: byte store into a row that the fabric then overwrites
    li t0, READY2
    li s2, GO2
    li s3, ROW6
    li s4, DONE2
    li t1, 0xA5
    sw a1, 0(t0)
.align 6
4:  lw t0, 0(s2)
    beqz t0, 4b
    sb t1, 1(s3)
    fence
    sw a1, 0(s4)
    j finish

.org ROW6
    .word 0x33221100, 0x77665544
.org SIG0
    .unchecked 64
.org SIG1
    .unchecked 64
