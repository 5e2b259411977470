Gable-MCU design review
=======================

The plan was reviewed from the requirements and the plan alone, for ordinary
operation, for limits, errors and mode changes, and against its budgets. Each
fault below is given with the case that fails, its severity, the fix now in
the specification (or why there is none) and the testbench run or flow run
that covers it. The testbench runs are named by their ``test=`` argument,
and program runs also by their ``case=``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``add x5`` writes the register file at the end of WB, and an
       instruction three later reads x5 in ID in that same cycle. In the next
       cycle it is in EX with no bypass source left and uses the old x5.
     - serious
     - Every result stays in the write-back register until it commits and is
       bypassed from there. Bypasses from EX/MEM, the multiplier result
       register and MEM/WB, and a write-through register file.
     - test=program, case=isa (distances 1 to 5 from ALU, multiplier and load)
   * - R2
     - ``sw`` in WB and ``lw`` to the same word in MEM in one cycle. The store
       reaches the store buffer only at its commit, so the load reads the
       bank before the store's read-modify-write.
     - serious
     - A load compares its word address with every older store of its core
       that is not yet granted and waits for that grant. The merge buffer
       then gives it the new data.
     - test=ordering (byte, half and word stores, then loads, distances 1
       to 4)
   * - R3
     - The replay's first instruction holds its stages for two cycles, but
       SRAM read data is valid for one. In the second cycle the output is
       unknown or another master's word, and it commits with its compares
       ignored. Fetch has the same exposure.
     - serious
     - Reads of that instruction carry ``repeat``. The bank repeats the read
       in the next cycle and grants nothing else in it.
     - test=replay (load and branch groups while the fabric streams into the
       same bank, RTL and both netlists)
   * - R4
     - The second cycle of a store's read-modify-write holds the bank exactly
       when a sequential fabric stream comes back to it. With two cores
       storing every eighth cycle the port falls to about 969 beats per 1,000
       cycles and never catches up.
     - serious
     - A one-entry merge buffer per bank writes the merged word in the bank's
       next cycle with no grant. Reads, stores and fabric writes to that row
       use the buffer.
     - test=workload (``fabric_beats_per_kcycle`` at least 950 with stores in
       the loop)
   * - R5
     - The kit's macro model ORs a write into the old word. A byte store of
       0x00 over 0xFF leaves 0xFF, and March C- fails on every bank.
     - major
     - Every simulation uses the project's own macro model, in which a write
       replaces the word.
     - test=program, case=isa (stores that clear bits), test=bist
   * - R6
     - A taken branch costs three cycles, so a loop of n instructions runs at
       n/(n+3) at best and cannot show one instruction per cycle.
     - minor
     - The workload loop body has at least 32 instructions, and a straight
       run shows the peak.
     - test=workload (``core_ipc_milli`` at least 800)
   * - R7
     - Backing up the old destination value needs a third register-file read
       port, about 1,000 cells a core.
     - minor
     - Results wait in the write-back register instead, so nothing committed
       is undone and no third port is needed.
     - synthesis cell count
   * - R8
     - A toggle crossing gets out of step when one domain resets. After an
       odd number of transfers a clk_core reset repeats the last write (the
       run bits, for example), and a clk_aon reset creates an access.
     - serious
     - Four-phase level handshakes. The clk_aon half holds its request
       during a clk_core reset, and each half ignores the other until its
       own synchronizer has settled.
     - test=resets (odd and even counts, idle and
       mid-transfer, access in the first cycle after)
   * - R9
     - The fabric port accepts a beat as a reset arrives, and outstanding
       reads never answer, so later responses pair with the wrong requests.
     - serious
     - ``fab_req_ready`` and ``fab_rsp_valid`` are gated by the reset
       synchronizer's asynchronous output. Outstanding reads are discarded
       and the fabric master is reset with ``rst_core_n``.
     - test=resets (reset mid-stream, beat in the first cycle after)
   * - R10
     - A synchronous reset cannot reach flops behind a closed clock gate. The
       BIST's state, ``mbist_done`` and ``mbist_fail`` keep their power-up
       values.
     - major
     - Every clock gate's enable is ORed with its domain's synchronized
       reset.
     - four-state reset simulation
   * - R11
     - A BIST start during traffic either loses acknowledged fabric writes or
       reads fabric data and fails good banks, and erases loaded code.
     - major
     - A start is accepted only with every run bit clear. The fabric is held
       off and nothing is granted while it runs. Banks are left at zero.
     - test=bist (start in mid-traffic refused, start with cores held passes)
   * - R12
     - The kit view charges clock power on every edge whatever the chip
       enable, so eight ungated macros draw about 21 mW, not 16 mW.
     - major
     - One clock gate per macro, enabled with the chip enable. The view's
       figure stands while it is at or above 2.0 mW per macro accessed every
       cycle.
     - sign-off IR (macro power against the estimate)
   * - R13
     - A 45 um array over the outline has 12 sites and one lies over the
       keep-out, so one net has five bumps and cells beside the keep-out are
       about 70 um from one. The plan had core 1 there.
     - major
     - The array is stated with the site left out, the low-power logic lines
       the keep-out, core 1 moves away, and the grid is sized for five bumps.
     - sign-off IR with the 11 bumps as sources
   * - R14
     - Pin channels of 9.6 um between macro pairs leave rows too short for
       well taps and no room for about five hold buffers per SRAM input.
     - major
     - Channels of at least 14 um, the request budget counts the hold
       buffers (about 650 ps), and 53,000 to 57,000 placed cells are
       expected.
     - early sign-off tap rule, placed timing at SS and FF
   * - R15
     - Comparing the load-return canaries with the register file needs a
       31:1 read mux before the XOR, which leaves less than 200 ps on the
       compare path.
     - major
     - The load-return group is the write-back register itself, so every
       compare is an XOR of two flops.
     - own canary slack report
   * - R16
     - The 400 ps wire margin left out uncertainty and OCV.
     - minor
     - Recomputed as about 350 ps (330 ps on the request path).
     - placed timing at SS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A fabric master reads one bank every cycle while its merge buffer is
       full. A core store to another row of that bank wins the guard but
       cannot be granted, and the buffer only drains in a cycle without a
       grant, so the store waits for ever.
     - serious
     - After a blocked store has waited four cycles, the bank grants nothing
       for one cycle, the buffer drains, and the store is granted next. The
       fabric then loses up to two beats in six on a single-bank stream.
     - test=ordering (fabric polling one bank against stores to other rows)
   * - S2
     - The 200 ps resolution floor was not derived. Canaries sample moving
       data on purpose, and a late resolution that reaches the commit
       enables can commit part of an instruction.
     - major
     - The floor is tau ln(N T), about 30 time constants for ten years at
       48,000 late resolutions per second. The simulated tau of the canary
       flop at SS is 13.3 ps, so the floor is 403 ps, not 200 ps. The
       layout bounds the compare paths by that floor.
     - ``make tau`` (run record "Canary flop time constant") and
       ``make check-compare`` at 403 ps on the routed layout (run record
       "Sign-off with the compare floor"): 455.5 and 447.4 ps
   * - S3
     - The loop lowers the code while predictions stay rare, below the
       signed-off 0.63 V, where the crossbar and fabric paths without
       canaries fail with no prediction.
     - serious
     - The lower code limit resets to the reset code, and software keeps it
       at or above the code for 0.63 V.
     - test=regs (no downward step before the limit is written)
   * - S4
     - ``fence`` had no rule. Waiting for commit does not order a store
       before a later load, because the store can sit in the store buffer
       while the load is granted at another bank.
     - major
     - ``fence`` waits in ID until every older store of its core has been
       granted.
     - test=ordering (store, ``fence``, load of a flag written by the other
       master)
   * - S5
     - After a clk_core reset the controller's code is 0x80 while the
       regulator holds the last code it took. After a clk_aon reset the
       port's code is 0x80 while the controller holds another.
     - major
     - After either domain leaves reset the controller sends its current
       code and takes no step until it is acknowledged.
     - test=resets
   * - S6
     - The setup false path to the canaries hides each canary's real window.
       A canary whose clock skew eats its delay line never predicts, and one
       with a large window predicts all the time.
     - major
     - Each canary's window (delay less skew to its main flop, for each data
       edge) must lie within 0 to 250 ps and within 40 ps of the other
       windows at every setting, checked by a script at SS and FF on the
       routed design. Taps at the main flop's D net, pairs placed as blocks
       on one clock leaf, and a delay line with equal rising and falling
       delay keep them there.
     - ``make check-window`` on the routed layout (run records "Canary
       windows closed" and "Sign-off with the compare floor"): 51.7 to
       200.6 ps at SS, 30.0 to 113.7 ps at FF, spread at most 32.3 ps

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S7
     - The plan cites section 2 of "Negative Design Margin Realization
       through Deep Path Activity Detection Combined with Dynamic Voltage
       Scaling in a 55 nm Near-Threshold 32-Bit Microcontroller" for the
       policy. Its DVS and DWS policy is in section 3.4.
     - minor
     - The specification cites section 3.4 and states where our loop
       differs.
     - none needed
   * - S8
     - The one-in-five loss holds only with one competing core port. With
       both data ports loading from the bank the fabric loses two beats in
       five, and two guarded requests cannot both win the next cycle.
     - minor
     - The specification orders guarded requests (data ports, then
       instruction ports, by core index) and states the loss per port.
     - test=ordering
   * - S9
     - A BIST start is accepted with fabric reads outstanding or a merged
       word waiting. The reads would never answer, and the word would be
       written into the test.
     - major
     - The BIST waits for every accepted fabric request to be answered and
       empties the merge buffers without writing them.
     - test=bist (start just after fabric reads and a store)
   * - S10
     - After a clk_aon reset during a regulator transfer ``vreg_ack`` can
       still be high, and a new request raised at once would look
       acknowledged.
     - major
     - The port raises ``vreg_req`` only while ``vreg_ack`` is low.
     - test=resets
   * - S11
     - The policy widens the window on a high prediction rate, which flags
       more paths and raises the rate further, so the window tends to sit at
       its upper limit. The reference widens it on detected errors, and
       this design has no error detection.
     - minor
     - The controller moves the code first and the window only at the ends
       of the code range: a high event at the highest code narrows the
       window, and a low frame at the lowest code widens it.
     - test=loop (controller stepping at the limits)
   * - S12
     - Clearing a run bit while its core runs resets the core at once, and a
       committed store still in the store buffer is lost although
       ``RETIRED`` counted it.
     - minor
     - None in the hardware. The outcome is specified, and software stops a
       core through memory before clearing its run bit.
     - test=regs

Review of release 1.0
---------------------

Release 1.0 was reviewed for what a chip team needs to take a fix on it
without new base layers, and against its run records. Release 1.1 closes
each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A logic bug found on silicon needs new cells. The layout has no spare
       cells, so every fix needs new base layers.
     - major
     - Spare-cell groups on a 22.68 um lattice, twice as dense over the
       cores and the crossbar, each able to build a small fix, tied and
       held through every stage (specification, "Spare cells").
     - every layout stage's ``spares:`` report; run record "Trial metal-only
       ECO"
   * - E2
     - The register map has no read-only identification, so software
       cannot tell a die fixed in metal from the original.
     - major
     - ``REVISION`` at 0x000C with the block identifier and a major and
       minor revision, each bit on its own TIEHI and TIELO pair, so that a
       metal fix can change it.
     - test=regs on RTL, the synthesized and the final netlist (sign-off
       ``bench`` and ``gatesim``); the trial ECO reads 0x4741_0102
   * - E3
     - The pin placer sets the pins, so a rebuilt layout can move a pin
       under the chip's routing.
     - major
     - The pins of release 1.0 are a committed pin file, and the floorplan
       places every pin from it.
     - ``scripts/check_pins.py`` on the floorplan DEF and in ``make views``
       (run record "Release 1.1")
   * - E4
     - There is no scripted way to make a metal-only change and show that
       the base layers are untouched.
     - major
     - ``make eco-metal``: reconnection of spare and tie cells on the routed
       release, incremental routing, a guard on every cell, a base-layer
       XOR, equivalence with the patched RTL and a sign-off configuration
       with a ``[frozen]`` table.
     - run record "Trial metal-only ECO"
   * - E5
     - The worst setup path's capture clock arrived 40.6 ps before its
       launch clock, and the worst hold path was a register-file scan hop
       between two clock gates' subtrees (+5.3 ps at FF).
     - minor
     - The worst capture flops move to a later leaf when their hold allows,
       and the chains keep each clock gate's flops together.
     - run record "Worst paths of release 1.0"

Review of release 1.1 for power
-------------------------------

Release 1.1 was reviewed for the power that the wearable is judged on, from
its power and IR runs and the breakdown of each. The power-recovery
candidate closes or records each finding (run record "Power recovery").

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The power check averaged the whole ``test=workload`` run, of which
       reset, the image load and the read-back are half, so its 19.36 mW was
       not the sustained power that the IR budget names: the sustained span
       draws 23.23 mW on the same layout, and its drop is higher.
     - major
     - The power check takes a fixed window inside the span where both
       cores run the measured kernel call while the fabric streams
       (6,100 to 10,300 ns), and standby has a window of its own in
       ``test=regs`` (2,000 to 44,000 ns). ``make power-window`` fails on a
       window outside its span.
     - ``make power-window`` in ``make signoff``; run record "Power
       recovery"
   * - P2
     - A core whose run bit is clear is held in reset with its clock
       running: in standby the two cores drew 6.65 mW of their flops' clock
       power and their tree 3.2 mW more, of 13.13 mW.
     - major
     - Each core's clock stops behind a gate after the edge that resets it.
     - ``make check-gating`` over every bench run; sign-off ``power`` on
       ``signoff/standby.toml``
   * - P3
     - Registers that load rarely (CSR words, the counters' upper words,
       the store buffer, the divider, the error-rate unit, the fabric port,
       the register bridge) and the multiplier's operand tree toggled on
       every cycle.
     - minor
     - Clock gates in the RTL and inferred by synthesis, and the multiplier
       operands held at zero outside multiplies.
     - ``make check-unit-equiv``, ``make check-gating``, sign-off ``equiv``
       and ``rtl``
   * - P4
     - With the sign-off constraints, synthesis inferred no clock gate at
       all: the bound on the reset ports reaches nearly every enable through
       the reset synchronizers' scan bypass, and an input without a delay
       (``test_mode``) leaves enables untimed.
     - minor
     - Synthesis reads the reset ports as ordinary inputs and gives
       ``test_mode`` a zero delay; layout and sign-off keep the bound.
     - the synthesis log (105 inferred gates); sign-off ``sdc``,
       ``crossings``, ``exceptions``
   * - P5
     - Every small clock gate got a tree buffer of its own, and with gates
       on the pipeline stage registers, which load on nearly every cycle,
       the clock network grew from 2.64 to 4.51 mW in the workload and ate
       the saving.
     - major
     - No inferred gate on the pipeline stage registers, nor on registers
       whose gate stayed open in every cycle; BUFx6f in the tree and a slew
       aim of 58 ps at SS.
     - run record "Power recovery"
   * - P6
     - The later-leaf step compared the database's escaped names with the
       timer's, so it could move a canary group's main flop off the leaf it
       shares with its canary (seen with a looser slew aim: 24.8 ps of pair
       skew at TT).
     - serious
     - Both names are compared without escapes.
     - the layout's ``canary pairs`` clock report
   * - P7
     - Leakage was thought a lever (1.12 mW of 19.36), but 1.03 mW of it is
       the SRAM view's and the standard cells leak 0.087 mW at TT, 0.4% of
       the sustained power.
     - minor
     - None: a threshold-voltage swap cannot reach 10% at TT, so none was
       made.
     - run record "Power recovery" (breakdown by threshold voltage)

Review of the power-recovery candidate
--------------------------------------

The candidate's mutant table, reference model and threshold-voltage shares
were reviewed before release 1.2. Release 1.2 closes or records each finding
(run record "Release 1.2").

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A drawn mutant shuts the gate of the counters' upper words outside
       reset, so ``mcycleh`` and ``minstreth`` never change after reset. No
       run carried into them or wrote them, and it survived.
     - major
     - A counter program ends every program run on both cores. It writes
       and reads back both upper words, and carries into them from
       2^32 - 16 and through the 64-bit wrap.
     - ``test=program`` runs (mutant caught by
       ``test=program,case=random_a,seed=3``); ``make check-mutant-tests``
   * - G2
     - A drawn mutant holds the fetch buffer's gate open outside reset. It
       changes power alone, no port shows it, and the gate assertions ran
       only under ``make check-gating``.
     - minor
     - Each RTL gate's rule is an assertion next to the gate, checked at
       every edge of the gated clock, so a gate open where its rule says
       closed stops the run. The sign-off bench fails 11 of 12 runs on
       the mutant. The mutant check simulates the RTL as Yosys reads it,
       without assertions, so it still lists this mutant as a survivor.
     - sign-off ``bench``; ``make check-mutant-tests``; ``make
       check-gate-rules-selftest``
   * - G3
     - The reference model counted an instruction that writes ``minstret``
       on top of the value written, one more than the RTL, which follows the
       RISC-V rule that a counter write takes effect after the writing
       instruction has otherwise completed. No test wrote a counter, so the
       two never met.
     - minor
     - The specification states the rule, and the model follows it.
     - the counter program (exact ``minstret`` values after each write)
   * - G4
     - The SLVT share rose from 17.7% to 23.6% with no recorded cause.
     - minor
     - None in the flow. The timing repairs after scan stitching and on
       global routes swap thousands of cells between flavors on paths that
       already meet, and the net direction differs from build to build
       (release 1.2: 21.8%). A recovery step from SLVT to LVT after routing
       is left open.
     - run record "Release 1.2"; ``make check-vt``

Speed plan for 1,056 MHz
------------------------

The 1,056 MHz grade runs clk_core at 946.9 ps, 94.7 ps less than the 960 MHz
grade, on the same layout. We first built release 1.2's RTL with the
1,056 MHz constraints through the unchanged flow (run record "Release 1.2 at
1,056 MHz"). At sign-off extraction and SS it met setup by 5.3 ps, hold by
5.0 ps and every canary window, and missed only the compare floor, with
393.8 ps on core 0 and 406.2 ps on core 1 against 403 ps. The worst compare
paths end at the 31 word clock gates of the register file. Those gates sit
about 120 ps up the clock tree from the canary flops and need 50 ps of
setup, and the commit's hold reaches all of them through a fan-out tree.

The plan makes one RTL change and leaves every other class to the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 25 35 35

   * - id
     - class
     - change
     - what must stay true
   * - S1
     - compare reduction, register-file gate enables
     - The register file takes each committed write into a write register
       (valid, index, value) at the end of the commit cycle and writes the
       word one cycle later. Both read ports take the value from the write
       register while its index matches and is not x0. The hold then
       reaches one flop of the write register per core in place of 31 gate
       enables, and the word gates' enables come from flops.
     - A read in any cycle returns the last committed value, as with the
       write-through file: the core's ports are unchanged, and the core's
       own bypass from the write-back register still serves the commit
       cycle. The committed state at an instruction boundary is the array
       with the pending write applied, so a replay restarts from it
       exactly. The canary pairs and their end registers do not move.
   * - S2
     - multiplier second and first cycle, ALU result (divider), branch
       target, fabric port in
     - None. At the baseline they met by 2.8, 9.6, 9.6, 14.8 and 16.3 ps
       in the flow's timer on the sign-off extraction (sign-off's own
       timer: +5.3 ps for the worst).
     - The flow repairs them against the shorter period. A candidate that
       misses one of them gets an RTL change for that class. The fabric
       port's 470 ps input budget is fixed.
   * - S3
     - counters, divider, register read in ID, crossbar request and
       return, bypass and issue, fabric port out
     - None. At the baseline they met by 33.9 ps or more.
     - Load-to-use stays 3 cycles and the sustained IPC unchanged. S1 adds
       a mux level to the register read in ID (+46.3 ps at the baseline).

Found in reading the speed plan
-------------------------------

The plan was read once for faults between the parts before S1 was made:
replay and flush with the later write, the hold enables and the compare,
and scan and gating at the mode changes. No fault was found in the write
timing itself. A mismatch in the cycle after a commit leaves the committed
write to reach its word, back-to-back writes to one register reach it in
order with the younger value bypassed, the write register is never valid in
a flush cycle, and a stopped core's reset clears the write register with
every word.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S4
     - With the register file's ports unchanged, the write register's
       index and value can only be gated by ``write_enable``, which carries
       the hold, and the compare then ends at a gate enable again.
     - major
     - A port ``write_ready`` (a register write ready to commit, without
       the hold) opens the write register's gate. The unit equivalence's
       reference connects the same port by a patch.
     - ``make check-unit-equiv``; ``make path-classes`` (no register-file
       gate among the compare endpoints)
   * - S5
     - The plan gave no figure for S1. With the word gates gone, core 0's
       next compare endpoints are ``mcause_q`` (floor +8.4 ps at the
       baseline), the register block's retired counters (+13.5) and
       ``mcycle_q`` (+13.9), so about 411 ps is to be expected. The hold
       still reaches the CSR enables and counters, ``retire``, the store
       buffer's push, the write-back register's valid, the flush and
       compare-off flops and the write register's valid.
     - minor
     - Recorded here. A candidate under 403 ps needs a change to those
       endpoints.
     - ``make check-compare`` on the candidate
   * - S6
     - Rows S2 and S3 did not match the baseline's class table: the fabric
       port's inputs meet by 16.3 ps, not 33.9, and the register read in
       ID by 46.3 ps.
     - minor
     - The rows now quote the table of the run record "Release 1.2 at
       1,056 MHz".
     - ``make path-classes``
   * - S7
     - S1 puts the write register's select after the 32:1 read mux and
       before the core's own bypass from the write-back register, about
       20 to 30 ps more on the register read in ID.
     - minor
     - Watched on the candidate. If it misses, the select joins the last
       mux level as a one-hot AND-OR.
     - ``make path-classes`` (fetch and repeat class)
   * - S8
     - The write register's gate has no row in the clock-gating table and
       no held-open case in the gate-rule self-test, and the bypass table
       has no source for distance 5.
     - minor
     - Table rows in the specification, and a ``pending_gate_open`` case
       in ``make check-gate-rules-selftest``.
     - ``make check-gate-rules-selftest``; ``test=program,
       case=pending_write``
   * - S9
     - Found while writing S1: a check that keeps x0 out of the write
       register can never act, because decode never asks for a write to
       x0, so its mutants could only survive.
     - minor
     - The check was left out, and the register file's comment states
       the rule it relies on.
     - ``test=program, case=isa``; ``case=pending_write`` (writes to x0
       read back at distance 1 and 5)

Release 1.3 fixes
-----------------

One review pass read the tap-buffering fix, the gating exception check,
``REVISION`` 1.3, the rebased ECO trial and the make changes. Rows R1 to R6
are its findings, and R7 is the routing miss of the release layout. A second
pass read the route repair that closed R7 and the revised ECO trial change;
rows R8 to R15 are its findings, R16 is the ECO trial's timing miss and
R17 the trial's register names.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Synthesis now stops on a gating exception that names no register,
       while the script still named ``restart_pc_q``, so every synthesis
       would stop.
     - serious
     - The list names ``restart_pc_low_q``, chosen by measurement (run
       record "Release 1.3 layout").
     - ``make synth``, ``build/synth/gating_except.txt``
   * - R2
     - The tap check compared the time unit with exact equality and read
       the constraints a second time; its 40 ps margin was typed apart from
       the flow's.
     - minor
     - A tolerance on the unit, no second read, and the margin read from
       the three ``canary_drive_taps`` calls, which must agree.
     - ``make check-canary-taps``, ``check-canary-taps-selftest``
   * - R3
     - The tap check and its self-test are tests of a flow script, which
       CI need not run.
     - minor
     - They run by hand after a change to the tap rule.
     - run record "Release 1.3 layout"
   * - R4
     - The ECO's ``design_1056.json`` was a side output of the
       ``design.json`` rule, so an old copy left it missing.
     - minor
     - Both design files are one grouped target.
     - ``make eco-metal-signoff GRADE=1056``
   * - R5
     - Recording both grades from runs side by side would let both write
       ``runs/signoff.csv`` at once.
     - minor
     - The record runs go one after the other; ``make signoff`` takes no
       ``--record``.
     - run record "Release 1.3 layout"
   * - R6
     - The README, the design review and the trial's notes named revisions
       1.2 and 1.3 inconsistently after the rebase.
     - minor
     - The README status says that the RTL reads 1.3 and that release 1.3
       is not signed off.
     - README status
   * - R7
     - The release layout left six end-of-line markers on M2 at (70.52,
       12.03) um, and rerouting the three nets named there left them all.
     - serious
     - The route stage repairs what the router leaves
       (``flow/route_repair.tcl``): the cells under a marker get a site of
       padding and move alone, and their nets are routed again. Two of the
       four OAI31xp67 cells moved 0.108 um and no marker was left.
     - sign-off ``routing``, route log
   * - R8
     - The repair read each violation's nets as a Tcl list, which drops the
       backslashes of an escaped name such as ``g_bit\[0\].high``, so the
       net was not found and the stage stopped.
     - serious
     - Net names are taken from the report line as they stand.
     - route stage
   * - R9
     - A report that the router did not write counted as no violation, and
       a violation type without a box, or a line of another form, was
       skipped without a word.
     - serious
     - Each of these stops the stage.
     - route stage
   * - R10
     - The padding was given as database handles, which OpenROAD's command
       does not take.
     - minor
     - The cells are passed as timing-graph instances.
     - route stage
   * - R11
     - Any marker moved the cells below it, even one on M5 over a row, and
       a marker over a macro found no cell and stopped the stage.
     - minor
     - Only markers on M1 to M3 and V1 to V2 move cells; the others have
       their nets routed again.
     - route stage
   * - R12
     - A flop under a marker that did not move still lost the wires of its
       clock leaf net, and fixed or dont_touch cells (the canary blocks)
       could be chosen.
     - serious
     - A cell that does not move keeps its clock net, and only placed cells
       without dont_touch are chosen. Supply nets are never rerouted, and a
       clock net named by a marker is reported.
     - route stage
   * - R13
     - Detailed placement had no bound, so a padded cell among locked
       neighbours could land far away.
     - minor
     - Displacement is held to 5 um across and 1 um up or down.
     - route stage
   * - R14
     - Thousands of markers would each scan every cell and move thousands
       of cells.
     - minor
     - Over 50 violations the repair stands aside and the route stage
       reports them for a fix at their cause.
     - route stage
   * - R15
     - In the ECO trial's first revision two spare buffers were chosen before
       either was connected, so both calls could return the same cell and
       leave the busy net without a load.
     - serious
     - Each spare of a kind is chosen after the one before it is connected.
     - ``make eco-metal``
   * - R16
     - The ECO trial's gating after the register read -121.6 ps of setup at
       SS at 1,056 MHz in the flow's timer on the release layout, because
       spare gates 130 um away loaded the BIST flop's QN, which also starts
       core paths.
     - serious
     - The trial gates ``irq_level`` before the new register, taking the
       BIST signals from leaf buffers; the flow's timer then read +22.1 ps,
       as on the release layout.
     - ``make eco-metal-signoff`` at both grades
   * - R17
     - The trial reuses the release's output flop ``u_regs.irq_out$_SDFF_PP0_``
       for ``irq_level`` and a spare flop for ``irq_late``. Under their
       layout names the sign-off RTL check paired the release flop with the
       patched RTL's ``irq_out`` and failed, so the trial needed a
       ``[[retimed]]`` entry.
     - minor
     - The change file renames the two flops after the patched RTL
       (``u_regs.irq_level$_SDFF_PP0_`` and ``u_regs.irq_late$_SDFF_PP0_``),
       and the ECO script holds them to their old place and master under the
       new names. The ``[[retimed]]`` entry is dropped. The frozen check
       matches placement by name, so its table excepts the two old names,
       while ``base_layers`` still finds every cell in its place.
     - sign-off ``rtl`` alone at both grades, ``frozen`` and the whole run
       at 1,056 MHz (``runs/2026-12-23-eco-rename.rst``)

Release 1.4 documents
---------------------

Writing the compact outline's hand-off documents for release 1.4 found two
faults in the documents and their generator. Neither touches a build input.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The integration notes gave release 1.0's clock arrivals at the
       registers (clk_core 234.6 ps at SS), against release 1.3's 261.6 ps.
       A chip that held its fabric inputs to the notes' edge would release
       them 27 ps before the block's registers clock them, a hold miss,
       since every minimum delay is 0.
     - serious
     - The notes take the sign-off run's clock arrival figures of the
       released layout, and the compact outline's notes its own
       (280.5 ps at SS).
     - read against ``report.json`` of each outline's sign-off run
   * - D2
     - The document generator took every strap as extended by half its
       width at both ends, so two compact M7 straps that stop 0.07 um north
       of the keep-out counted as lying over it, where the streamed GDS
       shows them clear.
     - minor
     - The keep-out test takes each strap as drawn, widened across its
       direction and not extended at its ends; the standard outline's
       tables are written unchanged.
     - ``make doc-tables`` and ``make OUTLINE=compact doc-tables`` on the
       release layouts

Found by the protocol models
----------------------------

The two Murphi models in "Protocol models" found four rules of the plan that
did not hold. Each model case named below is a broken copy that the models'
make target reruns.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A store to another row than the buffered one has lost four cycles,
       and the single withheld cycle is the repeat cycle of a replayed read
       or the cycle in which the buffer still fills. The buffer cannot write
       back in either, the store stays blocked, and a fabric or fetch port
       that requests every cycle holds it off for ever
       (``one_cycle_drain``).
     - serious
     - From the fifth cycle in a row with a store blocked, the bank grants
       nothing until the buffer has written back, which takes two cycles
       when the first is a repeat cycle. In the RTL the filling cycle is
       never withheld.
     - test=ordering (stores to three rows of one bank while the fabric
       polls the flag every cycle). No run puts a repeat cycle on the drain.
   * - M2
     - "A request that has lost four cycles wins the next" fails when two
       core requests are guarded at once, or when the next cycle is withheld
       or a repeat cycle. With both instruction ports and repeated fetches
       the instruction port of core 1 lost 13 cycles in a row.
     - major
     - The interface gives the guard order and no next-cycle promise. The
       memory model proves 8 lost cycles for its configuration, and no
       bound is proved for five masters. The RTL starts its drain from the
       bank's count of blocked cycles, and a store then loses 10 cycles in
       the specification's example.
     - memory model only. No bench run measures lost cycles.
   * - M3
     - ``sw A; sw B; lw C`` with the fabric holding the bank of A. The first
       store waits in the store buffer and the second in the write-back
       register when the load is granted. The second store cannot commit, so
       WB holds and the word returned by the bank is gone before the
       write-back register takes it (``two_older_stores``).
     - serious
     - A load in MEM requests only with no older store in the write-back
       register, not both WB and the store buffer holding one, and none of
       them to its word.
     - test=program, case=random_a and case=random_b (random loads and
       stores with the fabric streaming), test=replay. The model's sequence
       is not a directed test.
   * - M4
     - While an instruction runs alone, its capture edges are counted from
       the start of the replay. A load granted at an odd edge then has its
       read data at the wrong edge even as a repeated read, and the
       write-back register takes a word that is not valid.
     - serious
     - A stage that waits for a grant moves at its grant edge, and the next
       stage counts its two cycles from there.
     - test=replay (injection on every group of each core, the load return
       included, while the fabric streams)

Review of the compact outline plan
----------------------------------

The plan for the compact derivative ("Compact outline" in the
specification) was reviewed from the specification and the plan alone,
before any layout. Severity is the review's own: an error is a wrong figure
or rule of the plan, a risk a case that may fail in the layout, and a gap
something the plan left out.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The region table gave the east region 2,950 um2 of logic for both
       cores, the register bridge and the error-rate unit, while the
       specification's estimate for the cores alone is 3,720 um2. The cores
       would run at 83 to 100% east of the array.
     - error
     - The table now gives the placed area of each region beside the
       estimate, and says that the cores spill into the east end of the
       crossbar channel. Placement put 2,840 um2 east of the array (59%).
     - area by region after detailed placement, run record of the floorplan
       attempts
   * - C2
     - The placed cell area implied by the plan's averages (about
       7,250 um2) gives 73.4% placed, close to the 74% ceiling, and raising
       the ceiling from 70% could read as a relaxed limit.
     - risk
     - The specification calls the ceiling our own target with its reason.
       The floorplan check measured 70.8% placed and 72.2% routed.
     - ``make check-floorplan`` and ``check-floorplan-routed`` with
       ``OUTLINE=compact``
   * - C3
     - With the bank rows against the core edges each pin channel has one
       mouth, so all its bank nets leave through 15.12 um.
     - risk
     - Judged at global route: no overflow in three attempts, 1.0 to 1.1%
       of the die above the router's fill, the tightest gcells at the west
       channel's mouth, and no router violation.
     - global route and detailed route of each attempt
   * - C4
     - The crossbar channel's east face at x = 109 um carries the cores'
       ports, the return data and the BIST read bus, about 1,040 nets.
     - risk
     - No change. Global routing left no overflow there.
     - global route congestion of each attempt
   * - C5
     - The pin channels' rows are 13.0 um between halos, and the hold
       buffers on the macro inputs come after the clock tree.
     - risk
     - No change. The pin channels were placed at 54%, hold repair met its
       margin and detailed routing left no violation at the macro edges.
     - placement by region, routed hold, sign-off ``routing`` and ``drc``
   * - C6
     - With both rows MY and R0, the north row's address and control pins
       sit at the closed end of the channel, 38 um from the crossbar.
     - risk
     - Tried: attempt 2 flipped the north row (R180 and MX). It routed 8 ps
       worse than attempt 3 without the flip, and the worst paths of both
       are inside the cores, so both rows keep MY and R0.
     - attempts 2 and 3 of the floorplan record
   * - C7
     - The scaled north and south pins lie in front of the bank rows,
       where a pin on M3 or M4 would have no escape.
     - risk
     - The north and south pins are on M5, above the macros' M1 to M4
       obstructions. No change.
     - detailed route (no violation), sign-off ``routing``
   * - C8
     - Scaled pins can land on a supply strap's track, and the scale could
       move a south pin into the keep-out.
     - risk
     - The scaling keeps every pin on its layer's tracks at least two
       tracks apart. The southmost east pin lies at 125.7 um, west of the
       keep-out at 127.548 um, and the floorplan check finds no pin on the
       keep-out's edges.
     - ``check-floorplan``, detailed route, sign-off ``routing``
   * - C9
     - The drop estimate was argued, not sized: the current a bump is
       unchanged, the power density rises 18%, and the farthest cell is
       about 64 um from its VSS bump.
     - error
     - The specification now states the same current a bump, the higher
       density and a range of 1.2 to 1.5% on VSS at 1.25 times, and leaves
       the figure to the report.
     - ``make ir-report OUTLINE=compact``
   * - C10
     - The bump array is assumed centred on the block. Shifted by a
       fraction of the pitch, sites are lost at the edges and the keep-out.
     - risk
     - The specification says that the chip must put its bump grid on the
       listed sites, as on the standard outline.
     - floorplan check ``bumps``, ``make ir-report``
   * - C11
     - Built for 960 MHz alone, the canary compare path may grow toward
       the 403 ps floor.
     - risk
     - No change to the flow. The compare check runs on the compact
       layout's extraction.
     - ``make checks OUTLINE=compact`` (compare)
   * - C12
     - The netlist is shared, so only layout repair and upsizing can come
       back, and the plan's 150 to 300 um2 was not bounded.
     - error
     - The specification bounds the recovery to repair and upsizing and
       gives the measured 87 um2 at placement and 186 um2 routed.
     - placed and routed area of the floorplan record
   * - C13
     - The crossbar paths were not estimated again for the new geometry.
     - risk
     - Measured instead: the worst routed paths of every attempt are inside
       the cores.
     - routed timing of each attempt, sign-off ``slack``
   * - C14
     - The spare count depends on the lattice origin and was not derived.
     - error
     - The specification gives the origin (4 um inside the core's
       lower-left corner) and the measured 40 groups, 600 cells, 1.04% of
       the instances.
     - spare report at placement and after routing
   * - C15
     - 2,953 sites are 159.462 um, not 159.48, so attempt 1's die and the
       keep-out's west edge were off the site grid, and the plan said
       21 um less height where it is 10.3 um.
     - error
     - The die is 159.462 x 119.61 um and the keep-out's west edge lies on
       the site grid at 127.548 um. The text is corrected.
     - floorplan check ``outline``, ``die area``, ``keep-out size``
   * - C16
     - The grid shares were estimated, and M2 was put at 9.5% where the
       rails stop at more macro and keep-out area.
     - gap
     - The specification gives the measured shares of both floorplans.
     - ``scripts/grid_tracks.py`` on both floorplan DEFs
   * - C17
     - The plan did not list hold at TT, power, standby, SLVT or the own
       scripts that must run again on the compact netlist.
     - gap
     - The specification says that the derivative is signed off with the
       standard block's configuration on its own layout, and
       ``make OUTLINE=compact signoff`` runs every own script on it.
     - ``make OUTLINE=compact signoff``
   * - C18
     - Dense placement around the fixed canary blocks could push their
       windows past 250 ps or their spread past 40 ps.
     - risk
     - No change. On attempt 3 the tap buffering left no tap over 50 ps
       of slew at placement, one after the clock tree and four after the
       repair on global routes (13 on the released standard layout).
     - ``make checks OUTLINE=compact`` (windows at SS and FF)

