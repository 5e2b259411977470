Gable-MCU integration notes
===========================

``gable_mcu`` is one flat hard block in ASAP7, 173.34 x 129.87 um, with two
clocks, two resets, four ports and the test pins. Signals use M1 to M7 and
the block's own supply grid uses M8 and M9. Its supply comes only from the
package bumps above it, and its southeast corner is a keep-out for the
chip's process monitor. Every port and register is specified in "Gable-MCU
interface", and the bumps and grid in "Gable-MCU bump and grid plan". These
notes give what the chip around the block must provide and what it can rely
on.

The block is signed off at two grades on one layout: 960 MHz
(``signoff/gable_mcu.toml``) and 1,056 MHz (``signoff/gable_mcu_1056.toml``),
the same die binned at test. Release 1.4 ships release 1.3's routed layout
of this outline unchanged (DEF sha256 820eb7c7). Figures come from that
layout and its whole sign-off run at each grade, recorded in
``runs/2026-12-22-release-1-3.rst``; where one figure is given, it is the
960 MHz grade's. These notes are the standard outline's; the compact
outline has notes of its own (section "Compact outline"). The tables marked as generated are
written by ``make doc-tables`` from that layout, so that they can be
refreshed when the layout is rebuilt.

Pins
----

Every pin stands where release 1.0 put it: the fabric port on the west edge
on M4, everything else on the north and south edges on M5, and nothing on
the east edge. The south pins end 2 um west of the keep-out. The layer and
shape of each pin are fixed in the pin file ``flow/pins.csv``, written once
from the release 1.0 layout, and the floorplan places every pin from it, so
a rebuilt layout does not move a pin. ``make views`` compares the abstract's
pins with the file and fails on a moved pin. The table gives each port's
span, and "Gable-MCU pins" (``doc/pins.rst``) lists every pin with its
centre.

.. generated: pins by edge (written by scripts/doc_tables.py from the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 58588c436231c123); do not edit by hand)

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - pins
     - direction
     - layer
     - shape (um)
     - centres (um)
   * - west
     - ``fab_req_wdata``
     - 64
     - input
     - M4
     - 0.084 x 0.024
     - y 33.420 to 69.036
   * - west
     - ``fab_rsp_rdata``
     - 64
     - output
     - M4
     - 0.084 x 0.024
     - y 57.996 to 69.228
   * - west
     - ``fab_req_addr``
     - 11
     - input
     - M4
     - 0.084 x 0.024
     - y 90.252 to 97.452
   * - west
     - ``fab_req_write``
     - 1
     - input
     - M4
     - 0.084 x 0.024
     - y 94.572
   * - west
     - ``fab_req_valid``
     - 1
     - input
     - M4
     - 0.084 x 0.024
     - y 95.340
   * - west
     - ``fab_req_ready``
     - 1
     - output
     - M4
     - 0.084 x 0.024
     - y 95.436
   * - west
     - ``fab_rsp_valid``
     - 1
     - output
     - M4
     - 0.084 x 0.024
     - y 96.588
   * - north
     - ``reg_addr``
     - 16
     - input
     - M5
     - 0.024 x 0.084
     - x 2.028 to 139.308
   * - north
     - ``clk_core``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 87.948
   * - north
     - ``irq_ext``
     - 8
     - input
     - M5
     - 0.024 x 0.084
     - x 101.484 to 103.692
   * - north
     - ``reg_rdata``
     - 32
     - output
     - M5
     - 0.024 x 0.084
     - x 107.532 to 137.772
   * - north
     - ``reg_wdata``
     - 32
     - input
     - M5
     - 0.024 x 0.084
     - x 109.260 to 136.908
   * - north
     - ``irq_out``
     - 1
     - output
     - M5
     - 0.024 x 0.084
     - x 112.044
   * - north
     - ``clk_aon``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 125.100
   * - north
     - ``vreg_code``
     - 8
     - output
     - M5
     - 0.024 x 0.084
     - x 125.196 to 130.476
   * - north
     - ``vreg_req``
     - 1
     - output
     - M5
     - 0.024 x 0.084
     - x 132.012
   * - north
     - ``vreg_ack``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 132.108
   * - north
     - ``reg_write``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 132.876
   * - north
     - ``rst_core_n``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 137.292
   * - north
     - ``rst_aon_n``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 137.676
   * - north
     - ``reg_req``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 138.828
   * - north
     - ``reg_ack``
     - 1
     - output
     - M5
     - 0.024 x 0.084
     - x 139.404
   * - south
     - ``scan_in``
     - 16
     - input
     - M5
     - 0.024 x 0.084
     - x 2.124 to 136.524
   * - south
     - ``scan_out``
     - 16
     - output
     - M5
     - 0.024 x 0.084
     - x 58.284 to 60.300
   * - south
     - ``scan_en``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 84.972
   * - south
     - ``mbist_fail``
     - 1
     - output
     - M5
     - 0.024 x 0.084
     - x 101.580
   * - south
     - ``mbist_start``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 110.316
   * - south
     - ``mbist_done``
     - 1
     - output
     - M5
     - 0.024 x 0.084
     - x 111.084
   * - south
     - ``test_mode``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 136.620

