Release 1.2 at 1,056 MHz
========================

Before any change for the faster grade, we built release 1.2's RTL with the
1,056 MHz constraints (``constraints/func_1056.sdc``, clk_core at 946.9 ps)
through the unchanged flow, from commit ``846bc9b``. The run tells us which
path classes the shorter period breaks, and so which RTL changes are worth
making. It is a trial layout and is not the candidate.

The global route stopped at its gate (setup -27.46 ps against the -20 ps
floor), so detailed routing was run as a trial with
``ROUTE_FROM=detail ROUTE_SETUP_FLOOR=-60``. Sign-off timing came from
``signoff run --only timing`` on a scratch configuration with the 1,056 MHz
limits and mode files, and the canary checks from ``make check-compare
check-window`` with ``CHECK_SDC=constraints/func_1056.sdc`` and that run's
extraction.

Flow stages
-----------

The flow's own timer, at SS with OCV and uncertainty. Its setup figure
includes the compare bound of ``constraints/flow_margins.sdc`` (946.9 less
403 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
   * - placement
     - -48.26 ps
     - -9,281 ps
     -
   * - clock tree
     - -36.86 ps
     - -3,273 ps
     - +5.12 ps
   * - global route, before repair
     - -42.81 ps
     - -4,004 ps
     - +1.07 ps
   * - global route, repaired
     - -27.46 ps
     - -666 ps
     - +6.36 ps
   * - detailed route (no router violations)
     - -9.83 ps
     - -71.7 ps
     - +6.18 ps

Synthesis gave 47,960 cells (release 1.2: 47,631), the floorplan 54.4% of
the free core, the routed layout 58%, and SLVT was 24.9% of the cells.

Sign-off
--------

Every timing check of the scratch run passed. Its worst setup at SS in func
and mbist was +5.3 ps, and hold was +25.5, +11.2 and +5.0 ps at SS, TT and
FF in every mode. The canary windows passed at every setting (SS 51.9 to
197.4 ps with a spread of at most 29.0 ps, FF 29.7 to 111.8 ps with at most
15.0 ps). The compare check failed on core 0::

   compare: core 0 worst slack 393.8 ps, core[0].u_core.u_canary_mul.canary_q[17]$_DFF_P_/QN to core[0].u_core.u_regfile.g_word[9].u_icg.u_cell/ENA
   FAIL compare: core 0 worst slack 393.8 ps is below the 403 ps floor
   compare: core 1 worst slack 406.2 ps, core[1].u_core.u_fetch.fetch_pc_q[28]$_SDFF_PP0_/QN to core[1].u_core.u_regfile.g_word[12].u_icg.u_cell/ENA

Path classes
------------

``make path-classes`` on the routed database with the sign-off run's SS
extraction, every endpoint within 120 ps. This is the flow's timer, which
reads the worst multiplier path 2.5 ps below sign-off's timer (+2.8 against
+5.3 ps). Paths through a canary compare are their own class, measured
against the compare floor.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst slack
     - worst path
   * - compare reduction
     - 644
     - -9.2 ps
     - ``u_canary_mul.canary_q[17]`` to a register-file word gate
   * - multiplier, second cycle
     - 48
     - +2.8 ps
     - ``partial2_q[1]`` to ``mul_result_q[15]``
   * - ALU result (divider)
     - 22
     - +9.6 ps
     - ``u_divider.remainder_q[1]`` to ``mem_result_q[29]``
   * - multiplier, first cycle
     - 407
     - +9.6 ps
     - ``mem_result_q[21]`` to ``partial2_q[54]``
   * - ALU and branch target
     - 200
     - +14.8 ps
     - ``ex_imm_q[0]`` to ``u_fetch.imem_addr[7]``
   * - fabric port in
     - 75
     - +16.3 ps
     - ``fab_req_valid`` to ``head_wdata[49]``
   * - counters
     - 5
     - +33.9 ps
     - ``mcycle_q[1]`` to ``mcycle_q[63]``
   * - divider
     - 87
     - +37.0 ps
     -
   * - fetch and repeat (register read in ID)
     - 391
     - +46.3 ps
     - ``u_fetch.head_q[3]`` to ``ex_operand2_q[30]``
   * - crossbar request
     - 409
     - +53.9 ps
     -
   * - crossbar return
     - 50
     - +62.3 ps
     - an SRAM's ``rd_out[8]`` to ``wbreg_value_q[8]``
   * - bypass and issue
     - 32
     - +69.0 ps
     -
   * - fabric port out
     - 8
     - +84.7 ps
     -

Within the compare class, the word gates of the register file are the worst
endpoints (-9.8 ps against the bound in the flow's own extraction), then
``mcause_q`` (+5.4), ``mcycle_q`` (+12.2), the retired-instruction counters
of the register block (+13.3) and ``mtvec_q`` (+15.4). The worst path
shows the cause. The word gates are clocked at 182.7 ps at SS, against
301.5 ps at the canary flop, because each gate sits above its own leaves,
and their enable needs 50.2 ps of setup. The commit's hold reaches all 31
gates of a core through a buffer tree after the OR reduction::

   301.5  clock network delay (propagated)
   366.9 ^ core[0].u_core.u_canary_mul.canary_q[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   407.2 v core[0].u_core.u_canary_mul.g_compare[17].u_compare/Y (XOR2x1_ASAP7_75t_SL)
   545.1 ^ remap12832/Y (NOR4xp75_ASAP7_75t_SL)
   633.3 v rebuffer11566/Y (BUFx12f_ASAP7_75t_SL)
   707.7 ^ core[0].u_core.u_regfile.g_word[8].u_icg.u_cell/ENA (ICGx1_ASAP7_75t_L)
   182.7  clock network delay (propagated), capture
   -50.2  library setup time

Power at 960 MHz
----------------

The sign-off power check of the 960 MHz configuration on this layout read
21.02 mW in the sustained window, against 20.68 mW for release 1.2 and the
20.91 mW bar. ``scripts/power_breakdown.py`` puts the difference in the
clock network (2.98 against 2.69 mW). The tree has the same number of
BUFx6f leaf drivers (615 against 612) but 84 BUFx12f against 50, and the
BUFx6f draw 0.17 mW more. Leakage is 1.15 mW against 1.14, of which the
SLVT cells are 0.09 mW, so a threshold-voltage swap cannot recover it.

What follows
------------

Only the compare floor fails, and its cause is the register-file gate
enables, so the speed plan (design review, rows S1 to S3) makes one RTL
change: a write register in the register file that takes the hold off the
word gates. The other classes met at sign-off and are left to the flow's
repair against the shorter period. The clock network's power at 960 MHz is
the open risk for the power bar.

Not run on this layout: the bench, the power check at 1,056 MHz, the IR
report, standby and the views.
