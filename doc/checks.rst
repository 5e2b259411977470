Own checks
==========

Sign-off measures most targets of Gable-MCU itself. Six targets are left to
short scripts of our own: the SLVT share, the canary compare slack, the canary
windows, the scan chains, the memory BIST on the netlist and the state of the
control outputs after reset. Each runs from a make target in
``scripts/checks.mk``, and ``make checks`` runs all six. They read the routed
design (``build/final/gable_mcu.def`` and ``.v``) unless told otherwise, and
``make checks CHECK_STAGE=place`` runs them on the placed design. A missing
input fails the check, so an older stage is never read in its place. Each check
copies its input into ``build/checks/STAGE/`` first, because the layout can be
rebuilt while a check runs, and writes its logs there.

The one layout is signed off at two speed grades, clk_core at 960 MHz
(1.0416 ns) and at 1,056 MHz (0.9469 ns). The checks take the 960 MHz grade
unless ``GRADE=1056`` is given, as in ``make checks GRADE=1056``. The faster
grade reads ``design_1056.json``, the constraints ending in ``_1056`` and the
sign-off folders ``build/signoff/gable_mcu_1056`` and
``build/signoff/standby_1056``, and writes to folders whose names end in
``_1056`` (``build/checks_1056/STAGE/``, ``build/power_window_1056`` and so on).
``make signoff`` runs every check below at both grades.

A check passes only when it exits with 0 and prints its ``PASS`` line with no
``FAIL`` line, so a crash, a time-out (30 minutes) or an unread report fails it.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - input
     - limit
     - seen to fail on
   * - ``check-vt``
     - ``check_vt_share.py``
     - DEF
     - SLVT at most 28% of the standard cells
     - a DEF copy with every LVT master renamed to SLVT (48.9%)
   * - ``check-compare``
     - ``check_canary_compare.tcl``
     - DEF, SPEF at SS and FF
     - compare slack at SS at least 403 ps (the resolution floor) on every
       core
     - the placed design at the earlier floor of 200 ps (193.2 ps on core 0,
       198.7 ps on core 1), and the closed layout of commit ``f5904c4`` at
       369 ps (319.0 ps on core 0, 337.4 ps on core 1)
   * - ``check-window``
     - ``check_canary_window.tcl``
     - DEF, SPEF at SS and FF
     - every window 0 to 250 ps, and within 40 ps of every other at the same
       setting, at SS and FF, with the setting read at the ten cell inputs of
       every delay line that take its bits; paths through the setting and
       enable inputs of the delay lines are not windows and are left out
     - the placed design (55 to 357 ps at SS), a copy of the script that
       holds the window register at the wrong polarity (20,480 inputs
       that the setting does not reach, on the compact layout), and
       ``make check-window-selftest``: a copy of the layout with the delay
       line of core 0's ALU bit 9 on its canary's output (-700.8 ps at SS)
   * - ``check-scan``
     - ``scan_expect.py``, ``tests/scan/gable_scan_tb.v``
     - netlist
     - 16 chains of the stitched lengths that shift their pattern unchanged
     - a netlist copy with ``scan_in[3]`` and ``scan_in[4]`` swapped
       (chains 3 and 4, 26 bits wrong each)
   * - ``check-bist``
     - ``tests/netlist/gable_bist_tb.v``
     - netlist
     - ``mbist_done`` within 20,000 cycles, ``mbist_fail`` low, all 2,048
       words read zero on the fabric port
     - the kit's SRAM model (``CHECK_SRAM_MODEL``), which ORs a write into
       the old word (``mbist_fail`` high, every word all ones)
   * - ``check-reset``
     - ``tests/netlist/gable_reset_tb.v``
     - netlist
     - no control output X or Z in reset or after it
     - a netlist copy whose ``u_mbist.done`` flop takes its own output as D
       (``mbist_done`` X in and after reset)