.. end of generated: pins by edge

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 30 of each net,
1.6 um wide, over the whole height of the die.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - operation and BIST
     - scan shift
     - mean arrival at the registers, SS / TT / FF
   * - ``clk_core``
     - 960 MHz (1041.6 ps), or 1,056 MHz (946.9 ps) in the faster grade
     - 100 MHz
     - 261.6 / 189.8 / 150.1 ps
   * - ``clk_aon``
     - 19.2 MHz (52.083 ns), asynchronous to ``clk_core``
     - 100 MHz, from the same source as ``clk_core``
     - 149.1 / 112.9 / 92.8 ps

The block was constrained with 30 ps of setup and 8 ps of hold uncertainty on
both clocks, and with a ``BUFx2_ASAP7_75t_L`` driving every input, clocks
included, and 5 fF on every output. The arrivals are the sign-off run's
clock arrival figures on release 1.3's layout (func mode, the same in shift
and BIST, and at both grades). Its clock skew figure is 48.3 ps. The
port registers lie within 9.1 ps of their clock's mean arrival in func and
BIST at every corner (the ``clocks`` check, against 52.1 ps), and within
33.8 ps in shift, where every scan flop counts as a port register. Earlier editions of these notes gave release 1.0's
arrivals (234.6 / 177.2 / 145.6 ps on clk_core). Every crossing between the two clocks is synchronized inside the
block, so the chip needs no phase relation between them in operation. In
scan shift both must come from one source, because the chains pass from one
clock to the other through lock-up latches.

Resets
------

``rst_core_n`` and ``rst_aon_n`` are asserted low, asynchronously, and each is
released inside the block on the second edge of its own clock. Every flop
other than the reset synchronizers has a synchronous reset, so each clock must
run while its reset is asserted, for at least two of its edges. The resets
may be asserted and released in any order, and either may be asserted alone.

.. list-table::
   :header-rows: 1

   * - reset asserted alone
     - what is reset
     - what runs on
   * - ``rst_core_n``
     - the cores, the crossbar, the error-rate unit and controller, the fabric
       port and every clk_core register, the run bits included. Reads
       outstanding on the fabric port are discarded, and a store still in a
       store buffer or merge buffer is lost. ``fab_req_ready`` and
       ``fab_rsp_valid`` fall at once, and ``irq_out``, ``mbist_done`` and
       ``mbist_fail`` are low from the second ``clk_core`` edge.
     - the SRAM contents and every write that a bank has granted. The clk_aon
       registers keep answering. For a transfer to a clk_core register, if
       ``reg_ack`` rose before ``rst_core_n`` fell, the write is not made
       again and a read returns the value before the reset. If ``reg_ack``
       rises at the first or second clk_aon edge after ``rst_core_n`` falls,
       either outcome is possible. Otherwise ``reg_ack`` stays low until the
       domain leaves reset, the write is in the register after the reset and
       a read returns the value after it. The regulator port finishes a
       transfer it has begun.
   * - ``rst_aon_n``
     - the register and regulator ports. ``reg_ack`` and ``vreg_req`` drop,
       ``vreg_code`` returns to 0x80 and a register transfer in flight gets
       no acknowledge.
     - the cores, the banks and the fabric port. The controller takes no step
       while the clk_aon domain is in reset.

