Release 1.0
===========

``make signoff`` ran once on a clean clone of commit ``b255648`` (a clone
beside the locked limits, with ``build/`` a link to an empty cache folder).
It rebuilt synthesis, the equivalence proof, the layout to GDS and the supply
sources, ran the whole sign-off run, the own checks and the IR report with
that run's extraction, and wrote and read back the hand-off views. It ended
with exit status 0 after 36.2 minutes.

The layout came out as in the run record "Sign-off with the compare floor",
from the same sources: 0 router violations, no overflow, +38.5 ps of setup and
+5.2 ps of hold with the flow's extraction, the largest canary-to-main
distance 1.51 um. The sign-off run compared its figures with
``runs/signoff.csv`` and found every one within 2%.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  crossings    11 of 11 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  bench        16 of 16 items passed, 318 s
   PASS  slack        66 of 66 items passed, 774 s
   PASS  gatesim      24 of 24 items passed, 911 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  ir           2 of 2 items passed, 955 s
   PASS  mutants      3 of 3 items passed, 1069 s
   PASS  sdc          33 of 33 items passed, 1390 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.058401 hold_slack_ns=0.005305 ... cell_area_um2=6978.4 power_mw=19.747 die_area_um2=22512
   SIGNOFF PASS gable_mcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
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
   ir: VDD worst drop 3.03 mV (0.43%) at 1.00 times, 3.79 mV (0.54%) at 1.25 times, margin 17.2 mV
   ir: VSS worst drop 3.97 mV (0.57%) at 1.00 times, 4.96 mV (0.71%) at 1.25 times, margin 16.0 mV
   PASS ir: VDD and VSS within 3.0% at 1.25 times the workload's power

The lines above are a selection; the other sign-off checks (size, structure,
design, grid, macros, rtl, coverage, power, routing, parasitics, electrical,
corners, exceptions, clocks, constrained) passed too. The IR percentages are
of 0.70 V, the TT supply of the power run.

Views
-----

``make views`` wrote every view into ``build/views/`` and read each back:

.. code-block:: text

   read gable_mcu.odb: block gable_mcu, 173.340 x 129.870 um, 311472 instances (57195 logic), 58965 nets
   read gable_mcu.lef: macro gable_mcu, class BLOCK, 173.340 x 129.870 um, 288 pins match the database, VDD on 6 and VSS on 5 bumps, M1 to M7 closed over the outline and the 7 keep-out obstructions
   read gable_mcu_SS.spef: every routed net annotated at SS, 49 drivers without wires left out
   read gable_mcu_physical.v: 311472 instances as in the database, 254277 of them physical-only, every supply pin connected
   read gable_mcu_func.sdc with gable_mcu.v at SS: 2 clocks propagated, check_setup clean, worst setup slack 58.40 ps, hold 13.28 ps
   read gable_mcu_func.sdc with gable_mcu.v at FF: 2 clocks propagated, check_setup clean, worst setup slack 302.37 ps, hold 5.31 ps
   read gable_mcu_shift.sdc with gable_mcu.v at SS: 2 clocks propagated, check_setup clean, worst setup slack 827.09 ps, hold 13.28 ps
   read gable_mcu_SS.lib: cell gable_mcu, 286 ports as in the netlist, arcs ... 254 Reg Clk to Q, 4 combinational, 142 hold, 155 setup, ports without arcs: reg_addr[0] reg_addr[1] scan_en test_mode
   read gable_mcu.gds: top cell gable_mcu, 942443 instances of 385 cells, 43 layers, extent 0.000 0.000 173.340 129.870 um within the 173.340 x 129.870 um outline

The TT and FF SPEF, the TT and FF Liberty and the mbist SDC were read the same
way. Read back with the netlist and the sign-off extraction, the SDC views
give the sign-off slacks to within 0.8 ps (FF setup 302.37 ps against
303.17 ps, TT setup 239.67 ps against 239.95 ps, every other figure within
0.01 ps). What the views leave out (the
M8 and M9 straps between the pads, the budgets in the Liberty models) is in
the integration notes.

Not run
-------

``make tau`` is not part of ``make signoff``; its figure comes from its own
run record. Antenna rules are not checked, since the kit has none. The SRAM
figures rest on the macro's typical-only view and are estimates.