Logic faults of release 1.4
---------------------------

Four faults were found in release 1.4's logic after its sign-off, and two
more came up while they were mended. Each fix is in a new layout of both
outlines with its own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - ``csrrs x0, mstatus, a0`` with 0x1800, then ``csrr``: MPP read 0,
       where a machine-only hart must read 3 (M) in bits 12:11.
     - error
     - The read mux returns 3 in MPP, and the reference model with it.
     - ``test=program,case=isa`` (fails on release 1.4's RTL)
   * - L2
     - ``csrr a1, mvendorid`` (and ``marchid``, ``mimpid``) trapped as an
       illegal instruction instead of reading 0.
     - error
     - The CSR list follows version 1.12 of the privileged architecture:
       the identity registers, ``mconfigptr``, ``mstatush``, the event
       counters and selectors and the PMP registers read 0.
     - ``test=program,case=isa``
   * - L3
     - With every capture of the ALU, branch or load-return group forced,
       an enabled interrupt was never taken: it issued after each replay's
       first instruction, was itself a forced capture, and was flushed.
     - serious
     - The interrupt may be the first, uncompared item of a replay.
     - ``test=replay`` (the six interrupt cases fail on release 1.4's RTL)
   * - L4
     - ``rst_core_n`` falling inside the SRAM's setup or hold window reached
       its address, data, enables and clock gate enable through the bank
       logic, so a granted write could be made in part.
     - serious
     - The clk_core synchronizer's second stage has no clear, so the domain
       reset asserts on a clk_core edge; only the fabric port's ready and
       response valid see the pin.
     - sign-off ``crossings`` (fails on release 1.4's netlist)
   * - L5
     - A scan bypass of kit cells behind that synchronizer kept synthesis
       from finding the reset, so it inferred no clock gate and the
       standard outline drew 21.006 mW; a plain bypass multiplexer was
       folded into every register's reset logic and leaked the pin.
     - serious
     - The clk_core synchronizer has no scan bypass; its second stage is a
       scan flop that the patterns set.
     - synthesis's clock gate count, sign-off ``crossings`` and ``power``,
       ``make check-scan``
   * - L6
     - The window check took a path from the window register or the domain
       reset through a delay line's setting or enable inputs as a window
       edge (137.9 ps at SS on one compact canary).
     - error
     - Those inputs are left out of the measured paths. The setting nets
       themselves reach some canaries more than a period late, so a window
       step can flag predictions in more than one cycle; this is left open.
     - ``make check-window-selftest``