Two more checks live outside ``scripts/checks.mk``. The supply check
(``flow/check_supply.tcl``) runs inside the floorplan and placement stages and
stops them when a supply pin is off its net or either grid is broken; it was
seen to fail on a placed database with one cell's VDD pin disconnected. The
IR report (``make ir-report``, ``scripts/ir_report.py``) reads the sign-off
run's folder (``IR_RUN``, by default ``build/signoff/gable_mcu``, or
``build/signoff/gable_mcu_1056`` at 1,056 MHz) and ``flow/bumps.csv``. It
names the workload run and the supply that the IR run fed, splits the
workload's power by group from the run's own per-instance table, sets the
SRAM power against the estimate, and gives the worst drop of each net at the
workload's power and at 1.25 times it, where that node lies, and a map of
the worst drop by region. The estimate is an energy per access, 2.0 mW for a
macro accessed every cycle at 1.0416 ns (2.083 pJ), drawn at the period of
the grade's design file, so it is 2.2 mW per macro at 1,056 MHz. The report
fails above 3% at 1.25 times, when the SRAM view gives less than the
estimate, when the run's clk_core is more than 1% from the design file's
period, and on any input that is missing, unreadable or at odds with the
run's ``report.json`` (totals, the worst drop, the layout's checksum). It was
seen to fail on the 1,056 MHz report pointed at the 960 MHz run ("the run
clocks clk_core at 959.6 MHz, design_1056.json at 1056.1 MHz"). It was also
seen to fail on copies of the run folder without ``power/instances.tsv``, with
one VDD node voltage unreadable, with one VSS node at 17.5 mV and the report's
worst drop raised to match (21.88 mV at 1.25 times, 3.12%), and with every
macro clock's activity tripled (``runs/2026-12-21-ir-report.rst``).

Release 1.1 adds the checks of the fixed pins and of the metal-fix flow,
each seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - where it runs
     - fails on
     - seen to fail on
   * - ``scripts/check_pins.py``
     - ``make floorplan`` (floorplan DEF) and ``make views`` (LEF abstract)
     - a pin missing, added, or on another layer or shape than in
       ``flow/pins.csv`` (0.5 nm tolerance)
     - a copy of the pin file with the west edge of ``clk_core`` moved by
       54 nm
   * - ``flow/base_xor.py``
     - ``make eco-metal``
     - any shape in the XOR of a base layer (every layer but M1 to M9 and
       V1 to V9) between the release GDS and the ECO GDS
     - the ECO layout with ``spare_00_inv_0`` moved by one site (12 of 18
       base layers differ); ``make eco-metal`` builds that layout and needs
       the XOR to fail on it every time
   * - cell guard in ``flow/eco_metal.tcl``
     - ``make eco-metal``
     - a cell added, removed, moved, resized or given another orientation or
       status by the change or by the router
     - a change file that moves ``spare_00_inv_0`` by one site
   * - spare flops in ``constraints/check.tcl``
     - the constraint check of every netlist
     - an unclocked register pin other than a spare flop's clock
     - a placed netlist with ``spare_00_flop`` renamed
   * - spare flops in ``scripts/check_floorplan.py``
     - ``make check-floorplan`` and CI
     - a spare flop (``spare_*``) on a scan chain
     - a placed DEF with a chain flop renamed ``spare_99_flop``

The equivalence of the ECO netlist with the patched RTL was also run once
against the release RTL, where it must fail: it ended NOT-EQUIVALENT, with
``irq_out`` the first output that differs.

The compact outline adds one check of its own, and the floorplan check
takes the outline (``--outline compact``) with its utilization target,
placed ceiling, die-area limit, bumps and macro orientations:

.. list-table::
   :header-rows: 1

   * - check
     - where it runs
     - fails on
     - seen to fail on
   * - ``scripts/check_floorplan.py --outline compact``
     - ``make OUTLINE=compact floorplan``, ``check-floorplan``,
       ``check-floorplan-routed``, and CI
     - a die over 19,135 um2 or off 4:3, a keep-out off its size, a pin
       on the wrong side, utilization off its 65% target at the floorplan
       or over 74% placed or routed, and every check of the standard outline
     - ``make OUTLINE=compact check-floorplan-selftest``: the compact
       floorplan DEF with the standard outline's die (die area
       22,511.7 um2, keep-out, pin sides and bump centring fail); CI runs it
       on every landing

The power recovery adds the checks of the power windows and of the new
clock gates and isolation, each seen to fail once on a bad input
(``scripts/power.mk``):

