Power recovery
==============

This record takes the sustained workload and standby power of release 1.1
down without changing what the block does: the testbench, its twelve runs
and the workload's program and image are release 1.1's (``signoff lock``
compares them with the locked copies), so the function is judged by the same
bench, cycle for cycle. ``REVISION`` therefore still reads 0x4741_0101. The
result is the candidate of commit ``6500ad9``, not a release. Every power
figure is the sign-off power check's (TT, 0.70 V, extracted parasitics, the
workload's activity from the final netlist), each run with its own
``--out``.

.. image:: ../doc/layout-power-recovery.png
   :width: 420

1. Measurement basis
--------------------

Release 1.1's power check averaged the whole ``test=workload`` run, 12.7 us,
of which the fabric streams for 6.5 us and the measured loop lasts 4.3 us;
the rest is reset, the image load and the read-back. The locked bench prints
no time, so ``tests/power/power_monitor.sv``, bound into the bench, prints a
line at every change of the resets, the run bits, the fabric port's accept
and each core's commits inside the multiply kernel of
``tests/cases/workload.S``, and one every 1,000 cycles.
``scripts/power_window.py`` reads that log (``make power-window``) and fails
when a window of the sign-off configuration lies outside its span:

.. code-block:: text

   run workload ended at 12699.4 ns, cycle 12187
   the sign-off run ended at the same time and cycle
   span: measured kernel of both cores 6024.3 to 10342.4 ns, fabric streaming 4002.8 to 10533.1 ns
   PASS window: [power] 6100.0 to 10300.0 ns (4200.0 ns) lies inside the workload span
   run regs ended at 55001.4 ns, cycle 52784
   span: standby 304.8 to 45409.8 ns
   clocks: clk_core 40000 cycles and clk_aon 800 edges from 2084.5 to 43764.5 ns
   PASS window: [power] 2000.0 to 44000.0 ns (42000.0 ns) lies inside the standby span

The sustained window, 6,100 to 10,300 ns of ``test=workload``, is where both
cores run the measured kernel call while the fabric port accepts a request
every cycle (``signoff/gable_mcu.toml``). Standby, both run bits clear with
the fabric idle and both clocks running, is 2,000 to 44,000 ns of
``test=regs``, while that run checks registers over the register port
(``signoff/standby.toml``, run only for its power check). The check failed,
as it must, on a copy of the configuration whose workload window starts at
2,000 ns, in the image load ("not inside a workload span"), and on a standby
window that ends at 46,000 ns, after the fabric starts at 45,409.8 ns.
``signoff/wholerun.toml`` keeps the whole-run basis for comparison.

Release 1.1 was measured on its own layout (a clone of ``ed094be``, its
build folder unchanged) with those configurations. These figures replace the
whole-run ones (19.36 mW, IR 0.68% at 1.25 times) as release 1.1's power,
because the sustained span is what the IR budget names and draws 20% more:

.. list-table:: release 1.1, mW at TT
   :header-rows: 1

   * - group
     - sustained window
     - whole run
     - standby
   * - cores
     - 10.112
     - 7.497
     - 6.650
   * - crossbar
     - 1.395
     - 0.983
     - 0.208
   * - SRAMs
     - 6.608
     - 5.388
     - 0
   * - clock tree
     - 2.635
     - 3.077
     - 4.104
   * - other logic
     - 1.367
     - 1.292
     - 1.032
   * - leakage
     - 1.117
     - 1.120
     - 1.138
   * - total
     - 23.234
     - 19.357
     - 13.133

By kind, sustained: internal 15.308, switching 6.809, leakage 1.117; clock
2.637, sequential 6.587, combinational 6.371, macro 7.640. Standby: internal
9.364, switching 2.631, leakage 1.138; clock 4.106, sequential 7.906,
combinational 0.090, macro 1.031. ``make ir-report`` on the sustained run:
VDD 3.75 mV (0.54%) and VSS 4.11 mV (0.59%) at 1.0 times, VDD 4.68 mV
(0.67%) and VSS 5.14 mV (0.73%) at 1.25 times, against 21.0 mV (3%).

2. Breakdown of release 1.1
---------------------------

``scripts/power_breakdown.py`` splits a run from its own per-instance table
and activity, and checks every total against ``report.json``. The flops'
clock-pin power is its one estimate: the energy per clock toggle of each
flop type, taken from that type's flops whose data and output did not move,
times each flop's clock activity.