After the release of either reset the block needs a little time before
every port is ready:

- ``fab_req_ready`` rises at the second rising edge of ``clk_core`` after
  ``rst_core_n`` rises.
- The register port waits four clk_aon cycles after ``rst_aon_n`` rises
  before it serves ``reg_req``, and a request raised earlier waits and is
  answered normally. A clk_core register access that starts within 16
  clk_aon cycles of the end of either reset can take up to 16 clk_aon cycles,
  and at most 8 otherwise.
- The controller waits 512 clk_core cycles, then sends its current code to
  the regulator (0x80 after a clk_core reset) and takes no step until the
  regulator has acknowledged it.

The fabric master must be reset with ``rst_core_n``, and the register master
should be reset with ``rst_aon_n``. After ``rst_core_n`` the cores stay held
until software sets their run bits in ``RUN``, so a normal start is: run both
clocks, hold both resets for at least four clk_aon cycles (as the netlist
testbenches do), release them, load the code through the fabric port, and
set ``RUN`` through the register port.

Ports and budgets
-----------------

The external budgets below are the specification's, set in
``constraints/interfaces.sdc`` and held by sign-off from
``signoff/gable_mcu.limits.toml`` and ``signoff/gable_mcu.toml``. Each budget
is the part of the period that belongs to the chip, and it counts from the
mean arrival of the port's clock at the block's registers, not from the clock
pin. At SS a fabric input may thus arrive up to 470 ps after the clk_core edge
as the block's registers see it, and that edge comes 261.6 ps after the edge at the
``clk_core`` pin. The chip must balance its own clock to the fabric master
against that arrival. All minimum delays are 0, so the chip must hold every
input at least until the block's clock edge at its registers.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - protocol
     - outside the block, inputs and outputs
   * - ``fab_*``
     - ``clk_core``
     - valid and ready requests, in-order read responses with no
       back-pressure
     - 470 ps of 1041.6 ps (also in shift)
   * - ``reg_*``
     - ``clk_aon``
     - four-phase request and acknowledge
     - 40% of the period, 20.8 ns
   * - ``vreg_*``
     - ``clk_aon``
     - four-phase request and acknowledge, code stable while ``vreg_req`` is
       high
     - 50% of the period, 26.0 ns
   * - ``irq_out``, ``mbist_done``, ``mbist_fail``
     - ``clk_core``
     - levels
     - 50% of the clk_core period of the mode
   * - ``scan_in*``, ``scan_out*``, ``scan_en``
     - ``clk_core``
     - shift data and enable
     - 40% of the clk_core period of the mode (4 ns in shift)
   * - ``irq_ext*``, ``mbist_start``
     - none
     - asynchronous levels into two-flop synchronizers
     - none; the block bounds its own path to the first flop to 1 ns
   * - ``rst_core_n``, ``rst_aon_n``
     - none in operation, own clock in shift
     - asynchronous assertion, synchronized release
     - none in operation; in shift 40% of the period, as tester inputs
   * - ``test_mode``
     - none
     - static
     - held for the whole mode

The fabric port accepts a beat at each edge where ``fab_req_valid`` and
``fab_req_ready`` are high, one beat per cycle sustained. Reads are answered
in order, two edges after acceptance when the bank grants at once, and one
cycle later for every cycle the bank does not. The response channel has no
back-pressure, so the master must take one response per cycle.
``fab_req_ready`` is low while the clk_core domain is in reset and while the
memory BIST runs.

