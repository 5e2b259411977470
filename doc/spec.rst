Gable-MCU specification
=======================

.. This file is being extended section by section. The unit interfaces and the
   core's architectural choices below are fixed; other sections are added
   around them.

Unit interfaces
---------------

The top level ``gable_mcu`` has one parameter, ``NUM_CORES`` (1 to 3, default
2). Every unit below runs on ``clk_core`` unless stated, and takes the clk_core
domain's synchronized reset ``rst_n`` (synchronous, asserted low). Buses for
several cores are packed with core 0 in the low bits.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``gable_icg``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - kit integrated clock gate; ``test_enable`` is ``scan_en``
   * - ``gable_sync2``
     - ``#(WIDTH)`` ``clk``, ``d``, ``q``
     - two-flop synchronizer, no reset
   * - ``gable_reset_sync``
     - ``clk``, ``reset_in_n``, ``test_mode``, ``reset_out_n``
     - asynchronous assertion, release on the second edge, bypassed in test mode
   * - ``gable_delay_line``
     - ``d``, ``setting[2:0]``, ``q``
     - seven kit delay cells and an 8:1 tap mux; setting 0 is the mux alone
   * - ``gable_sram``
     - ``clk``, ``chip_enable``, ``write_enable``, ``address[7:0]``,
       ``write_data[63:0]``, ``read_data[63:0]``
     - one ``fakeram_256x64``; read data is valid in the cycle after an enabled read

Every clock gate's enable is ORed with the inverse of its domain's synchronized
reset, so a synchronous reset reaches the flops behind a closed gate.

Memory ports of a core
~~~~~~~~~~~~~~~~~~~~~~

Each core has an instruction port (prefix ``imem_``) and a data port (prefix
``dmem_``) into the crossbar, with the same protocol.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (core)
     - function
   * - ``req``
     - out
     - request; driven from a core flop
   * - ``addr[10:0]``
     - out
     - 64-bit word address
   * - ``write``
     - out
     - data port only: 1 for a store
   * - ``wdata[63:0]``
     - out
     - data port only: store data, placed in its byte lanes
   * - ``wmask[7:0]``
     - out
     - data port only: byte lanes written by a store
   * - ``repeat``
     - out
     - the read belongs to the first instruction of a replay
   * - ``gnt``
     - in
     - the bank takes the request at the end of this cycle; combinational in
       the request's cycle
   * - ``rdata[63:0]``
     - in
     - read data of the word, valid in the cycle after the grant

A request that is not granted is held unchanged in the next cycle. A read
granted with ``repeat`` high has its data valid in the two cycles after the
grant, because the bank repeats the read in the first of them and grants no
other request in it. A store's merge into the row is the bank's job, so a
store is complete for the core once it is granted.

Core
~~~~

``gable_core #(HART_ID)`` has ports ``clk``, ``rst_n``, ``scan_en``, the two
memory ports above, and:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - ``irq_ext``
     - in
     - machine external interrupt level (masked ``irq_ext`` lines, ORed)
   * - ``window[2:0]``
     - in
     - delay-line setting of every canary
   * - ``inject[3:0]``
     - in
     - a capture of group g in a cycle where ``inject[g]`` is high is forced
       to mismatch
   * - ``capture[3:0]``
     - out
     - group g's end register captures a valid result in this cycle
   * - ``predict``
     - out
     - one-cycle pulse for each mismatch that flushes the pipeline
   * - ``retire``
     - out
     - one-cycle pulse for each committed instruction

Groups are 0 ALU result, 1 branch target, 2 multiplier result and 3 load return
(the write-back register). ``rst_n`` of a core is the domain reset ANDed with
its run bit, so a core whose run bit is clear is held in reset and starts at
address 0x0000 when the bit is set.

Crossbar and banks
~~~~~~~~~~~~~~~~~~

``gable_xbar #(NUM_CORES)`` holds the eight bank controllers and their SRAMs. It
has ``clk``, ``rst_n``, ``scan_en``, the packed ``imem_*`` and ``dmem_*`` ports
of every core (the same signals, core side reversed), a fabric master port
(``fab_req``, ``fab_write``, ``fab_addr[10:0]``, ``fab_wdata[63:0]``,
``fab_gnt``, ``fab_rdata[63:0]``, with the core ports' timing and no repeat or
mask), and the BIST port (``bist_active``, ``bist_write``,
``bist_addr[7:0]``, ``bist_wdata[63:0]``, ``bist_rdata[511:0]``, bank b in
bits 64b+63:64b, read data valid in the cycle after the access). While
``bist_active`` is high no master is granted, and every bank takes the BIST's
access.

Fabric port logic
~~~~~~~~~~~~~~~~~

``gable_fabric_port`` has the top's ``fab_*`` ports, ``clk``, ``rst_n``,
``hold`` (high while the BIST runs) and the crossbar's fabric master port.

Memory BIST
~~~~~~~~~~~

``gable_mbist`` has ``clk``, ``rst_n``, ``scan_en``, ``start`` (a one-cycle
request), ``cores_idle`` (every run bit clear), the crossbar's BIST port, and
``busy``, ``done``, ``fail``, ``refused`` and ``fail_map[7:0]`` as in the
``STATUS`` register.

Core architecture
-----------------

The core implements RV32IMC in machine mode only, with the following choices.
The reference model follows them exactly.

- Reset and run start at PC 0x0000.
- CSRs: ``mstatus`` (MIE and MPIE only), ``misa`` (read only), ``mie`` (MEIE
  only), ``mip`` (MEIP only, read only), ``mtvec`` (direct mode, bits 1:0 read
  0), ``mscratch``, ``mepc`` (bit 0 reads 0), ``mcause``, ``mtval`` (reads 0),
  ``mhartid`` (the core index), ``mcycle``, ``mcycleh``, ``minstret``,
  ``minstreth``. Any other CSR address is an illegal instruction.
- Traps set ``mepc``, ``mcause``, MPIE from MIE, clear MIE and jump to
  ``mtvec``. ``mret`` restores MIE from MPIE and jumps to ``mepc``. Causes: 1
  instruction access fault, 2 illegal instruction, 3 breakpoint, 4 load address
  misaligned, 5 load access fault, 6 store address misaligned, 7 store access
  fault, 11 environment call, and 0x8000000B machine external interrupt.
- Loads and stores must be naturally aligned; a misaligned access traps.
  Accesses at 0x4000 and above trap with an access fault, and so does a fetch.
- ``wfi`` and ``fence.i`` execute as no operation. ``fence`` waits in ID until
  every older store of its core has been granted by its bank.
- Division by zero and overflow give the results that the ISA defines.
