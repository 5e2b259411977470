Release 1.1 layout and its sign-off
===================================

The layout of release 1.1 (spare cells, the ``REVISION`` register, fixed
pins, the scan chains grouped by clock gate and the later leaves) was built
by ``make final`` from the sources of commit ``a573aa3``. It routed with 0
violations and no overflow, at +35.4 ps of setup and +8.2 ps of hold with
the flow's extraction.

Two earlier layouts of the same changes failed sign-off, and each failure
had a cause of its own:

- Each spare group's tie nets had the names of their tie cells
  (``spare_00_tie_0``). The sign-off's netlist reader stopped on the final
  netlist ("Cannot add cell ... because a signal with the same name was
  already created"), so equivalence, rtl, gate simulation, structure,
  crossings, power and IR could not run, and the parasitics check listed the
  72 tie nets as unextracted although the SPEF held their full RC networks.
  The tie nets are now named ``spare_NN_low_N``.
- Timing repair after the clock tree removed the placement buffer that
  stood at ``scan_in[9]``, and the electrical check failed that port for
  meeting logic with no buffer. The clock tree stage now holds all 289 port
  buffers dont_touch. A first try of that hold also took in the supply
  nets' buffers (7,625 cells), which cost 17 ps of routed setup, and was
  mended before this layout.

The whole sign-off run on this layout, ``signoff run
signoff/gable_mcu.toml -j 8`` (21 minutes), passed every check but
``record``, since one figure had moved from release 1.0's
(``excepted_endpoints``, 34,318 against 34,162). A second whole run with ``--record`` wrote the figures below to
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  lvs          7 of 7 items passed, 366 s
   PASS  parasitics   3 of 3 items passed, 447 s
   PASS  electrical   19 of 19 items passed, 448 s
   PASS  slack        66 of 66 items passed, 452 s
   PASS  equiv        6 of 6 items passed, 575 s
   PASS  routing      6 of 6 items passed, 709 s
   PASS  bench        16 of 16 items passed, 712 s
   PASS  ir           2 of 2 items passed, 1044 s
   PASS  gatesim      24 of 24 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 1101 s
   PASS  clocks       24 of 24 items passed, 1204 s
   PASS  sdc          33 of 33 items passed, 1205 s
   PASS  mutants      3 of 3 items passed, 1247 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6863.9 wire_length_um=3.6595e+05 power_mw=19.357 period_ns=1.0416 setup_slack_ns=0.04826 hold_slack_ns=0.008089 ...
   SIGNOFF PASS gable_mcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks that apply (size, design, grid, macros, corners, rtl,
coverage, crossings, power, exceptions, constrained) passed too. It took
20.9 minutes on eight cores.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - setup slack, func and mbist, SS / TT / FF
     - +48.3 / +219.4 / +291.0 ps
     - +58.4 / +240.0 / +303.2 ps
   * - setup slack, shift, SS / TT / FF
     - +838.5 / +892.4 / +921.8 ps
     - +827.1 / +885.0 / +917.4 ps
   * - hold slack, every mode, SS / TT / FF
     - +27.6 / +15.0 / +8.1 ps
     - +13.3 / +8.1 / +5.3 ps
   * - port skew, clock slew at TT
     - 10.5 ps, 36.9 ps
     - 11.7 ps, 37.9 ps
   * - placed cells, cell area, utilization with taps and macros
     - 55,136, 6,863.9 um2, 57.6%
     - 57,187, 6,978.4 um2, 58.1%
   * - synthesized cells
     - 47,257
     - 47,354
   * - wire length
     - 365,950 um
     - 368,106 um
   * - workload power at TT
     - 19.36 mW
     - 19.75 mW
   * - static IR drop at the workload's power, of 0.70 V
     - VSS 0.54%, VDD 0.42%
     - VSS 0.57%, VDD 0.43%
   * - coverage, mutants
     - 98.1% lines, 97.2% branches; 30 of 30 and 19 of 20
     - the same

The worst setup path at SS runs from ``core[1].u_core.ex_from_mul1_q`` to
``mem_result_q[14]``, the load group's end register. That is a main flop of
a canary pair, which the later-leaf step leaves alone. The worst hold path
at FF is a clk_aon scan hop (``u_reg_bridge_aon.reg_ack`` to
``scratch[28]``), and the worst register-file hop is now +27.6 ps at SS. We
did not isolate why setup lost 10.1 ps against release 1.0. The layouts of
the worst-path trials moved by a few ps between runs of the same sources,
and this placement differs from release 1.0's in its spares, its pins'
neighbours and its chain order.

Own checks
----------

The own checks ran on this layout with the first run's SS and FF extraction
(``make checks ir-report`` with ``CHECK_SPEF`` and ``CHECK_SPEF_FF`` at its
parasitics), and all passed:

.. code-block:: text

   PASS vt share: SLVT is 17.7% of the cells, limit 28%
   compare: core 0 worst slack 451.8 ps, core[0].u_core.u_fetch.fetch_pc_q[7]$_SDFF_PP0_/QN to core[0].u_core.u_regfile.g_word[17].u_icg.u_cell/ENA
   compare: core 1 worst slack 449.2 ps, core[1].u_core.wbreg_value_q[14]$_SDFF_PP0_/QN to core[1].u_core.u_regfile.g_word[16].u_icg.u_cell/ENA
   PASS compare: every canary compare path has at least 403.0 ps of slack at SS
   window: ss setting 0    52.2 ps (core0.mul[14] rise) to   77.2 ps (core0.alu[7] fall)
   window: ss setting 5   136.9 ps (core0.mul[14] rise) to  168.7 ps (core0.mul[4] fall)
   window: ss setting 7   171.0 ps (core0.mul[26] rise) to  199.6 ps (core0.mul[3] fall)
   window: ff setting 0    29.9 ps (core0.alu[17] rise) to   44.2 ps (core0.mul[3] fall)
   window: ff setting 7   100.1 ps (core0.alu[17] rise) to  113.1 ps (core0.mul[3] fall)
   PASS window: every window of either edge within 0.0 to 250.0 ps and within 40.0 ps of the others at each setting
   PASS scan: 16 chains shift their patterns
   PASS bist: March C- passed and all 2048 words read zero
   PASS reset: every control output known in and after reset
   ir: VDD worst drop 2.92 mV (0.42%) at 1.00 times, 3.66 mV (0.52%) at 1.25 times, margin 17.3 mV
   ir: VSS worst drop 3.81 mV (0.54%) at 1.00 times, 4.76 mV (0.68%) at 1.25 times, margin 16.2 mV
   PASS ir: VDD and VSS within 3.0% at 1.25 times the workload's power

The widest window spread is 31.8 ps at SS (setting 5) and 16.5 ps at FF
(setting 5), which leaves 8.2 ps of margin at SS. The canary pairs lie at
most 1.51 um apart, with a pair skew of at most 1.2 ps at SS and TT (route
stage clock report).

Layout reports
--------------

.. code-block:: text

   spares: 36 groups (12 on the offset lattice), 540 cells, 49.9 um2
   spares: final 540 cells, 0 inputs not tied
   revision: 10 open tie cells put beside their partners, 6 pairs moved together
   revision: final 16 tie pairs, largest gap between partners 0.000 um
   floorplan: utilization 54.2% of 20727.8 um2 free core
   PASS pins: all 286 signal pins of build/floorplan/floorplan.def as in flow/pins.csv
   scan: 16 chains of 495 to 496 flops, 6 lock-up latches
   cts: 289 port buffers held
   cts: 1 capture flops on later leaves
   route: 0 violations left by the router
   route: routed setup WNS 35.39 ps, TNS 0.00 ps, hold WNS 8.21 ps

Views
-----

``make views`` wrote every hand-off view from this layout and the first
run's extraction, and read each back:

.. code-block:: text

   read gable_mcu.lef: macro gable_mcu, class BLOCK, 173.340 x 129.870 um, 288 pins match the database, VDD on 6 and VSS on 5 bumps, M1 to M7 closed over the outline and the 7 keep-out obstructions
   read gable_mcu_SS.spef: every routed net annotated at SS, 552 drivers without wires left out
   read gable_mcu_func.sdc with gable_mcu.v at SS: 2 clocks propagated, check_setup clean but 36 spare flop clocks, worst setup slack 48.26 ps, hold 27.60 ps
   read gable_mcu_func.sdc with gable_mcu.v at TT: 2 clocks propagated, check_setup clean but 36 spare flop clocks, worst setup slack 212.98 ps, hold 14.97 ps
   read gable_mcu_func.sdc with gable_mcu.v at FF: 2 clocks propagated, check_setup clean but 36 spare flop clocks, worst setup slack 285.31 ps, hold 8.09 ps
   read gable_mcu.gds: top cell gable_mcu, 942756 instances of 389 cells, 43 layers, extent 0.000 0.000 173.340 129.870 um within the 173.340 x 129.870 um outline
   PASS pins: all 286 signal pins of build/views/gable_mcu.lef as in flow/pins.csv

The view read-back at first failed on the 36 spare flops, whose tied clocks
its setup check counted as unclocked. It now allows those alone, and a copy
of the views with ``spare_00_flop`` renamed still fails it. The SDC views
give sign-off's slacks at SS and every hold slack, but their setup at TT and
FF lies 6.4 and 5.6 ps under sign-off's (212.98 against 219.41 ps, and
285.31 against 290.95 ps). Sign-off's worst setup paths at TT and FF start
at the fabric input ``fab_req_valid``, whose budget the views count from one
register's clock pin (``-reference_pin``) while sign-off counts it from the
mean register arrival, so we take that to be the difference. We did not
trace it path by path. The views give less slack than sign-off, not more.
For release 1.0 the difference was within 0.8 ps.