- Leakage by threshold voltage, sustained: SLVT 0.055 mW (9,736 cells), LVT
  0.030 (16,333), RVT 0.002 (29,067), the eight SRAM views 1.031. The
  standard cells leak 0.087 mW at TT, 0.4% of the sustained power, so a
  threshold-voltage swap could not reach the target and none was made.
- Clock network, sustained: tree buffers without a gate above them 2.248 mW,
  behind gates 0.326, the 91 gates 0.060; by the unit of their sinks, the
  cores' 1.56 and the crossbar's 1.01. The flops' clock pins drew an
  estimated 5.00 mW more, 3.51 of it in the cores' 4,581 free-running flops.
  In standby the buffers behind gates drew 1.690 mW and the flops' clock pins
  7.91: the register-file word gates open in reset, so a stopped core's
  words were clocked every cycle (register files 2.54 mW in standby).
- Named parts, sustained, with the mean toggles per cycle at their cells'
  inputs: canary delay lines 0.626 mW (0.067), canary flops and compare
  0.406 (0.090), multiplier stage registers 0.201 (0.059), divider 0.001,
  register files 0.575 (0.071), pipeline stage registers 1.907 (0.076; 322
  of their 1,116 flops had a data input that never moved). With unnamed
  cells given to the unit of most of their neighbours, the multiplier drew
  0.85 mW, the fetch unit 1.11, the CSR file 0.67, the store buffer 0.38,
  the fabric port 0.57, the error-rate unit 0.30, the register bridge 0.22
  and the crossbar logic 1.40 (sum of both cores).

3. Changes and their gains
--------------------------

Each step was judged on a routed layout of the committed flow with the
sign-off power check in the sustained window (a layout takes about five
minutes here, so placement-only estimates were not needed). Steps marked
"tried" were built in scratch copies of the tree with one setting changed,
and dropped.

.. list-table:: sustained window, mW at TT
   :header-rows: 1

   * - step
     - sustained
     - standby
     - kept
   * - release 1.1
     - 23.234
     - 13.133
     -
   * - stopped-core clock gates (``4fddf04``)
     - 23.824
     - 3.255
     - yes: standby -9.88 mW; the two gated subtrees cost 0.59 mW of
       clock network in the workload
   * - gates on the CSR trap and scratch words and the counters' upper
       words, multiplier operands held at zero outside multiplies, and
       synthesis gating every enable
     - 23.052
     - 3.085
     - the RTL parts yes; gating the pipeline stage registers no (next
       rows)
   * - BUFx6f beside BUFx12f in the tree
     - 22.734
     -
     - yes, -0.32 mW
   * - synthesis gating without the pipeline stage registers (their 228
       gates each got a tree buffer and stayed open nearly every cycle)
     - 21.900
     -
     - yes, -0.83 mW
   * - tried: the router's power pricing with a port dump of the workload
     - 21.787 (21.507 with the 58 ps slew aim, against 21.290 without)
     -
     - no: no steady gain
   * - tried: sink clusters up to 55 um
     - 21.828
     -
     - no: -0.07 mW, within the run-to-run spread
   * - slew aim 58 ps at SS
     - 21.290
     -
     - yes, -0.61 mW; 48.3 ps at TT against the 60 ps limit
   * - tried: slew aim 65 and 62 ps
     - 21.249, 21.307
     -
     - no: 62.5 ps at a gate's clock pin at TT with 65; both moved a canary
       main flop off its leaf (the later-leaf bug below)
   * - tried: skew bound 40 ps
     - 21.199
     -
     - no: 58.5 ps of clock slew at TT, too near the limit, for 0.09 mW
   * - tried: synthesis choosing gates by the workload's activity (power
       weight 1)
     - not built
     -
     - no: 74 gates on 423 bits, but 26 um2 more area, which put the
       floorplan at 54.6% against 54 +- 0.5%
   * - fetch buffer word gate, aux word gates of MEM, WB and the write-back
       register, later-leaf fix, wider canary placement search
     - 20.940
     - 2.770
     - yes, -0.35 mW
   * - no inferred gate on the restart PC and the fabric port's head word
       (21 gates open in every cycle)
     - 20.876
     - 2.932
     - yes, -0.06 mW
   * - spare groups fixed to release 1.1's (540 cells; the offset lattice
       had grown a 37th group)
     - 20.740
     - 2.827
     - yes; a new placement, so the change is within the spread

