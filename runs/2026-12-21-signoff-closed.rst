Sign-off of the closed layout
=============================

``make synth equiv final power-sources`` rebuilt the layout from the sources
of commit ``f5904c4``, whose RTL, constraints and flow are those of the
canary closure (run record "Canary windows closed"). The flow stages gave the
same figures as that record: 0 router violations, no overflow, +31.1 ps of
setup and +4.9 ps of hold with the flow's extraction. The whole sign-off run
(``signoff run signoff/gable_mcu.toml -j 8 --record``) then read that layout
and ended in SIGNOFF PASS in func, shift and mbist at SS, TT and FF, in 21.5
minutes on eight cores. It wrote the figures below to ``runs/signoff.csv``.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 44 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  lvs          7 of 7 items passed, 226 s
   PASS  crossings    11 of 11 items passed, 317 s
   PASS  slack        66 of 66 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 579 s
   PASS  rtl          6 of 6 items passed, 681 s
   PASS  bench        16 of 16 items passed, 702 s
   PASS  routing      6 of 6 items passed, 771 s
   PASS  power        4 of 4 items passed, 826 s
   PASS  coverage     3 of 3 items passed, 886 s
   PASS  drc          3 of 3 items passed, 1017 s
   PASS  gatesim      24 of 24 items passed, 1112 s
   PASS  ir           2 of 2 items passed, 1122 s
   PASS  mutants      3 of 3 items passed, 1216 s
   PASS  clocks       24 of 24 items passed, 1290 s
   PASS  sdc          33 of 33 items passed, 1290 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gable_mcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines above are a selection; the other checks (lock, size, structure,
design, parasitics, electrical, corners, macros, exceptions, constrained)
passed too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, func and mbist
     - +46.3 ps
   * - setup slack at SS, shift (100 MHz)
     - +828.5 ps
   * - hold slack, every mode
     - +22.4 ps at SS, +11.5 ps at TT, +4.2 ps at FF
   * - clock arrival and skew, clk_core
     - 212.4 ps mean arrival at SS, 33.7 ps skew
   * - port skew, clock slew at TT
     - 19.5 ps, 37.8 ps
   * - die, core
     - 173.34 x 129.87 um (22,512 um2), 171.18 x 127.71 um
   * - placed cells, cell area, utilization
     - 55,721 cells, 6,869.4 um2, 57.6% with taps and macros
   * - wire length, vias
     - 374,177 um, 567,367
   * - workload power at TT
     - 19.41 mW (macros 6.44, clock 3.14, leakage 1.12)
   * - static IR drop at the workload's power, of 0.70 V
     - VSS 0.88% (6.13 mV)
   * - coverage
     - 98.1% of lines, 97.2% of branches
   * - mutants
     - 30 of 30 drawn and 19 of 20 control mutants caught

