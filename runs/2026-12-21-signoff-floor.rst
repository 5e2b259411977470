Sign-off with the compare floor
===============================

The layout with the compare floor of 403 ps (run record "Compare floor from
the simulated time constant") was built by ``make final`` from the sources of
commit ``f491583``. The whole sign-off run (``signoff run
signoff/gable_mcu.toml -j 8 --record``) ended in SIGNOFF PASS in func, shift
and mbist at SS, TT and FF, in 21.6 minutes on eight cores, and wrote the
figures below to ``runs/signoff.csv``. The run was made in a checkout without
the locked limits beside it, so its ``lock`` check did not apply; the locked
files are compared by ``make test`` and by the release run.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 37 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  crossings    11 of 11 items passed, 409 s
   PASS  slack        66 of 66 items passed, 461 s
   PASS  routing      6 of 6 items passed, 795 s
   PASS  bench        16 of 16 items passed, 906 s
   PASS  drc          3 of 3 items passed, 1111 s
   PASS  gatesim      24 of 24 items passed, 1145 s
   PASS  ir           2 of 2 items passed, 1177 s
   PASS  mutants      3 of 3 items passed, 1295 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gable_mcu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other checks that apply (size, structure, design, grid, parasitics,
electrical, corners, macros, rtl, coverage, power, exceptions, constrained,
clocks, sdc) passed too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, func and mbist
     - +58.4 ps
   * - setup slack at SS, shift (100 MHz)
     - +827.1 ps
   * - hold slack, every mode
     - +13.3 ps at SS, +8.1 ps at TT, +5.3 ps at FF
   * - clock arrival and skew, clk_core
     - 234.6 ps mean arrival at SS, 18.9 ps skew
   * - port skew, clock slew at TT
     - 11.7 ps, 37.9 ps
   * - die, core
     - 173.34 x 129.87 um (22,512 um2), 171.18 x 127.71 um
   * - placed cells, cell area, utilization
     - 57,187 cells, 6,978.4 um2, 58.1% with taps and macros
   * - wire length, vias
     - 368,106 um, 556,445
   * - workload power at TT
     - 19.75 mW (macros 6.43, clock 3.42, leakage 1.14)
   * - static IR drop at the workload's power, of 0.70 V
     - VSS 0.57% (3.97 mV)
   * - coverage
     - 98.1% of lines, 97.2% of branches
   * - mutants
     - 30 of 30 drawn and 19 of 20 control mutants caught

The own checks then ran on the same layout with this run's SS and FF
extraction (``make checks ir-report`` with ``CHECK_SPEF`` and
``CHECK_SPEF_FF`` at the run's parasitics), and all passed:

.. code-block:: text

   PASS vt share: SLVT is 21.6% of the cells, limit 28%
   compare: core 0 worst slack 455.5 ps, core[0].u_core.u_fetch.fetch_pc_q[10]$_SDFF_PP0_/QN to core[0].u_core.u_csr.mepc_q[2]$_SDFFE_PP0P_/D
   compare: core 1 worst slack 447.4 ps, core[1].u_core.wbreg_value_q[30]$_SDFF_PP0_/QN to core[1].u_core.u_csr.minstret_q[9]$_SDFFE_PP0P_/D
   PASS compare: every canary compare path has at least 403.0 ps of slack at SS
   window: ss setting 0    51.7 ps (core1.mul[10] rise) to   77.1 ps (core1.mul[7] fall)
   window: ss setting 7   170.5 ps (core1.mul[10] rise) to  200.6 ps (core0.alu[26] fall)
   window: ff setting 0    30.0 ps (core1.branch[27] rise) to   44.1 ps (core0.alu[26] fall)
   window: ff setting 7   100.3 ps (core1.mul[10] rise) to  113.7 ps (core0.alu[26] fall)
   PASS window: every window of either edge within 0.0 to 250.0 ps and within 40.0 ps of the others at each setting
   PASS scan: 16 chains shift their patterns
   PASS bist: March C- passed and all 2048 words read zero
   PASS reset: every control output known in and after reset
   ir: supply 0.70 V as the IR run feeds it (ir/VDD.tcl), the TT corner of the power run; drops are taken against it
   ir: VDD worst drop 3.03 mV (0.43%) at 1.00 times, 3.79 mV (0.54%) at 1.25 times, margin 17.2 mV
   ir: VSS worst drop 3.97 mV (0.57%) at 1.00 times, 4.96 mV (0.71%) at 1.25 times, margin 16.0 mV
   PASS ir: VDD and VSS within 3.0% at 1.25 times the workload's power

The widest window spread is 32.3 ps at SS and 16.7 ps at FF, both at setting
5. The canary pairs are at most 1.51 um apart, and their clock skew is at
most 1.1 ps at SS (clock report of the route stage). The compare slack is
455.5 ps on core 0 and 447.4 ps on core 1, 52 and 44 ps above the floor of
403 ps. Both IR percentages are of 0.70 V, the TT supply at which the power
is taken. The SLVT share rose from 16.8% to 21.6%, because repair sized the
reduction with SLVT cells.

Worst paths
-----------

Setup at SS (+58.4 ps, func and mbist) starts at ``core[0].u_core.ex_imm_q[0]``
and ends at ``core[0].u_core.u_fetch.imem_repeat``: the branch target sum of
the PC and the immediate (a carry chain of full adders and AOI/OAI stages,
all SLVT) and its compare with the fetch address, which decides whether the
instruction memory read is repeated. The capturing clock arrives 40.6 ps
before the launching one, of which 34.5 ps come back as reconvergence
pessimism. What we would try next: move the capturing flop to a later leaf
of the tree, then give the fetch unit the target's compare from the adder's
carry-select halves, or register the target in EX and repeat the read one
cycle later, which is an RTL change.

Hold at FF (+5.3 ps, every mode) runs from
``core[0].u_core.u_regfile.g_word[15].value[5]`` QN to the scan input of
``core[0].u_core.u_regfile.g_word[26].value[17]``: a scan hop with no cell
between two register words on different clock gates. The next path is of the
same kind (a CSR index hop in core 1). The worst hold that is not a scan hop
is +7.1 ps, from ``reg_addr[6]`` into ``u_reg_bridge_aon.cross_addr[6]``. What
we would try next: stitch the chains so that a hop stays within one clock
gate's subtree, or give hold repair a larger margin on scan inputs alone.

Not judged here
---------------

The hand-off views of this layout are written by the release run of ``make
signoff``. Antenna rules are not checked, since the kit has none, and the DRC
deck ran on the windows that the sign-off command chooses. One set of RC
rules serves the SS and FF extraction. The power and drop of the SRAMs rest
on the macro's typical-only view and are estimates.