On the register port the master raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, waits for ``reg_ack`` (with
``reg_rdata`` valid for a read), lowers ``reg_req`` and waits for ``reg_ack``
to fall before the next request. A clk_core register does not answer while
that domain is in reset, so the master must not time out on it. A clk_aon
reset drops a transfer in flight, and the master must then wait for
``reg_ack`` low before it starts a new one. On the regulator port the block
raises ``vreg_req`` only while ``vreg_ack`` is low, and the regulator should
take a code only at the rising edge of ``vreg_req``. After a clk_aon reset
the block may lower ``vreg_req`` before ``vreg_ack`` has risen.
``irq_ext[7:0]`` are levels that must stay high until software clears them at
their source, and ``irq_out`` is a level that a receiver on another clock must
synchronize.

Regulator loop
--------------

The controller steps an 8-bit voltage code to the chip's regulator and the
window setting of every canary, from the prediction counts of each 48 kHz
frame (``FRAME``, 20,000 clk_core cycles at reset, which is one frame at
960 MHz). In the 1,056 MHz grade software must write 22,000 to ``FRAME`` for
one 48 kHz frame. The code resets to 0x80,
and its lower limit in ``VCODE`` resets to the same 0x80, so the loop can
raise the code but can take no downward step until software programs a lower
limit. The block is signed off at SS, 0.63 V, and the crossbar paths have no
canary, so a supply below 0.63 V could make them fail without any
prediction. Before software sets ``LOOP`` it must:

1. write the ``VCODE`` lower limit (bits 15:8) to the code that gives 0.63 V
   or more on the chip's regulator, and the upper limit (bits 23:16) to the
   highest code the regulator takes,
2. set ``THRESHOLD``, ``FRAME`` and the ``WINDOW`` limits if the reset values
   do not suit (low 20 and high 200 predictions per frame, window 0 to 7),
   and ``FRAME`` to 22,000 in the 1,056 MHz grade,
3. then write 1 to ``LOOP``.

While ``LOOP`` is set the code and window fields ignore writes, and only the
limit fields can be written. The chip team must supply the code for 0.63 V of
the regulator that it uses, because the code's meaning is the regulator's.

Keep-out and the process monitor
--------------------------------

The keep-out is the southeast square of the block, a fifth of its width on a
side, for the chip's process monitor and its quiet supply. It holds no cell
of the block, and routing blockages keep the block's signals off M1 to M7
there. No bump lies above it. Only the block's M8 and M9 straps
and the vias between them cross it, and they carry the block's own supply
("Gable-MCU bump and grid plan", section "Keep-out", counts them).

The monitor and its quiet supply must therefore stay on M1 to M7, and be
brought in from the east or south edge of the block, where the block has no
pins near the keep-out. The chip must put nothing of its own on M8 or M9 over
the keep-out, and no bump. How much the block's straps above couple into the
monitor's quiet supply has not been analysed.

Supply and bumps
----------------

The block needs eleven bumps, six VDD and five VSS, on the sites and with the
connections that "Gable-MCU bump and grid plan" gives in its sections
"Bumps" and "What the chip must provide". The 45 um checkerboard leaves out
its southeast site over the keep-out, and it is not centred on the die, so
the chip's bump grid must follow the listed sites. Each bump must join every
M9 strap of its own net under its pad and none of the other net.

The block's static drop was taken from the M9 straps down, at 1.25 times the
sustained workload's power (the power check's window: both cores in the
measured kernel call with the fabric streaming) and against the TT supply of
0.7 V (``make ir-report``, ``runs/2026-12-21-ir-report.rst``). On release 1.3
that power is 20.61 mW at 960 MHz with a drop of VDD 0.74% and VSS 1.05%,
and 22.56 mW at 1,056 MHz with VDD 0.81% and VSS 1.15%. In standby (run bits
clear, fabric idle, both clocks running) release 1.3 draws 2.84 mW at
960 MHz and 3.01 mW at 1,056 MHz, against release 1.1's 13.13 mW (run
record "Release 1.3").
The package, the bumps and the pads are
the chip's share. The drops add, so that share must fit in the margin that
the block leaves, which the plan derives in its section "What the chip must
provide".

Scan
----

Full scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the
south edge, stitched by location after global placement, with the flops of
each clock gate next to each other. The table is read from the release 1.3
layout.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - lock-up latch
   * - 0
     - 495
     - none
   * - 1 to 7, 15
     - 496
     - none
   * - 8
     - 495
     - one, where the chain passes from clk_aon to clk_core flops
   * - 9 to 14
     - 496
     - one, as above

