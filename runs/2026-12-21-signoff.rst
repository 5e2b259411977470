Whole sign-off run
==================

The whole sign-off run (``signoff run signoff/gable_mcu.toml -j 8 --record``)
read the layout that ``make final`` built from the sources of commit
``525cf16``, which are unchanged in RTL, constraints, flow and testbench up
to the RTL freeze. It took 32 minutes on eight cores and ended in SIGNOFF
PASS: every check that applies passed, in the modes func, shift and mbist at
SS, TT and FF. The design is still not signed off, because the project's own
canary-window check fails (signoff/pending).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 70 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 356 s
   PASS  crossings    11 of 11 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 435 s
   PASS  macros       7 of 7 items passed, 492 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  parasitics   3 of 3 items passed, 750 s
   PASS  electrical   19 of 19 items passed, 751 s
   PASS  slack        66 of 66 items passed, 755 s
   PASS  corners      14 of 14 items passed, 757 s
   PASS  coverage     3 of 3 items passed, 757 s
   PASS  bench        16 of 16 items passed, 816 s
   PASS  rtl          6 of 6 items passed, 883 s
   PASS  power        4 of 4 items passed, 1083 s
   PASS  routing      6 of 6 items passed, 1394 s
   PASS  ir           2 of 2 items passed, 1469 s
   PASS  gatesim      24 of 24 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 1544 s
   PASS  mutants      3 of 3 items passed, 1800 s
   PASS  exceptions   3 of 3 items passed, 1902 s
   PASS  constrained  26 of 26 items passed, 1903 s
   PASS  clocks       24 of 24 items passed, 1903 s
   PASS  sdc          33 of 33 items passed, 1904 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gable_mcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures (also in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of all modes at SS
     - +46.8 ps
   * - hold slack, worst of all modes, at FF
     - +5.5 ps
   * - setup slack in shift at SS
     - +818.7 ps
   * - clock latency and skew, clk_core at SS
     - 221.5 ps mean arrival, 27.5 ps skew
   * - port skew
     - 15.0 ps
   * - clock slew at TT
     - 37.2 ps
   * - die
     - 173.34 x 129.87 um (22,512 um2), core 171.18 x 127.71 um
   * - placed cells, cell area, utilization
     - 54,350 cells, 6,939.5 um2, 57.9% with taps and macros
   * - wire length, vias
     - 376,861 um, 561,879
   * - workload power at TT
     - 19.66 mW (macros 6.44, clock 3.46, leakage 1.08)
   * - static IR drop at the workload's power
     - VSS 0.47% (3.27 mV), VDD 0.43% (3.03 mV)
   * - coverage
     - 98.1% of lines, 97.2% of branches
   * - mutants
     - 27 of 30 and 18 of 20 caught

The IR report (``make ir-report``) puts the worst VSS drop at 1.25 times the
workload's power at 4.08 mV (0.58%), at (136.1, 30.8) um, a clock buffer
just west of the keep-out and 43 um from its nearest VSS bump. VDD's worst is
3.79 mV (0.54%) at (39.5, 15.4) um, on the south edge between banks 4 and 5. Both are far inside the 3% limit, so the grid sized for the five-bump
net leaves plenty of room.

The SRAM view charges 1.345 pJ on each clock edge, 2.69 pJ a cycle, which is
2.58 mW at 960 MHz plus 0.13 mW of leakage for a macro accessed every cycle,
above the specification's 2.0 mW. In the workload each macro draws 0.64 to
1.00 mW, because its clock gate opens only with its chip enable.

Not judged by this run: the project's own checks, whose results on the same
layout are in the README (all pass but the canary windows), antenna rules
(the kit has none) and a committed view rebuilt ([[rebuilt]] lists none).

``make signoff`` on a clean checkout of commit ``72efe99`` then rebuilt the
layout from RTL (the route stage gave the same +33.8 ps and no violations),
ran the sign-off again (SIGNOFF PASS, 29 checks, ``record`` within 2% of the
figures above), and ran the own checks and the IR report. All passed but the
canary windows, so the target ended with exit status 2, in 38.5 minutes.
