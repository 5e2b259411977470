Protocol models
===============

The ordering rules of the banked memory and the replay of a core were checked
in two small Murphi models before their RTL was written. Both are cycle
models: one rule is one clk_core cycle, and the inputs that the environment
drives (fabric requests, fetches, bank grants, canary mismatches) are chosen
freely in every cycle. The models are in ``model/murphi/`` and are checked with
Rumur. ``make -C model/murphi model`` builds and runs both and fails when a
property fails, and ``make -C model/murphi broken`` runs copies with one rule
broken each and fails unless every copy fails with its expected message.
Build output goes to ``/var/cache/gable/murphi``.

Memory model
------------

``memory.m`` has one bank with two rows of two byte lanes each, the fabric,
both cores' data ports and the instruction port of core 1. The bank arbiter
grants in the order fabric, data ports, instruction port, and a core request
that has lost four cycles in a row goes ahead of all others. A core store is a
read-modify-write into the one-entry merge buffer, which fills from the SRAM in
the cycle after the grant and drains in a later cycle with no grant. Reads of
the buffered row take the buffer, a second store to that row merges, a fabric
write to that row replaces it, and a store to the other row waits. A blocked
store that has lost four cycles stops all grants until the buffer has drained.
Each core has a one-entry store buffer fed from WB and the write-back register,
the load hazard check, FENCE, and loads that may be repeated reads.

The start state picks one of three programs per run, so one run covers all
three:

.. list-table::
   :header-rows: 1

   * - program
     - core 0
     - core 1
   * - litmus
     - ``sw x=1; fence; lw y``
     - ``sw y=1; fence; lw x``
   * - same word
     - store lane 0, load, store lane 1, all in row 0
     - store lane 1, load, load, all in row 0
   * - two rows
     - store row 0, store row 1, load row 1
     - store row 1, store row 0, load row 0

x is row 0 and y is row 1 of the same bank, so the litmus test also runs
through the merge buffer's wait for the other row. The fabric can read or
write either row in any cycle, and the fetch port can read either row.

The model checks that:

- every read returns the word of the latest write in grant order, in both
  cycles of a repeated read,
- the merge buffer and the SRAM rows agree with that grant-order image in every
  lane,
- a load returns, in each lane of an older store of its own core to that word,
  the store's data or data written by another master after that store,
- the litmus programs never end with both loads at 0,
- no core request loses more than 8 cycles in a row (a fabric that requests
  every cycle can therefore never hold off a store for good),
- both programs can always still finish (a Rumur liveness property, which
  catches deadlock).

Four cover properties must also be reached, or the run fails: a withheld
cycle for a blocked store, a read served from the merge buffer, the second
cycle of a repeated read and a fabric write to a waiting merged word.

Pipeline model
--------------

``pipeline.m`` has one core: the fetch request, IF, ID, EX, MEM, WB, the
write-back register and its commit cycle, and the store buffer. The bank
grants the fetch and data ports freely. Results are bypassed into EX from MEM,
WB and the write-back register, and ID holds an instruction whose source is
loaded by an instruction in EX or MEM. In any cycle after a capture of the ALU
group or of the write-back register, a canary may mismatch. The mismatch holds
the commit, flushes the pipeline and restarts fetch at the oldest instruction
not committed. That instruction then runs alone: each stage register captures
at the second edge, its fetch and its load are repeated reads, and its
compares are ignored.

The program is seven instructions::

    0  addi x1, x0, 1
    1  sw   x1, A
    2  lw   x2, A        waits for 1
    3  sw   x2, B
    4  sw   x1, C
    5  lw   x3, A        two older stores not granted
    6  add  x4, x3, x2   load-use

The model checks that every instruction commits once and in order with the
value of a sequential run, that no store enters the store buffer twice, that
no operand is taken from a load that has not returned, that no stage captures
read data outside its valid cycles, that every replay commits at least one
instruction before the next flush, and that the program can always finish.
Its covers are a replayed load reaching the write-back register, the second
cycle of a repeated read, a store waiting in the write-back register for the
store buffer and a load waiting in MEM for an older store.

Results
-------

Both runs used 4 threads. Compiling the memory model's verifier takes about
20 s more.

.. list-table::
   :header-rows: 1

   * - model
     - state
     - states
     - rules fired
     - run time
     - result
   * - ``memory.m``
     - 410 bits
     - 333,636
     - 1,370,271
     - 23 s
     - no error
   * - ``pipeline.m``
     - 345 bits
     - 545
     - 1,369
     - 0.01 s
     - no error

The longest wait in the memory model is 8 lost cycles. A copy with the limit
at 7 fails: all three core ports start together behind four fabric writes,
the store of core 0 wins by the guard, the store of core 1 to the other row is
blocked and the bank withholds two cycles (fill, then drain), and the
instruction port of core 1 comes last.

What the models found
---------------------

Four rules of the plan did not hold as written.

1. The drain rule with a single withheld cycle is not enough. The withheld
   cycle can fall on the repeat cycle of a repeated read, or on the cycle in
   which the merge buffer is still filling, and in neither can the buffer
   drain. After that cycle the store is still blocked, and a fabric or fetch
   port that requests every cycle keeps the bank busy, so the store waits for
   ever (case ``one_cycle_drain`` below). The models withhold grants from the
   cycle in which the blocked store has lost four cycles until the buffer has
   drained, which takes one or two cycles.