The chains hold 7,934 flops and seven lock-up latches (``scan_lockup_*``), and
a latch adds no shift cycle. Each flop passes its inverted output to the
next, so data inverts at every flop along a chain, and a chain of odd length
delivers the complement of what was shifted in. The SRAMs are not on the
chains, and their read data is unknown in a capture. The 36 spare flops are
not on the chains either, and a metal fix that uses one adds a flop that
scan does not reach.

For shift, ``test_mode`` and ``scan_en`` are held high and both clocks run at
100 MHz from one source. A full load takes 496 cycles, 4.96 us. ``test_mode``
bypasses the clk_aon reset synchronizer, so the tester drives ``rst_aon_n``
directly, as a synchronous input with 40% of the period. The clk_core domain
reset comes from the second stage of its synchronizer, which is a scan flop,
so the patterns set it. The tester holds ``rst_core_n`` high, because it
clears the synchronizer's first stage and gates ``fab_req_ready`` and
``fab_rsp_valid``. ``scan_en`` is also the test
enable of every clock gate. For capture ``scan_en`` goes low with
``test_mode`` still high. Capture is timed at the shift clock of 100 MHz, and
an at-speed capture is not constrained. In operation both pins must be tied
low. Shift through
every chain was simulated on the final netlist (``make check-scan``), and
setup in shift at SS has +861.6 ps of slack.

Memory BIST
-----------

One controller runs March C- on all eight banks in parallel at the
functional clock. A start comes from the synchronized rising edge of
``mbist_start``, which may be asynchronous, or from a write of 1 to
``MBIST``. It is refused, with ``STATUS`` refused set and nothing else
changed, while any run bit is set or while the BIST runs, and the fabric
master must be idle before it starts one. While it runs, ``fab_req_ready`` is
low. At the end ``mbist_done`` rises, ``mbist_fail`` shows whether any bank
failed, ``STATUS`` holds the per-bank fail map, ``IRQ_STATUS`` bit 1 is set,
and every bank holds zero, so code must be loaded again afterwards. Done,
fail and the map hold until the next accepted start.

The test takes 2,560 cycles by design (10 operations on each of 256 rows).
On the final netlist ``mbist_done`` rose 2,564 clk_core cycles after
``mbist_start`` was raised, 2.67 us at 960 MHz, with ``mbist_fail`` low and
every word read back zero (``make check-bist``).

SRAM model
----------

The eight banks are ``fakeram_256x64`` macros of the platform, 16.72 x
42.0 um each, which stand in for a real 256 x 64 single-port SRAM:

- Timing has a typical view only. Sign-off times the macros at SS and FF
  with that view and a 10% derate either way, so the crossbar paths through
  them are estimates.
- Power is the view's flat 1.345 pJ on each clock edge and 128.9 uW of
  leakage, 2.71 mW for a macro clocked every cycle at 960 MHz against the
  specification's estimate of 2.0 mW. At 1,056 MHz the estimate is 2.2 mW,
  the same energy per access at the faster clock. In the workload's sustained window the
  macros of release 1.3 draw 0.82 to 1.03 mW each and 7.64 mW together at 960 MHz,
  because each macro's clock is gated by its chip enable. The power and IR figures are estimates for that
  reason.
- The platform's simulation model ORs a write into the old word, so every
  simulation of the block uses the project's own model
  (``tb/models/fakeram_256x64.v``), in which a write replaces the word.
- The block's GDS holds an empty cell for each macro, because the platform
  has no layout of it. The chip must merge the real macro's layout, which
  must match the macro's LEF footprint and pins.

A real SRAM needs its own timing views at SS and FF, a new sign-off run for
the crossbar paths, the power and the IR drop, and the BIST on the netlist
with the SRAM's own model.

Spare cells and metal fixes
---------------------------

