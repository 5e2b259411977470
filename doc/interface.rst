Gable-MCU interface
===================

Gable-MCU is seen from outside through four ports: the fabric port into the
shared SRAM, the register port, the regulator port and the interrupt lines,
plus clocks, resets and the test pins. This page gives every port and register
and what happens when two requests meet on one address or resource.

Ports
-----

All ports are listed for ``NUM_CORES`` = 2. Directions are seen from the block.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - edge
     - function
   * - ``clk_core``
     - 1
     - in
     - (clock)
     - north
     - core clock, 960 MHz (1.0416 ns)
   * - ``clk_aon``
     - 1
     - in
     - (clock)
     - north
     - always-on clock, 19.2 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - async
     - north
     - reset of the clk_core domain, asserted low, asynchronous assertion
   * - ``rst_aon_n``
     - 1
     - in
     - async
     - north
     - reset of the clk_aon domain, asserted low, asynchronous assertion
   * - ``fab_req_valid``
     - 1
     - in
     - clk_core
     - west
     - fabric request valid
   * - ``fab_req_ready``
     - 1
     - out
     - clk_core
     - west
     - request accepted at the next edge when valid is also high
   * - ``fab_req_write``
     - 1
     - in
     - clk_core
     - west
     - 1 for a write, 0 for a read
   * - ``fab_req_addr``
     - 11
     - in
     - clk_core
     - west
     - 64-bit word address (byte address bits 13:3)
   * - ``fab_req_wdata``
     - 64
     - in
     - clk_core
     - west
     - write data, whole word
   * - ``fab_rsp_valid``
     - 1
     - out
     - clk_core
     - west
     - read response valid, one cycle per read, no back-pressure
   * - ``fab_rsp_rdata``
     - 64
     - out
     - clk_core
     - west
     - read data
   * - ``reg_req``
     - 1
     - in
     - clk_aon
     - north
     - register request, four-phase
   * - ``reg_write``
     - 1
     - in
     - clk_aon
     - north
     - 1 for a write
   * - ``reg_addr``
     - 16
     - in
     - clk_aon
     - north
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - 32
     - in
     - clk_aon
     - north
     - write data
   * - ``reg_ack``
     - 1
     - out
     - clk_aon
     - north
     - acknowledge, four-phase
   * - ``reg_rdata``
     - 32
     - out
     - clk_aon
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``vreg_req``
     - 1
     - out
     - clk_aon
     - north
     - new voltage code, four-phase
   * - ``vreg_code``
     - 8
     - out
     - clk_aon
     - north
     - voltage code, stable while ``vreg_req`` is high
   * - ``vreg_ack``
     - 1
     - in
     - clk_aon
     - north
     - regulator acknowledge
   * - ``irq_ext``
     - 8
     - in
     - async
     - north
     - external interrupt levels, synchronized into clk_core
   * - ``irq_out``
     - 1
     - out
     - clk_core
     - north
     - threshold event or BIST completion, a level
   * - ``mbist_start``
     - 1
     - in
     - async
     - south
     - BIST start, acted on at its synchronized rising edge; a pin that is
       high when the clk_core reset ends starts nothing until it has been low
   * - ``mbist_done``
     - 1
     - out
     - clk_core
     - south
     - BIST finished
   * - ``mbist_fail``
     - 1
     - out
     - clk_core
     - south
     - BIST found a faulty bank
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - bypasses the clk_aon reset synchronizers for scan
   * - ``scan_en``
     - 1
     - in
     - static
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 16
     - in
     - clk_core
     - south
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - clk_core
     - south
     - scan chain outputs (low in the RTL, connected by scan insertion)

Memory map
----------

Cores and the fabric see the same 16 KB at byte addresses 0x0000 to 0x3FFF.
The fabric addresses 64-bit words, so ``fab_req_addr`` = byte address / 8.
Banks are interleaved on 64-bit words: bank = byte address bits 5:3, row =
byte address bits 13:6. Data is little-endian: byte address 8*w + k is bits
8k+7:8k of word w. A core access at 0x4000 or above raises an access fault.

Fabric port
-----------

A request is accepted at a rising edge of ``clk_core`` where ``fab_req_valid``
and ``fab_req_ready`` are both high. Reads are answered in order, one cycle of
``fab_rsp_valid`` each, with no back-pressure. A read whose bank grants it at
once is answered with ``fab_rsp_valid`` high in the cycle that starts two edges
after the accepting edge (read latency 2). Each cycle that the bank does not
grant the fabric adds one cycle. ``fab_req_ready`` is a flop of a two-entry skid
buffer, so one beat per cycle is sustained.

``fab_req_ready`` and ``fab_rsp_valid`` fall as soon as ``rst_core_n`` falls,
and are low while the clk_core domain is in reset and while the memory BIST
runs. After ``rst_core_n`` rises, ``fab_req_ready`` rises at the second rising
edge of ``clk_core``. Reads outstanding when ``rst_core_n`` is asserted are
discarded, and the fabric master must be reset with ``rst_core_n``. A reset
keeps the SRAM contents and every write that a bank has granted: the banks
take the reset at the second ``clk_core`` edge after ``rst_core_n`` falls, so a
write granted before that edge is made whole. Beats accepted but not yet
granted are dropped, and so is a core store whose merged word still waits in
a merge buffer. The fabric master must
be idle before it starts the BIST, because ``fab_req_ready`` is a flop and
can be high in the first cycle of the BIST.