The gates and the isolation, and their proofs:

- Stopped-core gate (``rtl/gable_mcu.v``): each core's clock runs through the
  cluster reset and the first edge after its run bit clears, which resets
  it, then stops until the run bit is set. It cannot be proved equal to the
  release, since a stopped core keeps its state. ``make check-gating`` runs
  all twelve bench runs with ``tests/power/gating_checks.sv`` bound in: at
  every edge at which a gate is closed, its core is held in reset, its last
  edge came in reset, and it drives no request, retire, prediction or
  capture. Gates were closed at 146,123 and 146,473 edges over the runs, and
  no assertion failed. ``make check-gating-selftest`` fails it on a gate
  without the reset edge (every run fails; the first assertion at 0.5 ns).
- CSR word and upper-counter gates, fetch buffer gate, multiplier isolation:
  each gate opens on an early superset of the register's loads (the late
  hold and consume are left to the registers' own enables), and the
  isolation is transparent whenever the multiplier's stage registers load.
  ``make check-unit-equiv`` proves the core unit equal to release 1.1's text
  (``tests/power/before``, with the aux gates applied by
  ``tests/power/aux_gates.patch``): EQUIVALENT. The self-test, a word gate
  that leaves out traps, ended NOT-EQUIVALENT.
- Aux word gates (``rtl/gable_core.v``): the MEM, WB and write-back aux words
  are clocked only behind a load, store or CSR instruction, so they hold
  words that no stage reads. The equivalence tool cannot show that (no
  relation between the registers; with the reset named, no answer after 20
  minutes), so the bound checker keeps free-running copies and compares each
  word with its copy wherever a stage reads it: 109,400 reads over the
  twelve runs, none differed. The self-test, a write-back gate that leaves
  out CSR writes, fails it.
- Inferred gates (``tools/synth.tcl``): the equivalence of the synthesized,
  placed and final netlists with the RTL (``make equiv``, sign-off
  ``equiv`` and ``rtl``). The floorplan gives each inferred gate scan_en as
  its test enable, and ``make check-scan`` shifts all 16 chains.

Two flow faults came up and were fixed. With the sign-off constraints,
synthesis inferred no gate at all, and said that no enable could be taken: the setup
bound on the reset ports reaches nearly every enable through the reset
synchronizers' scan bypass, and ``test_mode`` had no input delay. Synthesis
now reads the resets as ordinary inputs and gives ``test_mode`` a zero
delay; layout and sign-off keep the bound. And the later-leaf step in
``flow/cts.tcl`` compared the database's escaped names with the timer's, so
it could move a canary group's main flop (``mul_result_q[30]``, 24.8 ps of
pair skew at TT in the 62 ps trial); it now compares them without escapes.

The sign-off mutant check on the candidate caught 29 of 30 of its first
draw (one equivalent, one set aside) and 18 of 20 of its control draw (one
equivalent), above the bars of 26 and 14. Two of the survivors are in the
new gating logic:

- mutant 3, ``!rst_n`` inverted in the fetch buffer gate's enable, which
  then stays open outside reset: it changes power alone, so no test of
  function can catch it;
- mutant 99, the terms of the counters' upper-word gate stuck at 0, so the
  upper words of ``mcycle`` and ``minstret`` would never change after reset:
  a real fault that the bench cannot see, because no run carries into an
  upper word (2^32 cycles) or writes ``mcycleh`` or ``minstreth``. The locked
  tests cannot be extended in this job. ``make check-unit-equiv`` on that
  mutant ends with no answer (exit 2), which fails the check, so the unit
  proof stands where the bench cannot; it is listed as a miss of the bench.

4. The candidate
----------------