The own checks then ran on the same layout with this run's SS and FF
extraction (``make checks ir-report`` with ``CHECK_SPEF`` and
``CHECK_SPEF_FF`` at the run's parasitics), and all passed:

.. code-block:: text

   PASS vt share: SLVT is 16.8% of the cells, limit 28%
   compare: core 0 worst slack 319.0 ps, core[0].u_core.mul_result_q[23]$_SDFF_PP0_/QN to core[0].u_core.u_regfile.g_word[10].u_icg.u_cell/ENA
   compare: core 1 worst slack 337.4 ps, core[1].u_core.mul_result_q[3]$_SDFF_PP0_/QN to core[1].u_core.u_regfile.g_word[22].u_icg.u_cell/ENA
   window: ss setting 0    50.9 ps (core1.load[1] rise) to   78.2 ps (core1.load[29] fall)
   window: ss setting 7   170.5 ps (core0.mul[4] rise) to  201.7 ps (core1.load[29] fall)
   window: ff setting 0    29.6 ps (core0.load[2] rise) to   44.0 ps (core0.mul[12] fall)
   window: ff setting 7    99.9 ps (core0.load[2] rise) to  113.3 ps (core1.load[29] fall)
   PASS window: every window of either edge within 0.0 to 250.0 ps and within 40.0 ps of the others at each setting
   PASS scan: 16 chains shift their patterns
   PASS bist: March C- passed and all 2048 words read zero
   PASS reset: every control output known in and after reset
   ir: supply 0.70 V as the IR run feeds it (ir/VDD.tcl), the TT corner of the power run; drops are taken against it
   ir: VDD worst drop 3.51 mV (0.50%) at 1.00 times, 4.39 mV (0.63%) at 1.25 times, margin 16.6 mV
   ir: VSS worst drop 6.13 mV (0.88%) at 1.00 times, 7.66 mV (1.09%) at 1.25 times, margin 13.3 mV
   PASS ir: VDD and VSS within 3.0% at 1.25 times the workload's power

The widest window spread is 32.6 ps at SS (setting 5) and 15.9 ps at FF
(setting 5). The canary pairs are at most 1.51 um apart, and their clock
skew is at most 1.5 ps at SS and 1.6 ps at TT (clock report of the route
stage). The sign-off extraction gives windows about 2 ps shorter and
compare slacks 12 to 19 ps larger than the flow's.

Both IR percentages are of 0.70 V, the TT supply at which the power is taken,
and not of 0.63 V. The worst node of either net is now the clock buffer
``clkbuf_leaf_7_clk_core`` at (97.0, 95.0) um, in the pin channel of banks 2
and 3, where the M6 straps were thinned over the bank array. The VSS drop at
1.25 times rose from 0.58% to 1.09% with that thinning, and stays well
inside 3%.

Worst paths
-----------

Setup at SS (+46.3 ps, func and mbist) starts at
``core[0].u_core.ex_from_mul2_q`` and ends at
``core[0].u_core.u_multiplier.partial0_q[40]``. The flag selects the
multiplier's forwarded operand, so it fans out through a BUFx6f to 32
operand muxes (OA22, OAI21, OR2, then an OA33 with a fanout of 29) before the
partial-product gate and six RVT full adders (FAx1, 45 to 117 ps each) of the
first reduction stage. The capturing flop's clock comes through the
multiplier's clock gate and its own subtree, yet arrives 41.6 ps before the
launching clock (8.7 ps of it given back as reconvergence pessimism), so the
skew costs more than the whole slack. The next path has the same start. What
we would try next: pull the launching flop onto an earlier leaf or delay the
multiplier's gated subtree by that skew after the tree is built, then
duplicate the forwarding flag for each half of the operand, which takes the
32-load buffer off the path.

Hold at FF (+4.2 ps, every mode) runs from
``core[1].u_core.u_regfile.g_word[12].value[26]`` QN to the scan input of
``core[1].u_core.u_regfile.g_word[15].value[1]``. It is a scan hop with no
cell between the two flops, and the two register words have their own clock
gates, whose subtrees put the capturing clock 27.7 ps after the launching
one. The next paths are the same kind (scan hops in core 1's register file
and a bank's write-data buffer). The worst hold that is not a scan hop is
+9.6 ps, from ``reg_wdata[6]`` into ``u_reg_bridge_aon.scratch[6]``. What we
would try next: stitch the chains so that a hop stays within one clock
gate's subtree, or give the flow's hold repair a larger margin on scan inputs
alone, which costs a few buffers on the shift paths and nothing in func.

Not judged here
---------------

The views were written afterwards by ``make views`` (run record "Hand-off
views"). Antenna rules are not checked, since the kit has none, and the DRC
deck ran on 47 of the die's 234 windows as the sign-off command chooses them.
One set of RC rules serves the SS and FF extraction, as the sign-off command
notes. The power and drop of the SRAMs rest on the macro's typical-only
Liberty view and are estimates.