Register port
-------------

A transfer is a four-phase handshake on ``clk_aon``: the master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` (with ``reg_rdata`` valid for a read), the master lowers
``reg_req``, and the block lowers ``reg_ack``. A new request may start once
``reg_ack`` is low. Registers at 0x0000 to 0x00FF are in the clk_aon domain and
answer in a few clk_aon cycles. All others cross into clk_core through a
four-phase level handshake and answer in at most 8 clk_aon cycles while
clk_core runs.

A transfer to a clk_core register that meets a clk_core reset has an outcome
set by when ``reg_ack`` rises at the port:

- before ``rst_core_n`` falls: the write is not made again, and a read returns
  the value before the reset;
- at the first or second clk_aon edge after ``rst_core_n`` falls: either
  outcome is possible;
- later: ``reg_ack`` stays low until the domain leaves reset, the write is in
  the register after the reset, and a read returns the value after it.

Each half of the crossing waits for its synchronizers to settle after either
reset ends, so a clk_core register access that starts within 16 clk_aon cycles
of the end of a reset can take up to 16 clk_aon cycles.
An address that holds no register reads 0 and ignores writes.

Regulator port
--------------

The block raises ``vreg_req`` with ``vreg_code`` stable, the regulator raises
``vreg_ack`` once it has taken the code, the block lowers ``vreg_req``, and the
regulator lowers ``vreg_ack``. The block raises ``vreg_req`` only while
``vreg_ack`` is low. After ``rst_aon_n`` the port is idle and
``vreg_code`` holds its reset value 0x80. After either domain leaves reset, the
controller first sends its current code, and takes no step until that
transfer is acknowledged.

Registers
---------

Register addresses are byte addresses on the register port. Access: RO read
only, RW read and write, W1C write 1 to clear, WO write only (reads 0). Fields
not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - field
     - access
     - reset
     - function
   * - 0x0000
     - ``ID``
     - clk_aon
     - 31:0
     - RO
     - 0x4741_0000 + NUM_CORES
     - block identity and core count
   * - 0x0004
     - ``SCRATCH``
     - clk_aon
     - 31:0
     - RW
     - 0
     - free for software
   * - 0x0008
     - ``VREG_STATUS``
     - clk_aon
     - 7:0 code, 8 busy
     - RO
     - 0x080
     - last code acknowledged by the regulator, and a transfer in progress
   * - 0x000C
     - ``REVISION``
     - clk_aon
     - 7:0 minor, 15:8 major, 31:16 block
     - RO
     - 0x4741_0105
     - revision of the logic and its metal fixes under the block identifier
       0x4741, the same on both outlines
   * - 0x0100
     - ``RUN``
     - clk_core
     - NUM_CORES-1:0
     - RW
     - 0
     - run bit per core; a clear bit holds that core in reset, and a store
       still in its store buffer is lost, so software ends with ``fence``
   * - 0x0104
     - ``STATUS``
     - clk_core
     - 0 busy, 1 done, 2 fail, 3 refused, 15:8 fail map
     - RO
     - 0
     - memory BIST status; done, fail, refused and the map hold until the next accepted start
   * - 0x0108
     - ``MBIST``
     - clk_core
     - 0 start
     - WO
     - 0
     - writing 1 requests a BIST start, accepted only while every run bit is clear and the BIST is idle
   * - 0x010C
     - ``IRQ_STATUS``
     - clk_core
     - 0 high event, 1 BIST done
     - W1C
     - 0
     - set by a threshold event of the error-rate unit and by BIST completion
   * - 0x0110
     - ``IRQ_ENABLE``
     - clk_core
     - 1:0
     - RW
     - 0
     - ``irq_out`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - 0x0120 + 4i
     - ``IRQ_MASK[i]``
     - clk_core
     - 7:0
     - RW
     - 0
     - ``irq_ext`` lines that reach core i as its machine external interrupt
   * - 0x0140 + 4i
     - ``RETIRED[i]``
     - clk_core
     - 31:0
     - RO
     - 0
     - instructions committed by core i since its run bit was last set, and
       held while the bit is clear
   * - 0x0150 + 4i
     - ``PREDICT[i]``
     - clk_core
     - 31:0
     - RO
     - 0
     - predictions (replays) of core i since reset of the clk_core domain
   * - 0x0160
     - ``CYCLES``
     - clk_core
     - 31:0
     - RO
     - 0
     - free-running clk_core cycle count
   * - 0x0200
     - ``LOOP``
     - clk_core
     - 0 enable
     - RW
     - 0
     - lets the controller step the window and the code
   * - 0x0204
     - ``FRAME``
     - clk_core
     - 19:0
     - RW
     - 20000
     - frame length in clk_core cycles (a value below 16 acts as 16); a
       write takes effect in the running frame, which ends at once if it has
       already lasted the new length
   * - 0x0208
     - ``THRESHOLD``
     - clk_core
     - 15:0 low, 31:16 high
     - RW
     - low 20, high 200
     - prediction counts per frame
   * - 0x020C
     - ``WINDOW``
     - clk_core
     - 2:0 setting, 10:8 lower limit, 18:16 upper limit
     - RW
     - setting 0, limits 0 and 7
     - window setting shared by all cores, and the controller's limits
   * - 0x0210
     - ``VCODE``
     - clk_core
     - 7:0 code, 15:8 lower limit, 23:16 upper limit
     - RW
     - code 0x80, limits 0x80 and 0xFF
     - voltage code and the controller's limits; writing a code that differs from the current one sends it to the regulator.
       Only the newest code is sent: a code replaced before the controller takes it is never sent
   * - 0x0220 + 4i
     - ``FRAME_COUNT[i]``
     - clk_core
     - 15:0
     - RO
     - 0
     - predictions of core i in the last completed frame
   * - 0x0230
     - ``INJECT``
     - clk_core
     - 0 enable, 1 repeat, 5:4 group, 9:8 core, 31:16 interval N
     - RW
     - 0
     - error injection (see below); a core field that names no core injects
       nothing