A whole sign-off run with ``--record`` on the candidate's layout gave SIGNOFF
PASS and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 551 s
   PASS  slack        66 of 66 items passed, 328 s
   PASS  clocks       24 of 24 items passed, 782 s
   PASS  mutants      3 of 3 items passed, 904 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=47879 die_area_um2=22512 cell_area_um2=7019.6 wire_length_um=3.8101e+05 power_mw=20.74 period_ns=1.0416 setup_slack_ns=0.054263 hold_slack_ns=0.007893 ...
   SIGNOFF PASS gable_mcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: mW at TT
   :header-rows: 1

   * - group
     - sustained, 1.1
     - sustained, candidate
     - whole run, 1.1
     - whole run, candidate
     - standby, 1.1
     - standby, candidate
   * - cores
     - 10.112
     - 7.837
     - 7.497
     - 4.573
     - 6.650
     - 0.002
   * - crossbar
     - 1.395
     - 1.372
     - 0.983
     - 0.970
     - 0.208
     - 0.208
   * - SRAMs
     - 6.608
     - 6.612
     - 5.388
     - 5.390
     - 0
     - 0
   * - clock tree
     - 2.635
     - 2.748
     - 3.077
     - 2.284
     - 4.104
     - 0.777
   * - other logic
     - 1.367
     - 1.026
     - 1.292
     - 0.939
     - 1.032
     - 0.666
   * - leakage
     - 1.117
     - 1.145
     - 1.120
     - 1.150
     - 1.138
     - 1.173
   * - total
     - 23.234
     - **20.740 (-10.7%)**
     - 19.357
     - 15.307 (-20.9%)
     - 13.133
     - **2.827 (-78.5%)**

By kind, candidate sustained: internal 13.800, switching 5.795, leakage
1.145; clock 2.752, sequential 5.067, combinational 5.277, macro 7.643. The
clock network is 0.11 mW above release 1.1's in the workload, since the 2
core gates, 95 RTL gates and 105 inferred gates each head a subtree
(tree buffers behind gates 1.888 mW, without 0.748, gates 0.111), and 1.3
mW below it in standby. The flops' clock pins fell from an estimated 5.00
to 3.61 mW: 1,296 core flops, 167 of the error-rate unit's, 76 of the
fabric port's and 49 of the register bridge's are behind gates. Leakage
rose 0.028 mW with the SLVT share (13,410 cells, 23.6%).

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1
     - candidate
   * - setup, func and mbist, SS / TT / FF
     - +48.3 / +219.4 / +291.0 ps
     - +54.3 / +197.7 / +275.7 ps
   * - setup, shift, SS / TT / FF
     - +838.5 / +892.4 / +921.8 ps
     - +856.3 / +903.0 / +929.2 ps
   * - hold, every mode, SS / TT / FF
     - +27.6 / +15.0 / +8.1 ps
     - +26.1 / +14.5 / +7.9 ps
   * - clock slew at TT, port skew at SS
     - 36.9 ps, 10.5 ps
     - 38.0 ps, 8.6 ps
   * - canary windows at SS (0 to 250 ps, spread at most 40)
     - 52.2 to 199.6 ps, spread at most 31.8
     - 52.0 to 199.4 ps, spread at most 33.2 (setting 5)
   * - canary windows at FF
     - 29.9 to 113.1 ps, spread at most 16.5
     - 30.0 to 113.2 ps, spread at most 17.2 (setting 5)
   * - compare slack, floor 403 ps
     - 451.8 / 449.2 ps
     - 467.3 / 477.0 ps
   * - IR at 1.25 times the sustained power, limit 3%
     - VDD 0.67%, VSS 0.73%
     - VDD 0.76% (5.29 mV), VSS 0.79% (5.52 mV)
   * - SLVT share, at most 28%
     - 17.7%
     - 23.6%
   * - placed instances
     - 55,136
     - 56,775
   * - cells after synthesis
     - 47,257
     - 47,879
   * - spares
     - 540 in 36 groups, 12 on the offset lattice
     - the same groups (540 cells)
   * - pins, die
     - 286 as in ``flow/pins.csv``, 22,512 um2
     - the same
   * - scan, BIST, reset
     - 16 chains of 495 to 496 flops; pass; pass
     - 16 chains of 495 to 496 flops; pass; pass
   * - bench figures: IPC, fabric, load-to-use
     - 863, 1000, 3
     - 863, 1000, 3
   * - coverage, lines and branches
     - 98.1%, 97.2%
     - 98.1%, 97.3%
   * - mutants caught, drawn and control
     - 30 of 30, 19 of 20
     - 29 of 30, 18 of 20 (bars 26 and 14)

The own checks ran on the sign-off run's extraction, and all passed:

.. code-block:: text

   PASS vt share: SLVT is 23.6% of the cells, limit 28%
   compare: core 0 worst slack 467.3 ps, core[0].u_core.mul_result_q[13]$_SDFF_PP0_/QN to core[0].u_core.u_regfile.g_word[7].u_icg.u_cell/ENA
   compare: core 1 worst slack 477.0 ps, core[1].u_core.mul_result_q[27]$_SDFF_PP0_/QN to core[1].u_core.u_regfile.g_word[12].u_icg.u_cell/ENA
   PASS compare: every canary compare path has at least 403.0 ps of slack at SS
   PASS window: every window of either edge within 0.0 to 250.0 ps and within 40.0 ps of the others at each setting
   PASS scan: 16 chains shift their patterns
   PASS bist: March C- passed and all 2048 words read zero
   PASS reset: every control output known in and after reset
   ir: VDD worst drop 4.23 mV (0.60%) at 1.00 times, 5.29 mV (0.76%) at 1.25 times, margin 15.7 mV
   ir: VSS worst drop 4.42 mV (0.63%) at 1.00 times, 5.52 mV (0.79%) at 1.25 times, margin 15.5 mV
   PASS ir: VDD and VSS within 3.0% at 1.25 times the workload's power

The drop rose although the power fell: both worst nodes are clock buffers
beside a bank (``clkbuf_leaf_30__008474_`` 2.6 um from bank 0 on VDD,
``clkbuf_2_2__f_clk_core`` 1.7 um from bank 3 on VSS), where the gated
subtrees' root buffers sit.

``make eco-metal`` on the candidate's layout took the trial change without
rebasing: spare_21's flop, NAND2 and NOR2 (the flop 2.4 um from
``u_regs.irq_out``), 14 pins on 12 nets, no cell added, removed, moved or
changed, 0 router violations, the base-layer XOR empty on all 18 base
layers and failing on the moved-cell copy (12 of 18 differ), and the ECO
netlist EQUIVALENT to the patched RTL.

The whole sign-off from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once on a clean clone of commit ``6500ad9`` (a clone
beside the locked limits, with ``build/`` a link to an empty cache folder).
It rebuilt synthesis, the equivalence proof, the layout to GDS and the supply
sources, ran the whole sign-off run, the own checks and the IR report with
that run's extraction, the standby power check, the power-window check, the
gate assertions over every bench run, the core's unit equivalence, and wrote
and read back every hand-off view. It ended with exit status 0 after 37.7
minutes, and every figure equalled the recorded one:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 533 s
   PASS  power        4 of 4 items passed, 794 s
   PASS  mutants      3 of 3 items passed, 877 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  clocks       24 of 24 items passed, 1058 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=7019.6 wire_length_um=3.8101e+05 power_mw=20.74 period_ns=1.0416 setup_slack_ns=0.054263 hold_slack_ns=0.007893 ...
   SIGNOFF PASS gable_mcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS ir: VDD and VSS within 3.0% at 1.25 times the workload's power
   figures: power_mw=2.8271
   PASS window: [power] 6100.0 to 10300.0 ns (4200.0 ns) lies inside the workload span
   PASS window: [power] 2000.0 to 44000.0 ns (42000.0 ns) lies inside the standby span
   PASS gating: 12 runs, gates closed at 146123 and 146473 edges, 109400 aux reads compared, no assertion failed
   PASS unit equivalence: gable_core after the power changes equals release 1.1's
   PASS pins: all 286 signal pins of build/views/gable_mcu.lef as in flow/pins.csv

The other checks that apply (lock, placement, size, structure, grid, design,
lvs, crossings, equiv, macros, routing, parasitics, electrical, corners,
coverage, rtl, bench, drc, gatesim, constrained, exceptions, sdc, goals)
passed too, and the own checks (SLVT share, compare, windows, scan, BIST,
reset) gave the figures above.

5. Open
-------

- The sustained saving is 10.7%, with 0.17 mW to spare. What limits it: the
  SRAM views (6.61 mW, 32%) take a fixed energy at every clock edge of an
  access, the canary delay lines and flops (1.03 mW) have no gate that
  would not move a window, and the pipeline stage registers load on nearly
  every cycle of the kernel.
- Gated subtrees raised the IR drop at 1.25 times to 0.79% (VSS), within
  3% but above release 1.1's 0.73%.
- Mutants in the new gating logic survive the bench: one that holds the
  fetch buffer gate open changes power alone, and one that stops the
  counters' upper words is a real fault that no run reaches (no carry into
  an upper word, no write of ``mcycleh`` or ``minstreth``). The locked tests
  cannot be extended here; the unit equivalence fails on the second.
- The standby figure is taken with the register port checking registers,
  as ``test=regs`` does; a port at rest would draw less.
