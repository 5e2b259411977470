Release 1.1
===========

``make signoff`` ran once on a clean clone of commit ``ed094be`` (a clone
beside the locked limits, with ``build/`` a link to an empty cache folder).
It rebuilt synthesis, the equivalence proof, the layout to GDS and the supply
sources, ran the whole sign-off run, the own checks and the IR report with
that run's extraction, and wrote and read back the hand-off views. It ended
with exit status 0 after 35.6 minutes.

The layout came out as in the run record "Release 1.1 layout and its
sign-off", from the same sources: 0 router violations, no overflow, +35.39
ps of setup and +8.21 ps of hold with the flow's extraction, 540 spare cells
all tied, and all 16 revision tie pairs abutting. The sign-off run compared
its figures with ``runs/signoff.csv`` and found every one within 2%; they
were equal to the recorded ones.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  crossings    11 of 11 items passed, 278 s
   PASS  lvs          7 of 7 items passed, 290 s
   PASS  bench        16 of 16 items passed, 494 s
   PASS  equiv        6 of 6 items passed, 511 s
   PASS  slack        66 of 66 items passed, 519 s
   PASS  routing      6 of 6 items passed, 868 s
   PASS  gatesim      24 of 24 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1026 s
   PASS  ir           2 of 2 items passed, 1039 s
   PASS  mutants      3 of 3 items passed, 1184 s
   PASS  sdc          33 of 33 items passed, 1188 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=6863.9 wire_length_um=3.6595e+05 power_mw=19.357 period_ns=1.0416 setup_slack_ns=0.04826 hold_slack_ns=0.008089 ...
   SIGNOFF PASS gable_mcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other checks that apply (size, design, structure, grid, macros,
parasitics, electrical, corners, rtl, coverage, power, clocks, exceptions,
constrained) passed too. The own checks and the views followed:

.. code-block:: text

   PASS vt share: SLVT is 17.7% of the cells, limit 28%
   compare: core 0 worst slack 451.8 ps, core[0].u_core.u_fetch.fetch_pc_q[7]$_SDFF_PP0_/QN to core[0].u_core.u_regfile.g_word[17].u_icg.u_cell/ENA
   compare: core 1 worst slack 449.2 ps, core[1].u_core.wbreg_value_q[14]$_SDFF_PP0_/QN to core[1].u_core.u_regfile.g_word[16].u_icg.u_cell/ENA
   PASS compare: every canary compare path has at least 403.0 ps of slack at SS
   window: ss setting 0    52.2 ps (core0.mul[14] rise) to   77.2 ps (core0.alu[7] fall)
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
   PASS pins: all 286 signal pins of build/floorplan/floorplan.def as in flow/pins.csv
   PASS pins: all 286 signal pins of build/views/gable_mcu.lef as in flow/pins.csv
   read gable_mcu_func.sdc with gable_mcu.v at SS: 2 clocks propagated, check_setup clean but 36 spare flop clocks, worst setup slack 48.26 ps, hold 27.60 ps

No pin moved against release 1.0. Every other view read back as in the run
record "Release 1.1 layout and its sign-off". The trial metal-only ECO is
not part of ``make signoff`` and was not run again here; its record is
"Trial metal-only ECO".
