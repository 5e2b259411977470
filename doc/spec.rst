Gable-MCU specification
=======================

Gable-MCU is the sensor hub's microcontroller cluster. Two in-order RV32IMC
cores share 16 KB of code and data in eight SRAM banks, and each core predicts
its own timing errors with canary flops on its deepest paths. A predicted error
flushes the pipeline and replays the instruction, so the supply and the
prediction window can be trimmed in the field by a small control loop while
its sign-off corner stays SS, 0.63 V, 100 C. The block is hardened flat
in ASAP7 as ``gable_mcu``, and one layout is signed off in two speed grades,
960 MHz and 1,056 MHz.

What the block shows at its ports and registers is fixed in "Gable-MCU
interface". This page describes how it works inside, how it is laid out and
where its sizes and margins come from.

Overview
--------

.. list-table::
   :header-rows: 1

   * - unit
     - contents
     - cells (estimate)
   * - core (each)
     - five stages and a write-back register, 31 x 32 flop register file with
       two read ports, two-stage radix-4 Booth multiplier, iterative divider,
       machine-mode CSRs, compressed decoder, fetch buffer, store buffer,
       canaries and delay lines, replay control
     - 17,700
   * - crossbar and bank controllers
     - per-bank arbiter, request mux, merge buffer, clock gate and BIST mux,
       per-master return mux
     - 10,200
   * - fabric port
     - input skid buffer, response register
     - 600
   * - error-rate unit and controller
     - per-core counters, frame timer, thresholds, window and voltage stepping,
       error injection
     - 600
   * - register bridge and regulator handshake
     - clk_aon ports, crossings into clk_core, cluster registers
     - 900
   * - memory BIST
     - March C- controller for all eight banks, fail map
     - 1,200
   * - clock gates and synchronizers
     - wrappers over kit cells
     - 300

Everything except the register and regulator ports runs on ``clk_core``. The
cores fetch and load through the crossbar, which also serves the fabric port.
The error-rate unit counts each core's predictions per frame and the
controller moves the common window setting and the voltage code, which goes
to the chip's regulator over the regulator port on ``clk_aon``.

The core count is the parameter ``NUM_CORES`` (1 to 3, planned 2). One core
more or less moves the count by about 18,000 cells, so we keep 2 unless the
first synthesis is far from the target of about 50,000 placed instances.

Core pipeline
-------------

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - (fetch request)
     - the fetch PC register drives the instruction request across the
       crossbar, one cycle before IF
   * - IF
     - the 64-bit word returns into a two-word fetch buffer, which aligns 16-
       and 32-bit instructions
   * - ID
     - expands compressed instructions, decodes, reads the register file,
       checks hazards
   * - EX
     - ALU, branch comparator and target adder, address adder, first
       multiplier stage (partial products), iterative divider
   * - MEM
     - drives the data request into the crossbar (the bank takes it at the
       end of MEM), second multiplier stage (the last two carry-save levels and the 64-bit
       carry-propagate add)
   * - WB
     - load data crosses back and is aligned and sign-extended, and every
       result is captured at the end of WB in the write-back register
   * - commit
     - the canaries are compared, and the instruction in the write-back
       register commits at the end of the cycle unless a mismatch holds it

Write-back register and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back register holds the one instruction that has finished but not
yet committed: its destination index and value, its PC, any CSR change and,
for a store, its address, data and byte mask. The cycle after the capture is
its commit cycle. In that cycle the canaries of the whole core are compared,
and at its end the register file is written, the commit PC and the CSRs are
updated, the retired-instruction counter counts and a store is pushed into
the store buffer. All of these are held if any canary mismatches.

The architectural registers therefore always hold the state at the last
instruction boundary, and the write-back register is the backup of the
instruction in flight. Nothing that has committed is ever undone, which is why
the core needs no third register-file read port for a backup of the old
destination value. CSR instructions and traps wait in ID until every older
instruction has committed.

A store can commit only while the store buffer is empty. The buffer empties
at the edge at which its own store is granted, so a store waiting in the
write-back register commits at the earliest in the cycle after that grant.
Until then the write-back register and every stage behind it hold.

Bypasses
~~~~~~~~