The block holds 36 spare-cell groups (540 cells), each with inverters,
buffers, NAND2, NOR2, AOI22, OAI22, XOR2, XNOR2 and one scan flop, with
inputs tied low and outputs open. ``REVISION`` (0x000C) reads the block
identifier and the revision of the logic and its metal fixes, 0x4741_0105
on both outlines (releases 1.3 and 1.4 read 0x4741_0103), and each
revision bit sits on its own TIEHI and TIELO pair. A fix in metal and vias
alone uses these with ``make eco-metal``, which reconnects them on the
routed database, routes the changed nets and proves that no base layer
changed. The chip team can take such a fix without new base masks. The
lattice, the cells and the flow are in the specification ("Spare cells" and
"Metal fixes"), and the trial fix that proved the flow is in
``runs/2026-12-21-eco-trial.rst``.

Compact outline
---------------

Release 1.4 also ships the compact outline, the same block and netlist at
960 MHz in a die of 159.462 x 119.61 um (19,073 um2). Its ports, budgets,
registers, modes, scan chains and BIST are the standard block's, and so are
these notes, apart from what "Gable-MCU integration notes: compact outline"
(``doc/integration_compact.rst``) gives: the outline and keep-out, the pins,
the clock arrival at the registers, power, drop and views, and how to tell
the two outlines' views apart. Its bumps and grid are in "Gable-MCU compact
outline: bump and grid plan" and its pins in "Gable-MCU compact outline:
pins". Software sees no difference between the outlines: both read
``REVISION`` 0x4741_0105.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - Canary windows
     - Closed. Each canary and its delay line are placed as one block with
       the main flop and share its clock leaf, and no cell may stand between
       the line and its canary. With the sign-off extraction the windows of
       the standard layout run from 52.3 to 201.6 ps at SS and 30.0 to
       114.6 ps at FF, with at most 32.5 ps of spread at one setting, the
       same at both grades. The spread has 7.5 ps to spare at SS, so a
       rebuilt layout must pass ``make check-window`` again.
   * - Canary setting nets
     - Listed. The delay lines' setting nets reach some canaries more than
       a period late: the worst path from the window register misses the
       next edge by 392.2 ps at SS on the standard layout. The canary D pins
       carry no setup check, so a window step can flag predictions in more
       than one cycle, each of which only replays.
   * - Canary taps over the slew aim
     - Listed. 17 canary taps stay over 50 ps of slew after global route on
       the standard layout. Each main flop there keeps under 40 ps of slack at
       SS, which a tap buffer would cost, and the windows above include
       these taps.
   * - Canary compare floor
     - Closed at 403 ps, from the canary flop's time constant of 13.3 ps
       simulated at SS (``make tau``). The simulation covers SS alone, with
       the cell's own parasitics and 0.7 fF on QN, and no mismatch or
       variation. The compare slack is 530.0 ps at worst at 960 MHz and
       435.3 ps at 1,056 MHz, so at the faster grade the floor holds for a
       time constant up to 14.3 ps.
   * - Pin positions
     - Closed in release 1.1. Every pin is placed from the pin file written
       from release 1.0, and ``make views`` fails on a pin that moved.
   * - Bump pad size
     - 16 um is our assumption. The package must confirm it, and a smaller
       pad that covers fewer straps raises the drop near the bumps.
   * - Chip share of the IR drop
     - Not analysed here: package, bumps and pads above M9.
   * - Electromigration, dynamic drop, drop at SS
     - Not checked. The kit has no current-density rules.
   * - Power
     - The standard layout draws 20.51 mW in the sustained window at
       960 MHz, 11.7% less than release 1.1. The SRAM views draw a third of it, and the canary
       delay lines cannot be gated.
   * - Standby window
     - The standby figure is taken with the register port active in the
       window, since ``test=regs`` reads and writes registers while the
       cores sleep. A window with the port idle would read lower, and none
       has been measured.
   * - SLVT share
     - 14.8% against the limit of 28%. The recovery after routing takes
       cells with slack back to LVT and RVT; with it the share was 16.4% in
       the candidate and 15.2% in release 1.3, against 17.7% to 23.6%
       before.
   * - Register-file write register
     - Its sequential equivalence proof against the earlier register file
       ended INCONCLUSIVE. The register is covered by the bench on RTL and
       both netlists and by the sign-off equivalence of the whole block
       with the RTL, not by that proof.
   * - Fetch-gate mutant
     - The mutant that holds the fetch buffer's clock gate open survives
       the sign-off mutant check, which simulates the RTL without the gate
       rule assertions. The sign-off bench with the assertions fails it, and
       ``make check-mutant-tests`` fails it in ``test=program,case=isa``.
   * - Test-mode bypass mutant
     - A stuck input on the test-mode arm of the clk_aon reset
       synchronizers' bypass survives the sign-off mutant check, because the
       bench never drives ``test_mode`` high. ``make check-scan`` drives it
       on the netlist.
   * - clk_core reset in scan
     - The domain reset comes from its synchronizer's second stage, a scan
       flop. Shift is simulated through every chain on the final netlist;
       capture and pattern generation have not been run.
   * - M8 and M9 resistance
     - The platform gives none, and the IR analysis uses M7's 0.401 ohm per
       square.
   * - SRAM
     - A typical-only abstract view with estimated power and no layout, as
       above.
   * - Spare flops and scan
     - Open by choice. A metal fix that uses a spare flop adds a register
       that scan does not reach and that has no reset.
   * - Monitor supply coupling
     - The block's M8 and M9 straps cross the keep-out, and their effect on
       the monitor's quiet supply has not been analysed.