2. "A core request that has lost four cycles in a row wins the next" cannot
   hold when two core requests are starved at once, or when the cycle is a
   withheld or repeat cycle. With one instruction port the model bounds the
   wait at 8 lost cycles. An earlier run of the model with both instruction
   ports and repeated fetches showed the instruction port of core 1 losing 13
   cycles in a row (after 7 million states in 216 s). The same model with the
   longest-waiting starved request first did not finish in 15 minutes, so no
   bound is proved for five masters.
3. A load to another word can lose its data. With two older stores not yet
   granted, one in the store buffer and one in the write-back register, a load
   that is granted moves to WB, but in the next cycle the store in the
   write-back register cannot commit into the full store buffer, so WB holds
   and the word returned by the bank is gone before the write-back register
   captures it (case ``two_older_stores``). The model lets a load in MEM raise
   its request only while at most one older store of its core is not granted.
   A register that holds the returned word in WB while WB stalls would also
   work.
4. "Stage registers capture every second edge" needs a reference point for
   stages that wait for a grant. If the capture edges were counted from the
   replay start, a load granted at an odd edge would have its data at the
   wrong edge even with the repeated read. The model moves a waiting stage at
   its grant edge and counts the two cycles of the next stage from there.

The rules that the models had to settle, the fixes for these four among
them, are stated in "Gable-MCU specification".

Left out
--------

The memory model has one bank and one instruction port (that of core 1,
which is last in the order), makes no repeated fetches, and writes one fabric
word value. It has two byte lanes of eight and two rows of 256. The fabric
port's skid buffer and response latency, the BIST and resets are not in it.
With both instruction ports and repeated fetches the model ran past five
minutes, so those were cut. The per-core pipeline is reduced to the path of
memory instructions (MEM, WB, write-back register, store buffer).

The pipeline model has one core and no arbiter, so bank grants are arbitrary,
and the memory model covers their order. It has no fetch buffer (one
instruction per fetch, and a fetch is granted only when IF has room), and no
branches, multiplier, divider, CSRs, traps, interrupts or compressed
instructions. Mismatches are raised on the ALU group and the write-back
register only, and the program is the single one above.

Counterexamples as bench tests
------------------------------

Each broken copy below failed with the message given, and each trace is a
test that the top-level testbench must run against the reference model.
``make -C model/murphi broken`` reruns them.

.. list-table::
   :header-rows: 1

   * - case (rule broken)
     - model's message
     - bench stimulus
     - expected outcome
   * - ``one_cycle_drain`` (one withheld cycle only)
     - core request waits too long
     - Core 0 stores to row A of bank 0. Core 1 stores to row B of bank 0 while
       the fabric reads bank 0 every cycle. Error injection on the load group
       of core 0 makes a replayed load of bank 0 fall on core 1's fourth lost
       cycle.
     - Core 1's store is granted within 8 lost cycles, memory equals the model
   * - ``no_drain`` (no withheld cycles)
     - core request waits too long
     - As above without the injection, the fabric writing bank 0 every cycle
     - as above
   * - ``no_load_hazard`` (load hazard check removed)
     - load passed an older store of its core
     - ``sb`` to byte 0 and then ``lw`` of the same word at distance 1, while
       the other core stores byte 4 of that word
     - The load returns the new byte 0 and the other lanes of the latest write
   * - ``no_fence`` (FENCE does not wait)
     - fence litmus gives both loads 0
     - Core 0 ``sw x=1; fence; lw y``, core 1 ``sw y=1; fence; lw x``, x and y
       in two rows of one bank, fabric reads of that bank, start skews 0 to 4
       cycles
     - Never both loads 0
   * - ``two_older_stores`` (load may request with two older stores waiting)
     - write-back register captured read data that is not valid, or, in
       some runs, operand from a load still in WB (the dependent ``add``)
     - ``sw A; sw B; lw C`` with the fabric holding the bank of A, so that the
       first store stays in the store buffer
     - ``lw`` returns C's word, registers equal the model
   * - ``no_repeat`` (replayed load is not a repeated read)
     - write-back register captured read data that is not valid
     - Error injection on the load group for ``lw``, once, while the fabric
       streams into the same bank
     - The replayed load commits the right value
   * - ``compare_while_alone`` (compares not ignored while alone)
     - replay committed nothing before the next flush
     - ``INJECT`` with repeat and N of 1 on the ALU group, over a loop of
       ALU instructions
     - The loop completes and equals the model, and ``RETIRED`` grows between
       any two predictions
   * - ``no_load_hazard_core`` (hazard check ignores WB and the write-back
       register)
     - commit with a wrong value
     - ``sw x1, A; lw x2, A`` back to back, no other traffic
     - ``x2`` holds the stored value
   * - ``no_load_use_stall`` (no load-use stall)
     - operand from a load still in MEM
     - ``lw x3; add x4, x3, x2`` at distance 1, and loads at distances 1 to 5
     - ``x4`` equals the model, load-to-use is 3 cycles