Operands are bypassed into EX from four registers, youngest first. The
register file writes through, so a read in ID sees a value written at the end
of the same cycle. A committed write reaches its word one cycle after the
commit, from a write register in the register file (index, value and a valid
bit that the commit's hold clears). Both read ports take the value from that
register while its index matches, so a read in the cycle after the commit
still returns it. The commit's hold thus stops at the valid bit and not at the
31 word gates, which keeps those gates off the canary compare path.

.. list-table::
   :header-rows: 1

   * - source
     - holds
     - serves a consumer at distance
   * - EX/MEM register
     - ALU and CSR results, one cycle after EX
     - 1
   * - multiplier result register
     - multiply result at the end of MEM
     - 2 (1 after a one-cycle stall)
   * - MEM/WB register
     - ALU results, two cycles after EX
     - 2
   * - write-back register
     - every result, loads included, three cycles after EX
     - 3
   * - register file write-through
     - the value committed at the end of the cycle
     - 4
   * - register file write register
     - the value committed at the end of the cycle before
     - 5

ID stalls an instruction while a load that writes one of its sources is in EX
or MEM, and while a multiply that writes one of its sources is in EX.

Worked example
~~~~~~~~~~~~~~

In the first example ``add x5, x1, x2`` is in EX in cycle 3 and each of the
next four instructions reads x5. Each consumer reaches EX without a stall and
takes x5 from the source shown. Cycle 6 is the commit cycle of the ``add``
(C), so the consumer at distance 4 reads the register file in ID in that
cycle through the write-through.

=====================  ===  ===  ===  ===  ===  ===  ===  ====================
instruction             1    2    3    4    5    6    7   x5 comes from
=====================  ===  ===  ===  ===  ===  ===  ===  ====================
``add x5, x1, x2``     IF   ID   EX   MEM  WB   C
distance 1                  IF   ID   EX                  EX/MEM (cycle 4)
distance 2                       IF   ID   EX             MEM/WB (cycle 5)
distance 3                            IF   ID   EX        write-back (cycle 6)
distance 4                                 IF   ID   EX   write-through (6)
=====================  ===  ===  ===  ===  ===  ===  ===  ====================

A load has its data only at the end of WB. ``lw x5, 0(x1)`` is in EX in cycle
3, the bank grants it in cycle 4 (MEM), the word crosses back in cycle 5 (WB)
and lands in the write-back register at the end of cycle 5. The ``add`` right
behind it waits in ID during cycles 4 and 5 and reaches EX in cycle 6. That
is a load-to-use of 3 cycles without a bank conflict. At distance 2 the
consumer stalls one cycle, and from distance 3 on it does not stall.

=====================  ===  ===  ===  ===  ===  ===  ===  ====================
instruction             1    2    3    4    5    6    7   x5 comes from
=====================  ===  ===  ===  ===  ===  ===  ===  ====================
``lw x5, 0(x1)``       IF   ID   EX   MEM  WB   C
``add x6, x5, x5``          IF   ID   ID   ID   EX        write-back (cycle 6)
next instruction                 IF   IF   IF   ID   EX
=====================  ===  ===  ===  ===  ===  ===  ===  ====================

A multiply in EX in cycle t has its result in the multiplier result register
in t+2, so its consumer is in EX in t+2 at the earliest. A bank conflict adds
one cycle to a load for each cycle that the load waits for its grant in MEM,
and every stage behind it holds for that cycle.

Branches and jumps resolve in EX and load the redirect PC register. The
request for the target goes out in the next cycle, so a taken branch costs
three cycles. A loop of n instructions runs at most at n/(n+3) instructions
per cycle, so the workload's loop body has at least 32 instructions.

Memory system
-------------

Banks and interleave
~~~~~~~~~~~~~~~~~~~~

Eight single-port banks of 256 x 64 bits (``fakeram_256x64``) hold the 16 KB
at byte addresses 0x0000 to 0x3FFF. Consecutive 64-bit words go to
consecutive banks (bank = address bits 5:3, row = bits 13:6), so a sequential
fabric stream or a straight-line fetch visits each bank once in eight cycles.
The macro has no write mask, and the kit's simulation model ORs a write into
the old word. Every simulation therefore uses the project's own model of the
macro, in which a write replaces the word.

Arbitration
~~~~~~~~~~~

Five masters share the banks with two cores: the fabric port and each core's
instruction and data port. Each bank has its own arbiter, which grants one
request per cycle in this order:

1. a core request that has lost four cycles in a row (the starvation guard),
   data ports by core index first, then instruction ports by core index,
2. the fabric port,
3. data ports by core index,
4. instruction ports by core index.

A request that is not granted is held unchanged, also when its core flushes
its pipeline. Requests to one bank are served in grant order, so two accesses
to one address complete in grant order. The grant is combinational in the
request's cycle and the bank captures the request at the end of it.

Each core port counts the cycles in a row in which its request is raised and
not granted, whatever the reason: another master, a blocked store, a withheld
cycle or a repeat cycle. The count is cleared at the grant, and at four the
request is guarded. Guarded requests take the fixed order among themselves,
so a guarded request can still lose cycles to the guarded requests ahead of
it, and to the cycles in which its bank grants nothing.

Read-modify-write and the merge buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric port writes whole words. A core store of 8, 16 or 32 bits is a
read-modify-write in the bank controller, through the bank's one-entry merge
buffer. The row is read in the granted cycle, and at the end of that cycle
the buffer is marked full with the store's row while the store's lanes wait
in the request register. In the next cycle the SRAM returns the old word, and
at its end the buffer captures the merged word. The buffer writes the word
back in a later cycle in which the bank grants nothing and repeats no read,
because the write-back uses the SRAM's only port. The earliest such cycle is
the second after the store's grant. Until then:

- a read of the buffered row takes its data from the buffer, also when it is
  granted in the cycle in which the buffer is still filling,
- a store to the buffered row merges into the buffer,
- a fabric write to the buffered row writes the SRAM and empties the buffer,
  which gives the same result as replacing the buffered word, and
- a store to another row of the bank is blocked and not granted.

A blocked store loses like any other request. Without a further rule a
fabric master that reads one bank every cycle would keep the buffer full, and
the store would wait for ever. The bank therefore counts the cycles in a row
in which any core store is blocked by its buffer. From the fifth such cycle
it grants nothing until the buffer has written back, and the store can then
be granted by the guard. The write-back normally takes that one cycle. When
the first withheld cycle is the repeat cycle of a repeated read, the
write-back waits for the next cycle, so the bank grants nothing for two
cycles. The filling cycle is never among them, because a store can only fill
an empty buffer, and the count starts again after every cycle with no store
blocked.

Longest wait of a core request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory model (see "Protocol models") proves that no core request loses
more than 8 cycles in a row. That bound holds for the model's configuration:
one bank with the fabric, both data ports and the instruction port of core 1,
no repeated fetches, and a drain that starts when the blocked store itself
has lost four cycles. No bound is proved for all five masters. With both
instruction ports and repeated fetches the model showed the instruction port
of core 1 losing 13 cycles in a row.

Note that the bank starts its drain from the count of blocked cycles, which
leaves out the cycles that a store lost before the buffer blocked it. The
model's bound therefore does not hold for the RTL. In the following sequence
on one bank the fabric requests every cycle, and the stores of both cores (to
two different rows) and the fetch of core 1 are raised in cycle 1. The store
of core 1 loses 10 cycles in a row.

.. list-table::
   :header-rows: 1

   * - cycle
     - granted
     - store of core 1
   * - 1 to 4
     - fabric
     - loses, guarded from cycle 5
   * - 5
     - store of core 0 (guard), fills the buffer
     - loses
   * - 6
     - fetch of core 1 (guard)
     - blocked, first counted cycle
   * - 7 to 9
     - fabric
     - blocked, second to fourth counted cycle
   * - 10
     - nothing, the buffer writes back
     - loses
   * - 11
     - store of core 1 (guard)
     - granted

If the fabric pauses in cycle 9 and a repeated read of core 0 takes that
cycle, the write-back moves to cycle 11 and the store loses 11 cycles.

Store buffer, load check and FENCE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A store commits into the core's one-entry store buffer. The data port takes a
new request in this order:

1. the store in the store buffer,
2. a store that commits in this cycle, which goes onto the port at its
   commit edge and requests its bank from the next cycle on,
3. a load waiting in MEM,
4. a load entering MEM.

The buffer goes first because it waits for nothing but its bank, while the
load in MEM may be waiting for that very store. The read data of a load
flushed while its request waits is dropped. No new request is raised at the
grant edge of a repeated read, because the bank keeps the next cycle for the
repeat.

A load with no older store of its core in MEM, WB, the write-back register or
the store buffer requests as it enters MEM, so the bank can grant it in its
first cycle there. Any other load waits in MEM and requests from the cycle
after the one in which all of the following hold:

- no older store of its core is in the write-back register,
- WB and the store buffer do not both hold a store, and
- a store in WB or in the store buffer is to another 64-bit word.

The first two conditions make sure that the instruction ahead of a granted
load can commit in the next cycle, so the load moves on from WB while its
read data is valid. With one store in the store buffer and another behind it
in the write-back register, that store could not commit, WB would hold, and
the returned word would be gone. The last condition orders the load after an
older store to its word, whose new data the merge buffer supplies once the
store is granted. For example, with ``sw x2, 0(x1)`` in the write-back
register and ``lw x3, 4(x1)`` in MEM (x1 a multiple of 8), the store commits
and can be granted in the next cycle. The load requests in the cycle after
that grant and reads the merged word from the buffer, three cycles later than
it would without the store.

A ``fence`` waits in ID until no older store of its core is left in EX, MEM,
WB, the write-back register or the store buffer. The store buffer empties at
the grant edge of its store, so the fence leaves ID at the earliest in the
cycle after the last older store is granted. Waiting for commit would not be
enough, because a committed store can sit in the store buffer while a later
load to another bank is granted first. A granted store is visible to every
master, since a read of its row takes the merge buffer's word.

The fetch buffer does not see fabric writes or stores. Code is loaded through
the fabric port while the cores are held, and a core starts at 0x0000 when
its run bit is set. Clearing a run bit resets that core at once, and a
committed store still in its store buffer is lost.

Fabric port and its share of a bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric port registers both directions at the west edge. ``fab_req_ready``
comes from a flop of a two-entry skid buffer, so the port sustains one beat
per cycle (64 bits at 960 MHz, 7.68 GB/s). A read that its bank grants at
once is answered two cycles after it is accepted, as "Gable-MCU interface",
section "Fabric port", states.

A sequential stream meets each bank once in eight cycles and is rarely
delayed. A stream whose every beat hits one bank competes with the cores
there. The fabric loses a cycle only to a guarded core request, to a cycle
withheld to drain a merge buffer and to the repeat cycle of a replayed read,
which bounds its loss on such a stream outside replays:

.. list-table::
   :header-rows: 1

   * - core traffic on the same bank, every cycle
     - fabric beats lost
   * - one load or fetch port
     - 1 in 5 (four wins, then the guard)
   * - one port storing to rows other than the buffered one
     - 2 in 6 (four wins, the drain cycle, the store)
   * - each further port
     - about one more beat in five, or two in six for a store port

The workload run, with both cores in a multiply loop and the fabric streaming
sequentially, must still reach 950 beats per 1,000 cycles.

Error prediction and replay
---------------------------

Canary groups
~~~~~~~~~~~~~

Each core has canaries on four groups of end registers. The main value of
every group is a plain register, so each compare is a two-input XOR of two
flops.

.. list-table::
   :header-rows: 1

   * - group
     - end register
     - captured at the end of
     - compared in
   * - 0 ALU result
     - EX/MEM register
     - EX
     - MEM
   * - 1 branch target
     - redirect PC register
     - EX
     - MEM
   * - 2 multiplier result
     - multiplier result register
     - MEM
     - WB
   * - 3 load return
     - write-back register (every result)
     - WB
     - commit cycle

With 32 canaries per group that is about 130 canaries a core. A canary flop
takes the same D input as its main flop through a ``gable_delay_line``: seven
delay steps of kit cells and an 8:1 tap mux, with setting 0 the mux alone. The
setting is one 3-bit register for both cores. The delay lines are instantiated
in RTL and kept with dont_touch so that optimization cannot remove them. The
line gives 0 while the core is in reset, because the selects of its last mux
level are gated with the reset, so the canary flop has no reset gate of its
own in its data path.

A transition on D that comes later than the edge less the window reaches the
canary after the edge, so the canary and the main flop differ in the next
cycle. The window before the edge costs no hold padding. The canary's D path
is the main path plus the delay line, so its hold check is no harder than the
main flop's while its window is positive (see below), and STA checks hold on
the shortest tap.

Delay line
~~~~~~~~~~

The window at setting s is the mux's delay plus s steps. Both have to be the
same for a rising and a falling edge, since a canary sees both, and every cell
is SLVT to keep them short. Each step is a pair of inverters (INVx1, then
INVx2, which drives the next step and a mux input), so either edge passes one
rising and one falling output. The mux levels are AOI22, OAI22 and a pair of
NAND2 gates, so each pair of levels has one series pull-up and one series
pull-down on either edge. From the library's tables at 15 ps of input slew
and about 1 fF of load (rise and fall, ps):

.. list-table::
   :header-rows: 1

   * - cell
     - SS
     - FF
   * - INVx1 driving INVx2
     - 10.8 / 8.8
     - 6.4 / 5.2
   * - INVx2 driving a step and a mux input
     - 8.1 / 6.5
     - 4.9 / 3.7
   * - AOI22xp5, A1 to Y
     - 14.2 / 10.2
     - 8.2 / 6.1
   * - OAI22xp5, A1 to Y
     - 13.1 / 9.5
     - 7.4 / 6.0
   * - NAND2xp5, A to Y
     - 12.5 / 9.0
     - 7.8 / 5.0

A step is then 17 ps at SS and 10 ps at FF for either edge, and the mux 45 ps
and 27 ps. The eight settings give about 45 to 165 ps at SS and 27 to 97 ps at
FF before wires, which leaves room under 250 ps for the wires and for the
spread between canaries.

The first delay lines used seven LVT delay cells (HB1xp67) and a mux of LVT
AO22 gates. Routed, a step was 26.6 ps at SS and the mux with the canary's
reset gate about 94 ps, which puts setting 7 near 280 ps for a canary tapped at
its main flop's D pin. A second version with SLVT buffers (BUFx2) and SLVT
AO22 gates met 250 ps, but its falling edge was 28 ps slower than its rising
edge at setting 7, because the AO22's output falls through a series pull-up,
and the windows of the two edges spread over 56 ps (run record "Canary
windows closed").

Compare, reduction and commit enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each cycle the XOR of every canary with its main flop is OR-reduced over
all of a core's canaries. The result drives, in the same cycle, the hold
enables of that core's commit registers: the register-file write enable, the
commit PC, the CSRs, the store-buffer push and the retired-instruction
counter. Every group is compared no later than the commit cycle of its own
instruction, so a mismatch always concerns an instruction that has not
committed, and the instruction in the write-back register does not commit
either.

A canary can only differ from its main flop in the cycle after an edge at
which the end register took a new value. For the multiplier and load-return
groups that edge is a valid capture (``capture`` high). The EX/MEM register
also loads in cycles without a valid ALU result (a bubble, or while a load
waits in MEM), and the redirect PC register is also the fetch PC register,
which moves with every sequential fetch request. These two groups can
therefore predict after such edges too, and the flush then only costs a
replay. An injected mismatch comes only at a valid capture. Compares are off
in the flush cycle.

The compare paths are timed normally. Their slack at SS is the time a canary
that samples moving data has to resolve before the commit enables take its
value, so it has a floor. With late resolutions at a rate N over all
canaries, a flop time constant tau at SS and a mean time between failures T,
the floor is

.. math::

   t_{floor} = \tau \, \ln(N \, T)

We take N = 48,000 per second (one per 48 kHz frame, in either grade, so the
floor does not move with the clock) and T = ten years
(3.16e8 s). Then N T = 1.5e13 and ln(N T) = 30.3, so the floor is about 30
time constants. Each factor of ten in N adds 2.3 time constants.

Every canary is an ``SDFHx1_ASAP7_75t_L`` scan flop. We simulated its tau at
SS, 0.63 V and 100 C with the kit's transistor models and cell netlist
(``make tau``, run record "Canary flop time constant"). Over clock-to-QN
times of 125 to 210 ps, clock-to-QN grows by about 12 ps for each factor of e
by which the data edge comes closer to the critical offset. The time constant
with which the flop leaves its balance point grows for about 200 ps after the
clock edge and then settles at 13.3 ps, with rising and falling data alike.
The floor lies beyond that time, so we take tau = 13.3 ps and the floor is
403 ps. The earlier floor of 200 ps rested on an estimated tau of at most
6.6 ps and does not hold.

The layout holds every path through a compare XOR to the floor by a
maximum-delay bound of the period less 403 ps (``constraints/flow_margins.sdc``),
so that repair sizes the reduction, and the own compare check tests 403 ps.
The timer takes the 30 ps setup uncertainty off that bound as well, so the
compare path may take the period less the floor less the uncertainty, 513.9 ps
at 1,056 MHz and 608.6 ps at 960 MHz.
The routed compare slack of release 1.2 is 455.4 ps on core 0 and 450.4 ps
on core 1 at SS with the sign-off extraction (run record "Release 1.2"),
which covers tau up to 14.8 ps. With the old bound of 200 ps the reduction
kept its smallest gates and the slack was 319.0 ps (run record "Compare floor
from the simulated time constant").

Canary windows
~~~~~~~~~~~~~~

Setup to the canaries' D pins is false-pathed, one line per group with its
reason, because a canary that misses setup is doing its job. That leaves
each canary's real window unchecked by STA, so a script of our own checks it
at SS and FF on the routed design. For each direction of the data edge, the
window of a canary at a setting is the arrival of that edge at the canary's
D pin less its arrival at the main flop's D pin, each measured from the
flop's own clock arrival. That is the delay line at the setting, the wire to
it and the pair's clock skew. The check fails if, at any of the eight
settings, a window of either edge is

- below 0 ps, because the canary would then sample later than its main flop
  and its hold check would become harder than the main flop's,
- above 250 ps, because the canaries would then flag paths with a quarter of
  the period to spare and cost replays for no margin, or
- more than 40 ps wider or narrower than another window at the same setting,
  because one common setting must mean about the same margin on every path.

The script reports every canary's window at every setting. The layout keeps
the windows equal in four ways:

- Each delay line hangs on the main flop's own D net. The RTL taps the next
  value ahead of the main flop's reset gate, and repair can put buffers
  between that point and the D pin, so the flow moves the line's input onto
  the D net after every step that can change it. The value is the same, since
  the line gives 0 in reset.
- After global placement each pair becomes a block of three rows, the
  delay line in chain order above the main flop (each first-level mux cell
  next to its taps) and the rest of the mux, the selects and the canary
  below it. The blocks are legalized among themselves and held in place,
  and the rest of the placement is spread around them.
- A canary takes its clock from the same leaf net as its main flop.
- A weak gate driving a main flop's D net slows the line's first stages, so
  the flow upsizes such drivers within their own family until the slew at
  the D pin is at most 50 ps at SS. Where no larger cell exists, a buffer
  goes in front of the D net if the main flop has at least 40 ps of setup
  slack to pay for it.

Flush and restart
~~~~~~~~~~~~~~~~~

A mismatch flushes the pipeline in the next cycle, the flush cycle, in which
the core's ``predict`` output pulses and every stage, the write-back register
included, is emptied. Fetch restarts at the oldest instruction that has not
committed, taken from the mismatch cycle: the instruction in the write-back
register, else the oldest in WB, MEM or EX, else the instruction at the
decode PC. The decode PC is the next instruction for ID, whether it is in the
fetch buffer, still being fetched or not yet requested.

The first item of a replay runs alone until it commits. Its compares are
ignored, so every replay commits at least one instruction or takes an
interrupt, even with the window at its widest and the code at its highest.
The item is the restart instruction, or an interrupt that is pending when
the replay issues: an interrupt is held back only once the replay has issued
an instruction, so a pending, enabled interrupt is taken at the latest by
the next replay, whatever the injection interval. Each stage register captures it at the second edge after
the edge at which it last moved, so its paths have two periods (the divider
steps every second cycle). A load that waits in MEM for its grant is the
exception. It moves to WB at its grant edge, which can be the first edge
after it entered MEM, and WB counts its two cycles from there. Counting from the start of the replay instead would put
the read data at the wrong edge for a load granted at an odd edge.

Every fetch request from the flush until the instruction leaves ID carries
``repeat``, with one fetch in flight at a time, and so does its load. The
bank repeats the read in the next cycle and grants nothing else in it, so the
read data is steady for two cycles, and the fetch buffer takes the word at
the second edge after the grant.

In straight-line ALU code with no other traffic on its banks, one replay
adds exactly 17 cycles, so 200 predictions in a frame of 20,000 cycles take
about a sixth of the core's time.

Error injection
~~~~~~~~~~~~~~~

The ``INJECT`` register forces a mismatch on a chosen core and group, once or
every Nth capture, as "Gable-MCU interface", section "Error injection",
states. The testbench uses it to prove that a prediction only ever forces a
safe replay: every result must still match the reference model.

Error-rate unit and controller
------------------------------

The loop follows the DVS and DWS module of "Negative Design Margin
Realization through Deep Path Activity Detection Combined with Dynamic
Voltage Scaling in a 55 nm Near-Threshold 32-Bit Microcontroller", section
3.4. Its timer, counter and comparator with a high and a low threshold are
kept. That design widens the window on errors found by a separate detection
circuit and raises the supply on a high prediction rate or when the window
is about to overflow. We have no detection circuit, so the prediction count
alone drives both, and we leave out its table of window settings per voltage.

The frame timer counts ``FRAME`` cycles (20,000 at reset, one 48 kHz frame at
960 MHz; software writes 22,000 for one frame at 1,056 MHz)
and each core's counter counts that core's predictions. Both run whether or
not the loop is enabled. A high event is a prediction that leaves a core's count at or above the
high threshold before the timer expires; it sets ``IRQ_STATUS`` bit 0 and starts a
new frame. A low frame is one that expires with every count below the low
threshold. With ``LOOP`` enabled the controller moves the supply first and the
window second:

- at a high event it raises the code by one if the code is below its upper
  limit, and with the code at or above its upper limit narrows the window by
  one setting if the window is above its lower limit,
- at the end of a low frame it lowers the code by one if the code is above its
  lower limit, and with the code at or below its lower limit widens the
  window by one setting if the window is below its upper limit,
- no step is taken while a code transfer to the regulator is in progress.

We step the window only at the ends of the code range because a wider window
flags more paths. Had high events widened it, each step would raise the rate
that caused it, and the window would sit at its upper limit. With the supply
moving first, a high rate at the highest code means the window is too wide,
and a low rate at the lowest code means there is room to warn earlier. A
window change can flag spurious predictions while the new setting settles
(its nets reach some canaries more than a period late), which only replay. Software
that wants a fixed window sets its two limits equal.

Each new code crosses to the clk_aon half by a level handshake and goes out
on the regulator port. After either clock domain leaves reset, the controller
first sends its current code and takes no step until that transfer has been
acknowledged, so the regulator and the controller agree again (after a
clk_core reset the code is the reset code 0x80). The port raises
``vreg_req`` only while ``vreg_ack`` is low.

The lower code limit resets to the reset code, so no downward step is
possible until software programs it. Software must keep the lower limit at or
above the code that gives 0.63 V. The block's sign-off corner is SS, 0.63 V, and
the fabric-to-SRAM request path and the other crossbar paths have no canary,
so a lower supply could make them fail without any prediction.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clk_core
     - clk_aon
     - use
   * - ``func``
     - 960 MHz (1041.6 ps), or 1,056 MHz (946.9 ps) in the faster grade
     - 19.2 MHz (52.083 ns)
     - operation
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - scan shift, ``test_mode`` and ``scan_en`` high
   * - ``mbist``
     - as in ``func``
     - 19.2 MHz
     - memory BIST at speed

The two clocks are asynchronous. Every crossing is a ``gable_sync2`` or a
four-phase level handshake whose data is held while the request level is
high, constrained with clock latency ignored to 1,000 ps in the 960 MHz grade
and to one 946.9 ps period in the 1,056 MHz grade, and false-pathed for hold.

The two grades are one part, binned at test. 1,056 MHz is 22,000 times the
48 kHz frame rate, as 960 MHz is 20,000 times. Each grade has its own
constraint file per mode (``constraints/func.sdc`` and
``constraints/func_1056.sdc``, and so on), which differ only in the period
and the crossing bound. Synthesis and layout take the 1,056 MHz files.

Each reset is asserted asynchronously and leaves its ``gable_reset_sync`` on
the second edge of its clock. Every other flop has a synchronous reset,
because ASAP7's scan flops have no asynchronous reset. The clk_core
synchronizer (``SYNC_ASSERT``) clears only its first stage at once, so the
domain reset falls on the first clk_core edge after ``rst_core_n`` falls. A
reset that arrived inside the SRAM's sampling window and reached its inputs
through the bank logic could write part of a word, which no later reset
repairs, so the raw pin reaches nothing in the domain but that first stage
and the fabric port's two output gates. In ``test_mode`` the clk_aon
synchronizer is bypassed. The clk_core one is not, because synthesis folds a
bypass multiplexer into the reset logic of every register, and with
``test_mode`` low that logic would still carry the raw pin structurally.
Its second stage is a scan flop, so scan patterns set the domain reset. A
core's own reset is the domain reset
ANDed with its run bit.

Reset of clk_core alone
~~~~~~~~~~~~~~~~~~~~~~~

The cores, the crossbar, the error-rate unit, the controller and the fabric
port are reset, at the second clk_core edge after ``rst_core_n`` falls. A
write that a bank grants before that edge is made whole. ``fab_req_ready``
and ``fab_rsp_valid`` are also gated by the ``rst_core_n`` pin, so no beat is
accepted from the moment the reset arrives, and reads outstanding at that
moment are discarded.
The fabric master must be reset with ``rst_core_n``. The banks keep their
contents, but a word waiting in a merge buffer and a store in a store buffer
are lost. Every clk_core register returns to its reset value, the run bits
included, so the cores stay held until software sets them again. ``irq_out``,
``mbist_done`` and ``mbist_fail`` are low.

The clk_aon registers keep answering. A transfer to a clk_core register waits
with ``reg_ack`` low, because the clk_aon half holds its request level while
the synchronized clk_core reset is active, and completes once the domain has
left reset. The regulator port finishes any transfer it has begun. Once the
domain leaves reset, the controller sends its reset code 0x80 before any step.

Reset of clk_aon alone
~~~~~~~~~~~~~~~~~~~~~~

The register and regulator ports return to idle, with ``vreg_code`` at 0x80
and ``VREG_STATUS`` at its reset value. A register transfer in flight gets no
acknowledge. The clk_core half of each crossing drops a transfer that it has
not yet acknowledged, and a register write that has already been performed
stays done. The cores, the banks and the fabric port run on. The controller
takes no step while the domain is in reset, and after it leaves reset sends
its current code before any step.

Each half of a crossing ignores the other's level until its own synchronizer
has settled after its reset. An idle crossing has no request level, so a
reset on either side can neither create nor repeat a transfer.

Clock gating
~~~~~~~~~~~~

Clock gates are ``gable_icg`` wrappers placed in the RTL: one per register-file
word, per multiplier and divider stage, per bank request register, per SRAM
macro and for the BIST. The macro's gate is enabled with the bank's chip
enable, because the kit view charges its clock power on every edge whatever
the chip enable. Every enable is ORed with its domain's synchronized reset, so
a synchronous reset reaches the flops behind a closed gate. The test enable
of every gate is ``scan_en``.

Registers that load rarely have gates of their own, each opened on early
terms that cover every load, so that the registers' own enables decide as
with a free clock. Outside reset and scan shift, each gate may pass an edge
only where its rule allows:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - passes an edge outside reset only when
   * - ``core[N].u_core_gate``
     - the whole of core N
     - the core's run bit is set, or on the first edge after it clears
   * - ``u_fetch.u_buffer_gate``
     - the three fetch buffer words
     - an instruction response arrives, or the head is in the upper half of
       the first word (a shift can follow)
   * - ``u_csr.u_word_gate``
     - ``mtvec``, ``mscratch``, ``mepc``, ``mcause``
     - a trap or a CSR write commits
   * - ``u_csr.u_upper_gate``
     - the upper words of ``mcycle`` and ``minstret``
     - a lower word is all ones, or a CSR write commits
   * - ``u_mem_aux_gate``, ``u_wb_aux_gate``, ``u_wbreg_aux_gate``
     - the aux word of MEM, WB and the write-back register
     - the stage before holds a load, a store or a CSR instruction (for the
       write-back register, a store or a CSR write)
   * - ``u_regfile.u_pending_gate``
     - index and value of the register file's write register
     - a register write is ready to commit (the write-back register holds
       one and may commit, hold or not)
   * - ``u_ex_pc_gate``, ``u_mem_pc_gate``, ``u_wb_pc_gate``,
       ``u_wbreg_pc_gate``, ``u_restart_pc_gate``
     - bits 31 to 14 of the ID/EX, EX/MEM, MEM/WB, write-back and restart
       PCs
     - the register or the PC that it loads from has a one in bits 31 to 14
       (on the way to a fetch fault)

Each rule is an assertion in the RTL next to its gate, checked at every edge
of the gated clock in every bench run, so a gate that stays open where its
rule says closed fails the run. Synthesis adds gates of its own on register
enables, which the netlist equivalence covers.

Scan
----

Full scan has 16 chains, with lengths within one flop of each other, on
``scan_in[15:0]`` and ``scan_out[15:0]`` at the south edge. Chains are
stitched by location after global placement. Within a chain the flops
behind one clock gate follow each other, because a hop between two gates'
subtrees sees their skew in hold. A lock-up latch is inserted wherever a
chain passes from one clock to the other. The spare flops stay off the
chains. In shift both clocks run
at 100 MHz, ``scan_en`` is high and ``test_mode`` bypasses the clk_aon reset
synchronizer, while the clk_core domain reset comes from its synchronizer's
second stage, a scan flop. We expect about 8,000 flops with two cores, so about 500 per
chain and 5 us per load at 100 MHz (estimate). The SRAMs are not on the
chains and are tested by the BIST. Their read data is unknown during a scan
capture.

Memory BIST
-----------

One controller runs March C- on all eight banks in parallel at speed:

1. up or down, write 0,
2. up, read 0 and write 1,
3. up, read 1 and write 0,
4. down, read 0 and write 1,
5. down, read 1 and write 0,
6. up or down, read 0.

With 10 operations per row and 256 rows that is 2,560 cycles, about 2.7 us
at 960 MHz. A start comes from the synchronized rising edge of
``mbist_start`` or from a write to ``MBIST``. A pin that is high when the
clk_core reset ends starts nothing until it has been low. A start is refused, with ``STATUS``
refused set and nothing else changed, while any run bit is set or while the
BIST runs.

On an accepted start the fabric port stops accepting requests, the BIST waits
until every accepted fabric request has been granted and answered, and the
merge buffers are emptied without being written, since the test overwrites
every row. While the BIST runs, ``fab_req_ready`` is low and the arbiters
grant nothing. At the end ``mbist_done``, ``mbist_fail``, ``STATUS`` and its
per-bank fail map are set, ``IRQ_STATUS`` bit 1 is set, and every bank holds
zero.

Floorplan
---------

Cell and area estimate
~~~~~~~~~~~~~~~~~~~~~~

The units above add up to about 49,200 synthesized cells with two cores.
Repair, about five hold buffers on each of the 74 inputs of each macro at FF
(8 x 74 x 5 = 2,960), and the clock tree bring that to 53,000 to 57,000
placed cells, taps and fill not counted. We size the outline for 55,000 cells
of about 0.105 um2 each on average, which is 5,800 um2 (estimate). The eight
macros take 8 x 16.72 x 42.0 = 5,618 um2.

Outline
~~~~~~~

Utilization is counted as cell and macro area over the core area less the
keep-out. For a 4:3 outline of width W the keep-out is (W/5)^2 = 0.04 W^2, so
the usable area is 0.75 W^2 - 0.04 W^2 = 0.71 W^2. At 54%:

- area needed = (5,800 + 5,618) / 0.54 = 21,140 um2,
- W = sqrt(21,140 / 0.71) = 172.6 um and H = 0.75 W = 129.4 um,
- keep-out side = W / 5 = 34.5 um, area 1,190 um2.

The outline was fixed at RTL freeze from the measured cell area, by the same
arithmetic: 11,210 um2 of cells and macros at the floorplan gave a die of
173.34 x 129.87 um (22,512 um2) with a core of 171.18 x 127.71 um inside a
1.08 um margin, and a keep-out of 34.67 um. The floorplan script now takes
these figures as given and reports the utilization that the current cell area
gives inside them.

Bank array
~~~~~~~~~~

The macros form two rows of four west of centre, next to the fabric port.
Each row is two back-to-back pairs. Within a pair one macro is mirrored (MY)
and one is not (R0), so their pin edges face one vertical channel of
14 um. That width gives the channel rows their well taps and room for the
hold buffers on the macro inputs. The array measures

- width: 4 x 16.72 + 2 x 14 = 94.9 um, about 100 um with halos,
- height: 2 x 42.0 + a 12 um crossbar channel between the rows = 96 um.

The pin channels open into the east-west crossbar channel, which runs to the
cores.

Placement
~~~~~~~~~

The fabric port logic sits in a strip about 5 um wide along the west edge,
with the array east of it. That leaves about 67 um east of the array for the
two cores, core 0 to the northeast and core 1 below it. At 0.105 um2 a cell
the cores need 2 x 17,700 x 0.105 = 3,720 um2, or about 6,200 um2 at 60%
local density. The region east of the array is about 67 x 129 = 8,640 um2,
less the keep-out and the strip that lines it, so the cores are tight there.
The crossbar logic therefore takes the strips of 16.5 um north and south of
the array ((129 - 96) / 2). The low-power logic (the BIST controller, the
clk_aon logic, the register bridge and the error-rate unit) lines the north
and west sides of the keep-out, so core 1 does not abut the corner without a
bump.

The keep-out is the southeast square of 34.5 um. It holds a hard placement
blockage and routing blockages on M1 to M7, and no power shapes below M8.
Only M8 and M9 straps cross it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - fabric port
   * - north
     - register port, regulator port, interrupts, clocks and resets
   * - south
     - scan and test pins, ``mbist_*``

The SRAM clock pins hang on the register clock tree behind their clock gates,
with no separate tree for the macros.

Every signal pin keeps the layer and shape it had in release 1.0. They were
written once from that layout into the pin file ``flow/pins.csv`` by
``scripts/pin_file.py``, and the floorplan places each pin from the file, so
that a rebuilt layout never moves a pin under the chip's routing. The
floorplan stops on a port that the file lacks, and the floorplan DEF and the
LEF abstract of ``make views`` are compared with the file pin by pin.

Spare cells
~~~~~~~~~~~

Spare cells let us fix a logic bug by changing metal and vias alone. We size
them at about 1% of the placed instances, which at 57,000 instances is 570
cells. A group holds 16 cells that together can build a small fix:

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - ``INVx2_ASAP7_75t_R``
     - 2
   * - ``BUFx2_ASAP7_75t_R``
     - 2
   * - ``NAND2xp5_ASAP7_75t_R``
     - 2
   * - ``NOR2xp33_ASAP7_75t_R``
     - 2
   * - ``AOI22xp5_ASAP7_75t_R``, ``OAI22xp5_ASAP7_75t_R``
     - 1 each
   * - ``XOR2xp5_ASAP7_75t_R``, ``XNOR2xp5_ASAP7_75t_R``
     - 1 each
   * - ``SDFHx1_ASAP7_75t_L``, the design's own flop
     - 1
   * - ``TIELOx1_ASAP7_75t_R``, tying the inputs
     - 2

The cells are 5.13 um wide in all, or 1.39 um2, and each group is put down in
two rows. Every input is tied low by one of the group's two tie cells and
every output is open. The groups lie on a square lattice with a pitch of
22.68 um (84 rows). A second lattice, offset by half the pitch, adds a group
wherever at least half of the flops within half a pitch belong to a core or
the crossbar, so those areas get twice the density. A point within 4 um of a
macro, the keep-out or the core edge is dropped, which keeps every group out
of the keep-out and the macro halos.

Spares are placed after global placement and held dont_touch through repair,
the clock tree, routing and fill, except the flops, because a dont_touch flop
stops the clock tree builder. The flops are unread and have a tied clock, so
no step removes them, and each stage reports that every spare is still there
with its inputs tied. The lattice gives 36 groups (12 of them on the offset
lattice), 540 cells and 49.9 um2, which is 1.0% of the 56,607 placed
instances of release 1.2. From release 1.2 on, the groups are fixed to
release 1.1's (``flow/spare_groups.csv``). They raise the floorplan
utilization inside the fixed outline from 54.4% to 54.6%.

The spare flops are not on the scan chains. Their clock is tied, so they
would shift nothing, and giving each a clock would add 36 sinks across the
die to the tree for flops that hold no state. A fix that uses one connects
its clock and D and leaves SE and SI tied, so it adds one flop that scan
does not reach.

Metal fixes
~~~~~~~~~~~

``make eco-metal`` takes the routed database of the release and a change
file, and makes the change by reconnecting pins of cells that are already
placed, the spares and the revision tie cells in the first place. No cell is
added, removed, moved, resized or changed in threshold voltage, and the
stage stops if one was. It destroys the wires of every net whose pins
changed, routes them again incrementally, and writes the database, DEF,
netlist, SPEF and GDS into ``build/eco_metal``.

The base layers are every layer below M1 and V1: wells, fins, active, gates
and gate cuts, the implants and threshold-voltage layers, the local
interconnect (LIG, LISD), V0, and the cell and die outlines. The cells draw
their own wiring in M1 and reach it through V0, so a change that moves no
cell leaves every base layer alone. The stage checks that with a KLayout XOR
of the base layers between the release GDS and the ECO GDS, and it checks the
XOR itself on a copy of the ECO layout in which one cell was moved by a site,
where the XOR must fail. The RTL and bench change goes in a patch beside the
change file. The stage applies it to a copy, synthesizes that copy and proves
the ECO netlist equal to it, and the ECO layout has a sign-off configuration
of its own with a ``[frozen]`` table. ``tests/eco/trial`` holds a trial fix
that is never released.

Instance names are not drawn in any layer, so a change file may rename a
reused cell after the patched RTL's register, and the stage holds the renamed
cell to its old master and place. The RTL check then pairs registers by
their new names. The frozen check matches placement by name and sees a
renamed cell as removed, so the configuration's ``[frozen]`` table excepts
the old names.

Power grid and bumps
--------------------

Bumps
~~~~~

Supply enters only from the package bumps over the block, at a 45 um pitch,
VDD and VSS alternating as a checkerboard centred on the outline. Along
172.6 um, four columns span 3 x 45 = 135 um and leave (172.6 - 135) / 2 =
18.8 um at each side. Along 129.4 um, three rows span 90 um and leave 19.7 um.
That is twelve sites:

========  ======  ======  =======  =======
y (um)    x 18.8  x 63.8  x 108.8  x 153.8
========  ======  ======  =======  =======
109.7     VDD     VSS     VDD      VSS
64.7      VSS     VDD     VSS      VDD
19.7      VDD     VSS     VDD      (none)
========  ======  ======  =======  =======

The southeast site lies over the keep-out (x above 138.1 um, y below 34.5 um)
and is left out. VDD has six bumps and VSS five, and the grid is sized for
VSS. The VSS bumps serve 22,300 um2, one per about 4,450 um2, and the cells
beside the keep-out are up to about 70 um from the nearest VSS bump (from the
east edge at y = 35 um to the bump at 108.8, 64.7). We model each bump as a
20 um square on M9 that feeds the M9 straps under it.

Grid
~~~~

Signals use M1 to M7 and only power uses M8 and M9. The grid has M1 and M2
rails on every row, M5 and M6 straps that are sparser over the crossbar
channel, thin M7 straps, and wide M8 and M9 straps that carry most of the
current.

Power and IR budget
~~~~~~~~~~~~~~~~~~~

The limit is a static drop of 3% of 0.7 V (21 mV) on each of VDD and VSS at
1.25 times the peak workload's power. Static drop scales with current, so the
limit at the workload's own power is 3% / 1.25 = 2.4% (16.8 mV), which is the
figure the sign-off configuration holds.

We estimate 20 to 30 mW of logic at TT. The macros are the other part. The
specification's estimate is 2.0 mW for a macro accessed every cycle. The kit
view charges about 1.35 pJ on each clock edge, 2.7 pJ a cycle, or 2.6 mW for a
macro clocked every cycle at 960 MHz. At 1,056 MHz the estimate scales with
the clock at the same energy per access, to 2.2 mW per macro accessed every
cycle. Because the view's figure is above the
estimate, we let the view's figure stand. With the macro clocks gated by their
chip enables, the workload clocks about 2.5 to 3 macros a cycle (the fabric
stream, fetches and data accesses), about 7 mW. The total is about 30 to
40 mW, or up to 1.8 W/mm2 over 0.0223 mm2. At 1.25 times 40 mW and 0.7 V the
supply current is 71 mA, 14 mA for each of the five VSS bumps, and the whole
VSS net must stay within 21 mV / 71 mA = 0.30 ohm from bumps to the worst
cell. These figures rest on the typical-only SRAM view and are estimates.
IR drop is a main design driver from the first grid.

Compact outline
---------------

The compact derivative is the same block, with the same netlist, the same
960 MHz grade and the same limits, in a 4:3 outline of at most 85% of the
standard outline's area. ``make OUTLINE=compact`` builds it in
``build/compact`` from the synthesized netlist that the standard outline also
uses, and the standard outline stays as released. Its own files stand in
``flow/compact`` (outline settings, bumps, pins and spare groups) and its
sign-off configuration is ``signoff/gable_mcu_compact.toml``.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The limit is 0.85 x 22,512 = 19,135 um2. A 4:3 rectangle of that area is
159.73 x 119.80 um. Both sides are rounded down to whole rows and sites:
443 rows of 0.27 um give a height of 119.61 um, and 2,953 sites of 0.054 um
give a width of 159.462 um, a ratio of 1.3332. The die is then 19,073 um2,
84.7% of the standard outline.

The core lies inside the same 1.08 um margin and measures 157.302 x
117.45 um. The keep-out side is a fifth of the width, 31.89 um. As on the
standard outline, its part inside the core is rounded up to whole rows and
sites, 115 rows and 571 sites (30.83 x 31.05 um), so the keep-out measures
31.91 x 32.13 um from the die's southeast corner and its west edge lies on
the site grid at x = 127.548 um. That leaves 17,518 um2 of free core, so the
11,363 um2 of synthesized cells and macros sit at 64.9% utilization at the
floorplan, against 54.8% on the standard outline.

On the standard outline placement added 1,120 um2 of scan, taps, canary
buffers, spares and repair (60.2% placed). The same growth would give 71.2%
placed here. The floorplan check's ceiling for placed utilization is our own
target, 74% on this outline (70% on the standard one), which leaves room for
that growth and about three points more. It is not a limit of the
specification.

Bank array
~~~~~~~~~~

The data flow decides the arrangement. Fabric requests enter at the west
edge and go to every bank. Core requests come from the east, and each bank's
read data must return to both cores through the crossbar's return mux. The
standard outline puts its crossbar logic in strips of 16 um north and south
of the array. With 10.3 um less height those strips would shrink to about
10.6 um each, too thin for the crossbar and far from the other row's banks.

The compact array therefore puts the two bank rows against the north and
south core edges and leaves one crossbar channel of 33.45 um between them.
All crossbar logic then sits in one block between the rows, within about
17 um of every pin channel's mouth, and the channel runs straight east to
the cores.

.. list-table::
   :header-rows: 1

   * - item
     - standard outline (um)
     - compact outline (um)
   * - fabric strip west of the array
     - 12.96
     - 10.80
   * - pin channel of each pair
     - 17.28
     - 15.12
   * - crossbar channel between the rows
     - 12.15
     - 33.45
   * - array extent (x)
     - 14.04 to 115.48
     - 11.88 to 109.00
   * - bank rows (y)
     - 16.75 to 58.75, 70.90 to 112.90
     - 1.08 to 43.08, 76.53 to 118.53
   * - region east of the array
     - 56.8 wide
     - 49.4 wide

The pairs keep their orientation (MY on the left, R0 on the right, pins
facing the pin channel). A pin channel of 15.12 um holds rows of 13.0 um
between the halos, which get taps at both ends. The fabric strip holds the
fabric port's one flop per signal and its 563 um2 of logic at about 44%.

Each pin channel is now closed at the core edge. The macro's read data
leaves from the lower 18 um of its pin edge and its address, write enable,
chip enable and clock from the upper 4 um, so in the north row the request
pins sit 38 um from the crossbar channel. Flipping the north row top to
bottom (R180 and MX) brings them to the channel. The floorplan supports
that, but the attempt with the flipped row routed with 8 ps less setup slack
than the one without (``runs/2026-12-23-compact-floorplan.rst``), so both
rows keep MY and R0.

Placement regions
~~~~~~~~~~~~~~~~~

Placement is not fenced, as on the standard outline. The table gives where we
expected the logic and its local density, from the area that each region held
on the released standard layout, and what the placement of the chosen
attempt put there (cells, taps and repair, after detailed placement). The
average over the free core less the macros is 61%, against 48% on the
standard outline, so the global placement density target rises from 0.62 to
0.70. The cores do not fit east of the array by the specification's own
estimate (2 x 17,700 x 0.105 = 3,720 um2 for the cores alone), and they
spill into the east end of the crossbar channel, which the placement bears
out.

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - logic expected (um2)
     - density expected
     - placed (um2)
     - density placed
   * - fabric strip
     - 1,268
     - 560 (fabric port)
     - 44%
     - 618
     - 49%
   * - crossbar channel, pin channel mouths included
     - 3,249
     - 2,100 (crossbar, return mux, arbiters)
     - 65%
     - 1,960
     - 60%
   * - pin channels beside the banks
     - 2,540
     - 1,500 (bank interfaces, macro hold buffers)
     - 59%
     - 1,360
     - 54%
   * - east region less the keep-out
     - 4,845
     - 2,950 (both cores, register bridge, error-rate unit)
     - 61%
     - 2,840
     - 59%

Core 0 takes the northeast and core 1 the east above the keep-out. The
low-power logic lines the keep-out's north and west sides as on the standard
outline.

Cell area to recover
~~~~~~~~~~~~~~~~~~~~

The standard layout is built for 1,056 MHz and signed off at both grades.
The compact layout is built for 960 MHz alone, so repair needs fewer buffers
and smaller cells on the cores' and the crossbar's long paths. The released
layout holds 387 um2 of repair buffers and some 700 um2 of growth of the
mapped logic (scan flops, canaries, spares and upsizing). Synthesis and its
sizing are shared, and scan, canaries, spares and taps do not depend on the
period, so only the layout's repair and upsizing can come back. We expected
150 to 300 um2 (2 to 4% of the cells), mostly in the east region and on the
crossbar request paths. The hold buffers on the macro inputs (110 um2) do not
move with the period and stay. The chosen attempt placed 12,396 um2 of cells
and macros against 12,483 um2 on the standard outline, and routed 12,649 um2
against 12,835 um2, so 87 um2 came back at placement and 186 um2 after the
clock tree and routing.

Spare cells
~~~~~~~~~~~

The groups are the standard outline's, on a lattice derived for this
outline. To keep about 1% of the instances on a smaller free area, the pitch
shrinks with the square root of the free area outside the macros
(11,900 against 15,100 um2) from 22.68 to 20.25 um (75 rows). The lattice
starts 4 um inside the core's lower-left corner, as on the standard outline.
The plain lattice then has 24 points clear of the macros and the keep-out,
and the offset lattice up to 17 more where the cores and the crossbar
dominate. The placement gave 40 groups (16 on the offset lattice), 600 cells
or 1.04% of the 57,500 placed instances. The groups of the first routed
layout on the final die are written to ``flow/compact/spare_groups.csv`` and
held from then on.

Pins
~~~~

The pin sides are the standard outline's. The first layout places each pin
at the standard position scaled to the new edge length (0.9199 along the
north and south edges, 0.9210 along the west edge), on the same layer and
snapped to that layer's tracks at least two tracks apart, which keeps the
order of every port. The north and south pins are on M5, so their wires
cross the bank rows above the macros' M1 to M4 obstructions. The southmost
east pin lies at x = 125.7 um, west of the keep-out. The pin file
``flow/compact/pins.csv`` is written once from the first routed layout on
the final die and fixed thereafter.

Bumps and grid
~~~~~~~~~~~~~~

The 45 um checkerboard is centred on the new outline. Four columns at
x = 12.231, 57.231, 102.231 and 147.231 um and three rows at y = 14.805,
59.805 and 104.805 um give twelve sites, and the southeast site lies over the
keep-out, so there are again eleven bumps, six VDD and five VSS, each taken
as a 16 um pad on M9 as on the standard outline. As there, the chip must put
its bump grid on the sites as listed. Shifted by a fraction of the pitch, the
array would lose or gain sites at the edges and the keep-out.

The grid keeps the standard strap set: M1 and M2 rails, M5 straps of 0.12 um
every 2.16 um, M6 straps of 0.288 um every 4.32 um, M7 straps of 0.288 um and
M8 and M9 straps of 1.6 um every 5.625 um. M5 is thinned over the pin
channels as before. M6 is thinned over the bank array, which now spans the
whole core height, so it is thinned everywhere.

The drop is sized from the bumps. At 1.25 times 20.9 mW (the sustained-power
limit) the block draws 37 mA, 7.5 mA for each of the five VSS bumps, the same
current a bump as on the standard outline. The standard grid gave 1.05% on
VSS at 1.25 times its power against the 3% limit, a margin of 2.9 times.
Here the power density is 18% higher, which raises the rails' part of the
drop, and the cell farthest from a VSS bump lies about 64 um from it (70 um
on the standard outline), which lowers the straps' part. The thinned M6
roughly doubles the resistance of the M6 part of the path, which we put at a
quarter of the drop. We therefore expected about 1.2 to 1.5% on VSS at 1.25
times, a margin of two against the limit, and kept the wide straps as they
are. The figure stands or falls with ``make ir-report`` on the compact
layout, which read 0.63% on VDD and 0.81% on VSS at 1.25 times its own
19.96 mW, better than expected because the worst VSS point lies 33 um from
its bump.

.. list-table::
   :header-rows: 1

   * - layer
     - grid share, standard outline
     - grid share, compact outline (expected)
   * - M2 (rails)
     - 9.3%
     - 8.7%
   * - M3, M4
     - none
     - none
   * - M5
     - 14.1%
     - 14.0%
   * - M6
     - 9.3%
     - 7.9%
   * - M7 (0.288 um every 11.25 um)
     - 6.1%
     - 6.0%

A share is the length of a layer's tracks that lies under a supply strap or
within a wire's spacing of it, over the tracks' whole length in the core,
as ``scripts/grid_tracks.py`` measures it on the floorplan DEF. The rails
stop at the macros and the keep-out, which take more of the compact core,
so M2 falls. M6 is thinned over the whole core height here and over the
array's 96 um on the standard outline. The plan had estimated 9.5% on M2 and
6% on M6 before the floorplan existed.

Judging the attempts
~~~~~~~~~~~~~~~~~~~~

A floorplan is judged at placement and global route by overflow, placed WNS
at SS and the congestion picture. If an attempt misses, the next one changes
the cause: the array arrangement (back to centred rows with thin strips), the
channel widths, the grid on the lower layers or the cell area. The three
attempts and their figures are in ``runs/2026-12-23-compact-floorplan.rst``.
All three routed without overflow or violations, and the third is the
layout.

The derivative is signed off with the standard block's configuration on its
own layout, so every check of the standard block runs again on it: setup in
every mode at SS, hold at SS, TT and FF, the port budgets with skew, the
power and drop checks, and the project's scan, BIST, reset, canary and
floorplan scripts on its own netlist and extraction.

Timing budgets
--------------

At SS, 0.63 V, 100 C the period is 1041.6 ps. Less 30 ps of setup
uncertainty it is 1011.6 ps, and a path estimated at D needs 1.05 D with 5%
OCV. The SRAM clock-to-output of 218 ps is taken 10% higher (240 ps) because
the view is typical only, so the crossbar figures are estimates.

.. list-table::
   :header-rows: 1

   * - path
     - contents
     - estimate (ps)
     - with OCV (ps)
     - left (ps)
   * - crossbar request
     - core flop, bank decode, wire, arbiter, mux, about five hold buffers,
       SRAM setup
     - 650
     - 683
     - 329
   * - grant
     - arbiter to the core's stall logic and clock-gate enables
     - 520
     - 546
     - 466
   * - return
     - SRAM output (240), return mux, wire, align, write-back register
     - 600
     - 630
     - 382
   * - multiplier stage
     - each of the two stages
     - 400
     - 420
     - 592
   * - canary compare
     - flop, XOR, OR tree over about 130 canaries, commit enables
     - 550
     - 578
     - 434

The crossbar paths leave about 350 ps for wire that the estimates do not
already hold, with the request path tightest at about 330 ps. The floorplan
keeps the array next to the cores for that reason. The canary compare leaves
about 430 ps against its floor of 403 ps, and the routed layout reaches
447 ps once the reduction is sized for it.

The fabric port has 470 ps outside the block in each direction, which leaves
about 540 ps inside, so each fabric signal is one flop from the west edge.
The register port has 40% and the regulator port 50% of the clk_aon period
outside the block (20.8 ns and 26.0 ns). Hold is checked at SS and FF with
8 ps of uncertainty.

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
     - asynchronous assertion (the first stage alone with ``SYNC_ASSERT``),
       release on the second edge; bypassed in test mode unless ``SYNC_ASSERT``
   * - ``gable_delay_line``
     - ``d``, ``setting[2:0]``, ``q``
     - seven kit delay cells and an 8:1 tap mux; setting 0 is the mux alone
   * - ``gable_revision``
     - ``#(MAJOR, MINOR)`` ``revision[15:0]``
     - one kit TIEHI and TIELO pair per bit, the bit taken from one of them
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

The core implements RV32IMC in machine mode only, following "The RISC-V
Instruction Set Manual, Volume II: Privileged Architecture", version 1.12,
with the following choices. The reference model follows them exactly.

- Reset and run start at PC 0x0000.
- CSRs: ``mstatus`` (MIE, MPIE, and MPP, which reads 3 because only M is
  implemented), ``misa`` (reads 0x40001104, writes ignored), ``mie`` (MEIE
  only), ``mip`` (MEIP only, read only), ``mtvec`` (direct mode, bits 1:0 read
  0), ``mscratch``, ``mepc`` (bit 0 reads 0), ``mcause``, ``mtval`` (reads 0),
  ``mhartid`` (the core index), ``mcycle``, ``mcycleh``, ``minstret``,
  ``minstreth``. ``mvendorid``, ``marchid``, ``mimpid`` and ``mconfigptr``
  read 0. ``mstatush``, ``mhpmcounter3`` to ``mhpmcounter31`` and their upper
  halves, ``mhpmevent3`` to ``mhpmevent31``, ``pmpcfg0`` to ``pmpcfg15`` and
  ``pmpaddr0`` to ``pmpaddr63`` (no PMP entries) read 0 and ignore writes.
  Any other CSR address (``medeleg``, ``mideleg``, ``mcounteren``,
  ``mcountinhibit``, the user counters and the debug registers among them),
  and a write to a read-only address (0xC00 to 0xFFF), is an illegal
  instruction. A CSR write to a counter takes effect after the
  writing instruction has otherwise completed, and replaces that cycle's
  count: the next instruction reads the value written for ``minstret`` and
  ``minstreth``, and ``mcycle`` plus the cycles since the write, and an
  instruction that writes ``minstret`` or ``minstreth`` is not counted.
  Writes to ``mip`` and ``mtval`` are ignored, and every bit of ``mcause`` is
  writable.
- ``minstret`` and ``RETIRED`` count committed instructions. An instruction
  that traps (``ecall``, ``ebreak``, a fault, an interrupt taken before it) is
  not counted; ``mret`` is.
- A 32-bit instruction that starts at 0x3FFE raises an instruction access
  fault with ``mepc`` = 0x3FFE.
- Traps set ``mepc``, ``mcause``, MPIE from MIE, clear MIE and jump to
  ``mtvec``. ``mret`` restores MIE from MPIE, sets MPIE and jumps to ``mepc``. Causes: 1
  instruction access fault, 2 illegal instruction, 3 breakpoint, 4 load address
  misaligned, 5 load access fault, 6 store address misaligned, 7 store access
  fault, 11 environment call, and 0x8000000B machine external interrupt.
- Loads and stores must be naturally aligned; a misaligned access traps.
  Accesses at 0x4000 and above trap with an access fault, and so does a fetch.
- ``wfi`` and ``fence.i`` execute as no operation. ``fence`` waits in ID until
  every older store of its core has been granted by its bank.
- Division by zero and overflow give the results that the ISA defines.

Clocks, resets and register crossing
------------------------------------

Two handshakes cross between the clocks: the register crossing from the
clk_aon half of the register bridge (``gable_reg_bridge_aon``) to its clk_core
half (``gable_reg_bridge``), and the code crossing from the controller
(``gable_eru_controller``) to the regulator port (``gable_vreg_port``). Both
are four-phase level handshakes. The sender loads its data into flops and
then raises a request level, the receiver raises an acknowledge level, the
sender drops the request, and the receiver drops the acknowledge. The data
does not change while the request is high, so it passes through a
``gable_sync2`` beside the request and is taken a cycle after the
synchronized request is seen. Read data comes back the same way, held while
the acknowledge is high. An idle crossing has both levels low, so a reset on
either side finds nothing to repeat.

Each side also watches the other domain's reset where it needs to. The
clk_aon half of the register bridge passes ``rst_core_n`` through a
``gable_reset_sync`` of its own on clk_aon and then a ``gable_sync2``. This
synchronizer asserts at once, so even a clk_core reset much shorter than a
clk_aon cycle is seen within two clk_aon edges, and it is seen for at least
two. The controller watches ``rst_aon_n`` on clk_core in the same way.

Register crossing
~~~~~~~~~~~~~~~~~

.. list-table:: clk_aon half
   :header-rows: 1

   * - state
     - outputs
     - leaves when
   * - settle
     - ``reg_ack`` low, no request
     - four cycles after reset
   * - idle
     - ``reg_ack`` low, no request
     - ``reg_req`` for a clk_aon register (answered at once, to ack), or for
       any other address while the clk_core reset is not seen and the
       synchronized acknowledge is low (request raised, to wait)
   * - wait
     - request high
     - the synchronized acknowledge is high
   * - take
     - request high
     - next cycle: back to wait if the clk_core reset is seen, otherwise the
       read data is taken, ``reg_ack`` rises, the request drops, to ack
   * - ack
     - ``reg_ack`` high
     - ``reg_req`` is low, then ``reg_ack`` drops, to idle

.. list-table:: clk_core half
   :header-rows: 1

   * - state
     - outputs
     - leaves when
   * - arm
     - acknowledge low
     - four cycles after reset
   * - idle
     - acknowledge low
     - the synchronized request is high
   * - wait, sample
     - acknowledge low
     - one cycle each; sample takes write, address and data
   * - access
     - one bus access if the request is still high
     - next cycle: the read data is held, to ack, or to idle if the request
       has dropped
   * - ack
     - acknowledge high from the cycle after the read data
     - the synchronized request is low, then the acknowledge drops, to idle

A clk_aon register answers at the first clk_aon edge that sees ``reg_req``.
Any other address raises the request at that edge, and while clk_core runs
``reg_ack`` rises at the fifth edge, inside the 8 cycles that "Gable-MCU
interface" allows. The next transfer to a
clk_core register waits until the previous acknowledge has been seen low on
clk_aon.

We wait a cycle after the acknowledge before taking the read data because
the two can be caught on different sides of one clk_aon edge. A read whose
acknowledge the clk_aon half takes at the first or second clk_aon edge after
``rst_core_n`` falls, before the watching synchronizer shows the reset, can
return the value from before the reset. From the third edge the take state
sees the reset and returns to wait.

Regulator crossing
~~~~~~~~~~~~~~~~~~

.. list-table:: controller, clk_core
   :header-rows: 1

   * - state
     - request
     - leaves when
   * - quiet
     - low
     - 512 cycles after its own reset or after the clk_aon reset is no
       longer seen, and the synchronized acknowledge is low
   * - idle
     - low
     - a code is pending: it is copied into the held code, to load
   * - load
     - low
     - one cycle, so the code leads the request
   * - request
     - high
     - the synchronized acknowledge is high, then the request drops
   * - drain
     - low
     - the synchronized acknowledge is low, to idle

A code is pending after the controller's own reset, after a clk_aon reset,
after a step of the code, and after a software write that changes the code
field while the loop is disabled. The controller is busy, and takes no step,
while a code is pending or the state is other than idle.

.. list-table:: regulator port, clk_aon
   :header-rows: 1

   * - state
     - port
     - leaves when
   * - arm
     - idle, ``vreg_code`` 0x80
     - four cycles after reset and the synchronized request seen low
   * - idle
     - idle
     - the synchronized request is high
   * - sample
     - idle
     - one cycle; ``vreg_code`` takes the synchronized code
   * - check
     - idle
     - the request has dropped (to idle), or ``vreg_ack`` is low
       (``vreg_req`` rises)
   * - port
     - ``vreg_req`` high
     - ``vreg_ack`` is high, ``vreg_req`` drops and ``VREG_STATUS`` takes the
       code
   * - release
     - ``vreg_req`` low
     - ``vreg_ack`` is low: the acknowledge rises unless the request dropped
       at any time since sample, in which case the transfer ends unanswered

``VREG_STATUS`` busy is set in sample, check, port and release. A dropped
request still lets the port finish its four phases, so the regulator never
sees ``vreg_req`` fall before ``vreg_ack``.

The quiet time exists because the regulator may hold ``vreg_ack`` for
several clk_aon cycles. A clk_core reset drops the request for only a few
clk_core cycles, which the clk_aon side could miss. It would then take the
next request as the old one and acknowledge the reset code 0x80 without
having sent it. With 512 cycles (533 ns, about ten clk_aon cycles) the drop
is always seen.

Reset of one domain in mid-transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clk_core reset during a register transfer, seen from clk_aon:

1. The clk_core half drops its acknowledge and its read data at the second
   clk_core edge after ``rst_core_n`` falls, and from four cycles after the release
   serves a request that is still high. A write may therefore reach the
   registers twice, once before the reset and once after, and only the
   second one remains. A write whose acknowledge reached the port before the
   reset is not made again.
2. Within two clk_aon edges the clk_aon half sees the reset. From then on it
   starts no new clk_core transfer and does not take an acknowledge, but it
   keeps its request and held data high.
3. Two clk_aon edges after ``rst_core_n`` rises the watching synchronizer
   releases, and two edges later the clk_aon half sees the domain running.
   The acknowledge from the repeated access then completes the transfer, so
   a read returns the value after the reset.

A transfer held in this way completes about five clk_aon cycles after
``rst_core_n`` rises. During the same reset the controller
returns to quiet with the reset code 0x80 pending. The regulator port
finishes a transfer already on the port but does not acknowledge it, and
then sends 0x80 when the new request comes.

A clk_aon reset during a transfer, seen from clk_core:

1. At the first clk_aon edge of the reset ``reg_ack``, ``vreg_req`` and the
   register crossing's request drop, and ``vreg_code`` returns to 0x80.
2. The clk_core half of the register crossing sees the request low two or
   three clk_core cycles later. If it has not yet reached its access state
   the access is dropped. If it has, the access stays done and the
   acknowledge is dropped.
3. Within three clk_core cycles the controller sees the reset, drops its own
   request, and marks its code pending. After the reset is no longer seen
   it waits out the quiet time and sends its current code, and takes no step
   until the regulator has acknowledged it.
4. After its release the clk_aon half of the register bridge waits four
   cycles before it serves ``reg_req``, so a request raised in the first
   cycle after the reset is answered normally.

For verification, a register transfer that overlaps a clk_core reset is
acknowledged once, and its outcome follows from when ``reg_ack`` rises at
the port. If it rose before ``rst_core_n`` fell, the write is not made again
and the read returns the value before the reset. If it rises at the first or
second clk_aon edge after ``rst_core_n`` falls, either outcome is possible.
If it rises later, the write is in the register after the reset and the
read returns the value after it. No
register write appears on the register bus after a reset of either domain
unless the port requested it after that reset or had it in flight across a
clk_core reset.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` lets software tell a die that was fixed in metal from the
original. It identifies the logic and its metal fixes, not the layout or
the outline. Bits 31:16 hold the block identifier 0x4741, which is ordinary
constant logic in the clk_aon read mux. Bits 15:8 (major) and 7:0 (minor)
come from ``gable_revision``. Releases 1.3 and 1.4 read 0x4741_0103, and the
logic with the CSR, interrupt and reset corrections reads 0x4741_0105
(0x4741_0104 is the metal ECO trial's value on release 1.4's layout).

The standard and compact outlines share one netlist and one function, and
both read the same value. A tie change on one outline alone would give the
two outlines different netlists, each with its own equivalence reference,
so the revision changes only with a change of logic or a metal fix that is
made on every outline that ships. Software therefore cannot tell the
outlines apart, and has no need to; the chip's views tell them apart
("Gable-MCU integration notes: compact outline", section "Telling the views
apart").

Every revision bit has its own pair of kit tie cells placed side by side, a
``TIEHIx1_ASAP7_75t_R`` (output H) and a ``TIELOx1_ASAP7_75t_R`` (output L).
The bit net is connected to H for a 1 and to L for a 0, and the other output
is left open. A bit is flipped by moving its net to the other cell of its
pair, which changes only metal and vias. For example, going from 1.3 to 1.4
moves bits 0 and 1 from H to L and bit 2 from L to H; going from 1.2 to 1.3
moved bit 0 from L to H, and going from 1.1 to 1.2 moved bit 0 from H to L
and bit 1 from L to H.

This only works while both cells of every pair are still there and the read
mux takes each bit from its tie net, not from a constant folded into it. The
cells carry the keep attribute in the RTL, synthesis holds the 32 cells and
the 16 bit nets as dont_touch, and the layout holds them dont_touch as well. In
the netlist the cells are ``u_reg_bridge_aon.u_revision.g_bit[N].u_high`` and
``u_reg_bridge_aon.u_revision.g_bit[N].u_low`` for N from 0 to 15, and the bit
net is ``u_reg_bridge_aon.u_revision.g_bit[N].high`` or ``.low``, whichever
carries the bit.