Views
-----

``make views`` writes the hand-off views into ``build/views/``, each named
after the block. They are made from the final routed database and the
sign-off run's extraction, so they can be built once ``make signoff`` has
run, and they are never committed. The same target then reads every view
back with the tool that takes it at the chip, and stops if a read fails or a
view is empty.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``gable_mcu.odb``, ``gable_mcu.gds``
     - routed database, and the GDS with fill as streamed for sign-off
     - the router's database, KLayout
   * - ``gable_mcu.lef``
     - abstract (outline, pins, obstructions)
     - the router's database
   * - ``gable_mcu.v``, ``gable_mcu_physical.v``
     - final netlist without and with taps and fill
     - static timing, the router's database
   * - ``gable_mcu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models in func mode
     - static timing
   * - ``gable_mcu_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off extraction
     - the router's database, static timing
   * - ``gable_mcu_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - constraints of each mode as signed off
     - static timing

The abstract gives every signal pin with its layer and shape as placed (M4
on the west edge, M5 on the north and south edges). M1 to M7 are obstructed
over the whole outline, keep-out included. VDD and VSS are pins on M9 at the
bumps only. Each bump is one port, made of the parts of its own net's M9
straps that lie under its 16 um pad. The M8 and M9 straps between the pads
are not in the abstract, so the chip must route no signal over the block on
M8 or M9. The netlist with physical cells also carries the supply
connections of every cell.

The timing models are written at each corner in a session of their own, in
func mode, from a copy of the constraints without ``set_driving_cell``. They
hold the block's own side of each port path, that is the setup and hold of
each input and the clock-to-output of each output, counted from the block's
clock pin with the tree's latency inside the arcs. The budgets that the chip
may use (470 ps on the fabric port, 40% and 50% of the clk_aon period on the
register and regulator ports) are not in the models and stand in the SDC.
The asynchronous inputs (``irq_ext``, ``mbist_start`` and the resets) have a
setup arc and no hold arc, where the SDC bounds them by 1 ns instead.
``scan_en`` and ``test_mode`` have no arcs in func mode, and
``reg_addr[1:0]`` are not read. The SRAM timing inside the models rests on
its typical-only view (derated by 10%), so those arcs are estimates.

The SDC views are written with propagated clocks from the routed database
with the three corners' parasitics loaded. Each port budget counts from a
fixed register clock pin (``-reference_pin``), the one whose arrival lies
nearest the clock's mean at every corner. Read back with the netlist and
SPEF, they give sign-off's slacks at SS and every hold slack exactly, and
setup at TT and FF 6.4 and 5.6 ps under sign-off's, on paths from the
fabric inputs (run record "Release 1.1 layout and its sign-off"). The reasons for each exception are given in ``constraints/``.