.. list-table::
   :header-rows: 1

   * - check
     - where it runs
     - fails on
     - seen to fail on
   * - ``make power-window`` (``scripts/power_window.py``)
     - by hand, and in the record of every power figure
     - a ``[power]`` window of ``signoff/gable_mcu.toml`` outside the span in
       which both cores commit inside the measured call of the workload's
       multiply kernel while the fabric port accepts a request every cycle,
       or a window of ``signoff/standby.toml`` outside a span with both run
       bits clear, no fabric request, both resets released and both clocks
       running; a monitored run that did not pass, that ran at another
       clk_core period than the design file's, or that ended at another
       time or cycle than the sign-off run's own bench log; any unread line
     - a copy of the configuration whose workload window starts at 2,000 ns,
       in the image load ("not inside a workload span"), and a standby window
       that ends at 46,000 ns, after the fabric starts at 45,409.8 ns
   * - ``make check-gating`` (``tests/power/gating_checks.sv``,
       ``scripts/gating_check.py``)
     - all twelve bench runs on the RTL with the assertions bound in
     - a stopped-core clock gate closed while its core is not held in
       reset, or whose core's last edge was not in reset, or while the core
       drives a request, a retire, a prediction or a capture; a run that does
       not pass; a core whose gate never closed in any run; an aux word of
       MEM, WB or the write-back register that differs from a free-running
       copy where a stage reads it, or no such read in any run
     - ``make check-gating-selftest``: a copy of the RTL whose gate closes
       without the reset edge (every run fails; the first assertion fires at
       0.5 ns, "the core's last edge was not in reset"), and a copy whose
       write-back aux gate leaves out CSR writes (the aux copy differs)
   * - gate rule assertions (next to each RTL clock gate)
     - every bench run on the RTL, the sign-off bench included
     - an edge through a gate, outside reset and scan shift, where the
       gate's rule in the specification ("Clock gating") says closed
     - ``make check-gate-rules-selftest``: six copies of the RTL, each with
       one gate held open (the stopped-core gate, the CSR word gate, the
       upper-word gate and the three aux gates), each failing
       ``test=program,case=isa`` on its own assertion
   * - ``make check-mutant-tests`` (``scripts/power.mk``)
     - two copies of the RTL, each with one gating mutant that the mutant
       check drew and no earlier bench run caught, in ``test=program,case=isa``
     - the run passes with the fetch buffer's gate held open outside reset,
       or fails without the ``buffer_gate_rule`` assertion; the run passes
       with the gate of the counters' upper words shut outside reset, or
       fails without differing words in the counter program
     - the bench before the counter program (``tb/gable_tb.sv`` of release
       1.1's bench lock): the upper-word mutant passes the run ("passed with
       upper_gate_shut")
   * - spare groups in ``flow/spares.tcl``
     - ``make place``
     - a group of ``flow/spare_groups.csv`` (release 1.1's) matched by no
       lattice point or by more than one, a plain lattice point without a
       release group, or another number of groups
     - a copy of the file with a 37th group at (80, 80) um ("has 0 lattice
       points"); a copy with a group left out is not caught, since the file
       is the reference
   * - ``make check-unit-equiv`` (``tools/unit_equiv.sh``)
     - the core unit, release 1.1's text of the changed files
       (``tests/power/before``) against a synthesis of the RTL after
     - any difference at the core's outputs or registers with scan_en at 0
     - ``make check-unit-equiv-selftest``: a core whose CSR word gate leaves
       out traps (NOT-EQUIVALENT)

The speed grades add these checks, each seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - where it runs
     - fails on
     - seen to fail on
   * - ``make check-grade-design`` (``scripts/grade_design.py``)
     - ``make test``
     - a committed ``design_1056.json`` that differs from ``design.json``
       with clk_core's ``period_ns`` and ``target_ns`` set to the period of
       ``signoff/gable_mcu_1056.limits.toml``
     - a copy of ``design.json`` without the ``test=loop`` run
       (``GRADE_DESIGN_SOURCE``), and a copy written on one line
   * - ``make power-window GRADE=1056``
     - ``make signoff``
     - as at 960 MHz, with the 1,056 MHz configurations and runs, and a
       window that does not cover the cycles of its span that the 960 MHz
       window covers of its own (the same number of clk_core edges, starting
       the same number of edges after the span starts)
     - a copy of ``signoff/gable_mcu_1056.toml`` whose window starts one edge
       late (147 edges after the kernel span starts, against 146), and the
       window of the 960 MHz cycle numbers (5,538.1 to 9,351.0 ns), which
       starts before both cores enter the kernel ("not inside a workload
       span"); the 1,056 MHz run checked against ``design.json`` ("the run's
       clk_core period is 0.9469 ns, design.json gives 1.0416 ns")

The cycle numbers do not carry over between the grades. The resets and the
register port run on clk_aon, whose period is the same at both grades, so at
1,056 MHz both cores enter the measured kernel 85 cycles later than at
960 MHz. The bench also rounds each half period to its 1 ps precision, so
clk_core edges fall every 0.521 ns at 960 MHz and every 0.473 ns at
1,056 MHz. The 1,056 MHz windows are therefore placed from the start of
their span, as ``scripts/power_window.py derive`` gives them from both
grades' monitored runs.

The inputs are make variables: ``CHECK_DEF``, ``CHECK_NETLIST``,
``CHECK_SPEF`` and ``CHECK_SPEF_FF`` (below), ``CHECK_SDC``
(``constraints/func.sdc``, or ``constraints/func_1056.sdc`` at 1,056 MHz) and
``CHECK_SRAM_MODEL`` (``tb/models/fakeram_256x64.v``). The failures above were
made by pointing these at copies under ``build/checks/``.

Standard cells and timing
-------------------------

The VT share counts every placed standard cell by the suffix of its master
(``_SL``, ``_L``, ``_R``). Taps, fill and decap are left out of the count, since
they are not logic and leaving them out can only raise the SLVT share. The
macros are left out too.

Both canary checks load the layout with the SS and FF libraries and the
functional constraints. On the routed design they read extracted parasitics
and propagate the clocks: by default the flow's own extraction
(``build/final/gable_mcu.spef``) for both corners, and under ``make signoff``
the sign-off run's extraction at each corner (``CHECK_SPEF`` for SS,
``CHECK_SPEF_FF`` for FF). On the placed design they estimate parasitics from
the placement and keep the clocks ideal. Until the run record "Canary windows closed" the make rules passed no parasitics,
so the earlier "routed" compare and window figures were placement estimates
with ideal clocks.

The compare check takes every canary flop (``*u_canary_*.canary_q*``) and its
main flop from the group's end register (``mem_result_q``,
``u_fetch.fetch_pc_q``, ``mul_result_q``, ``wbreg_value_q``). It finds the first
gate that each canary drives, past buffers and inverters and leaving out the
scan path, and reports the worst setup path at SS from either flop through
that gate. That path runs through the OR reduction to a commit enable. The
worst path of each core is printed in full.

The window check holds the controller's window register at each of the eight
settings by case analysis and reads the value back on the delay lines' setting
nets. The constraints false-path setup to the canary D pins, so the check takes
those exceptions off in its own session. A canary's window is the latest
arrival at its D pin less its clock arrival, minus the same for its main flop.
The delay line hangs on the main flop's own D net, so the difference is the
delay line at that setting, the wire to it and the pair's clock skew. Every canary's window at every setting and
corner goes to ``window/windows.tsv``.

Netlist simulations
-------------------

The three simulations use cell models that ``cell_models.py`` writes from the
SS Liberty files for exactly the masters in the netlist. The flop and latch
models follow the Liberty ``ff`` and ``latch`` groups, the reset synchronizer's
flop has its asynchronous clear and preset, and the clock gate is a latch open
while CLK is low with ``GCLK = CLK & latch``. The kit's own Verilog models were
not used because they exist for RVT only and need their timing checks to drive
the clock gate's and the lock-up latch's inputs. Taps, fill and decap become
empty modules. The SRAM is the project's model, in which a write replaces the
word. The simulator command comes from ``SIM_NETLIST`` in ``tools/tools.mk``.

The scan testbench runs both clocks from one 100 MHz source with
``test_mode`` and ``scan_en`` high. It first shifts zeros for longer than any
chain, then a 64-bit pattern that starts with a one and is different on every
chain. A chain's length is the cycle at which the pattern's first bit appears
at ``scan_out``, and every later bit must equal the bit sent that many cycles
before, inverted when the length is odd (each SDFH flop passes QN to the next
SI). The expected lengths follow the stitching rule in ``flow/scan.tcl``: the
scan flops are counted in the netlist and dealt out by x in 16 stripes of
N/16, so the expectation does not depend on the connections under test.

The BIST and reset testbenches run clk_core at the grade's period
(``+period_ns``, 1.0416 ns unless given) and clk_aon at 52.083 ns. The BIST
testbench resets both domains, leaves the run bits clear so the cores are
held, raises ``mbist_start`` for eight cycles and waits for ``mbist_done``.
It then streams reads of all 2,048 words on the fabric port and checks every
response.

The reset testbench starts from an all-X state, holds both resets for four
clk_aon cycles (about 200 clk_core cycles) with both clocks running, and checks
``fab_req_ready``, ``fab_rsp_valid``, ``reg_ack``, ``vreg_req``, ``irq_out``,
``mbist_done``, ``mbist_fail`` and ``scan_out`` at the end of the reset and
eight clk_aon cycles after its release, in functional mode.

What the checks found
---------------------

The first run of the window check, on an early placement, found windows that
hardly moved with the setting. Placement had removed every delay cell and
folded the tap muxes into other logic, so the tap mux is now built from kit
cells and the layout keeps every delay-line cell (see the run records). The
same run showed bit 0 of every group reading about 100 ps above the others,
because the injection gate sits in that canary's data path. Moving the
injection into the reduction, from a flop of its own, was tried and taken back
for now: it moved the placement enough that global routing left one congested
gcell at a bank's pin edge (see the run records).

The compare check first failed at 193 and 199 ps. The store buffer and CSRs
now capture their data without the hold and gate only their valid and write
enables, and the layout bounds the compare paths with a margin over the
floor. The floor was 200 ps until the canary flop's time constant was
simulated (13.3 ps at SS), which raised it to 403 ps. The closed layout
failed the check at the simulator's first figure of 369 ps, and the layout's
bound was raised with the floor (run record "Compare floor from the simulated
time constant"). The latest figures of
every check are in the README.