The window setting and the code are written by software only while the loop is
disabled; with the loop enabled, writes to their fields are ignored and the
limit fields are still written. The lower code limit resets to the reset code,
so the loop can take no downward step until software programs a lower limit.

Error-rate unit and controller
------------------------------

The frame timer counts ``FRAME`` clk_core cycles, and each core's prediction
counter counts that core's predictions within the frame (saturating at 0xFFFF).
A high threshold of 0 makes every prediction a high event. Timer and counters run
whether or not the loop is enabled. A frame ends when the timer expires or at a
high event, and ``FRAME_COUNT[i]`` then takes core i's count.

- A high event occurs when a prediction leaves any core's count at or above
  the high threshold before the timer expires. ``IRQ_STATUS`` bit 0 is set and a new frame starts.
- A low frame is a frame that expires with every core's count below the low
  threshold.

With the loop enabled, the controller steps the supply first and the window
second, so that the two never push the prediction rate the same way:

- At a high event it raises the code by one if the code is below its upper
  limit. With the code at or above its upper limit it narrows the window by one setting
  if the window is above its lower limit, because predictions at the highest
  supply point to a window that is too wide.
- At the end of a low frame it lowers the code by one if the code is above its
  lower limit. With the code at or below its lower limit it widens the window by one
  setting if the window is below its upper limit.
- No step is taken while a code transfer to the regulator is in progress.

Error injection
---------------

The groups are 0 ALU result, 1 branch target, 2 multiplier result, 3 load return
(write-back register). With ``INJECT`` enabled, the chosen core's chosen group
is forced to mismatch at its next capture. The captures of each group are:

- ALU result: every instruction that leaves EX, traps and interrupts included;
- branch target: every branch, jump, ``mret`` or trap, interrupts included,
  that resolves in EX, taken or not;
- multiplier result: every multiply that leaves MEM;
- load return: every instruction that enters the write-back register, traps
  and interrupts included.

Without the repeat bit, ``INJECT`` enable clears itself after that capture.
With it, every Nth capture of that group is forced, starting with the Nth
after the write (N of 0 acts as 1). Compares are off for the first item of a
replay, an instruction or an interrupt, and in the flush cycle, so an
injection that lands there is used up without a prediction.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two masters on one bank in one cycle
     - the arbiter grants one: fabric, then data ports by core index, then
       instruction ports by core index. A core request that has lost four
       cycles in a row goes ahead of every request that has not, and among
       several such requests the same order decides, so a core request can
       lose more than four cycles in a row. Accesses to one address complete
       in grant order.
   * - a read with repeat, then any request on the same port
     - the port makes no new request in the second cycle of a repeat read,
       because a grant at another bank would move its return select
   * - a core store, then a load of that core to the same 64-bit word
     - the load waits until the store is granted and returns the stored data
   * - a fabric write against a merged word that waits in the bank's buffer
     - the fabric word replaces the buffered word
   * - a store blocked by a full merge buffer, after four cycles in a row in
       which a store of that bank was blocked
     - the bank grants nothing until the buffer has written back, one cycle,
       or two when the first is a repeat cycle, and the store then goes ahead
       by the guard
   * - a high event in the last cycle of a frame
     - the high event ends the frame, which is not a low frame whatever the
       counts, so the controller steps for the high event alone
   * - a BIST start while any run bit is set, or while the BIST runs
     - refused; ``STATUS`` refused is set and nothing else changes
   * - a register access while clk_core is in reset
     - clk_aon registers answer; a clk_core register is answered once the
       domain leaves reset
   * - a register access while clk_aon is in reset
     - ``reg_ack`` is low; a transfer in flight is dropped
