Trial metal-only ECO
====================

``make eco-metal-signoff`` ran the trial fix of ``tests/eco/trial`` on the
routed database of the release 1.1 layout (run record "Release 1.1 layout
and its sign-off"). The trial is never released. It makes two changes, in
metal and vias alone:

- the minor revision goes from 1 to 2, so ``REVISION`` reads 0x4741_0102,
- ``irq_out`` gets one more clk_core stage without a reset and is held low
  while the memory BIST is busy (``irq_out = irq_late & ~mbist_busy``).

The change file (``change.tcl``) says it in reconnections, and the RTL and
bench patch (``rtl.patch``) says it in the RTL. For the interrupt, the stage
takes the spare group nearest the ``irq_out`` register, ``spare_21``, 8.0 um
away. Its flop samples the old ``irq_out`` value on the register's own clock
leaf, its first NAND2 builds the BIST's busy state from the QN outputs of
``u_mbist.running`` and ``u_mbist.compare``, and its first NOR2 joins the
two and drives the port buffer.

.. code-block:: text

   eco: u_reg_bridge_aon.u_revision.g_bit[0].u_high/H disconnected
   eco: u_reg_bridge_aon.u_revision.g_bit[0].u_low/L connected to u_reg_bridge_aon.u_revision.g_bit\[0\].high
   eco: u_reg_bridge_aon.u_revision.g_bit[1].u_low/L disconnected
   eco: u_reg_bridge_aon.u_revision.g_bit[1].u_high/H connected to u_reg_bridge_aon.u_revision.g_bit\[1\].low
   eco: spare spare_21_flop is 8.0 um from u_regs.irq_out$_SDFF_PP0_
   eco: spare_21_flop/CLK connected to clknet_leaf_87_clk_core
   eco: spare_21_flop/D connected to net9056
   eco: spare_21_flop/QN connected to eco_irq_late_n
   eco: spare_21_nand2_0/A connected to _007638_
   eco: spare_21_nand2_0/B connected to _007637_
   eco: spare_21_nand2_0/Y connected to eco_mbist_busy
   eco: spare_21_nor2_0/A connected to eco_irq_late_n
   eco: spare_21_nor2_0/B connected to eco_mbist_busy
   eco: spare_21_nor2_0/Y connected to eco_irq_out
   eco: output9056/A connected to eco_irq_out
   eco: 14 pins reconnected, 12 nets to route: _007637_ _007638_ _009372_ _009376_ clknet_leaf_87_clk_core eco_irq_late_n eco_irq_out eco_mbist_busy net9056 spare_21_low_0 {u_reg_bridge_aon.u_revision.g_bit\[0\].high} {u_reg_bridge_aon.u_revision.g_bit\[1\].low}
   eco: 313053 cells, none added, removed, moved or changed
   eco: 0 violations left by the router
   eco: setup WNS 35.39 ps, TNS 0.00 ps, hold WNS 8.21 ps

The bit nets keep their source names, so after the fix the net named
``g_bit[0].high`` hangs on the TIELO of bit 0 and ``g_bit[1].low`` on the
TIEHI of bit 1. ``_009372_`` and ``_009376_`` are the open outputs' nets
that the two newly used tie cells had. The router rerouted the twelve nets
and left 0 violations, and the cell guard found every one of the 313,053
cells with its master, place, orientation and status unchanged after the
change and after routing.

Base layers
-----------

The base layers are every layer of the GDS but M1 to M9 and V1 to V9 in any
datatype: wells (1), fins (2), gates (7), gate cuts (10), active (11), the
selects (12, 13), LIG (16), LISD (17), V0 (18), SDT (88), the SLVT and LVT
layers (97, 98), the cell outline (100), the die area (235), and the
substrate pin (3/251) and layer 31, which hold no shape or one here. The cells keep their internal wiring in
M1 and reach it through V0, so a fix that moves no cell may change M1 and
above, and nothing below. The XOR of the release GDS and the ECO GDS was
empty on all 18:

.. code-block:: text

   base xor: layer 2/0 3131130 shapes before, 3131130 after, 0 in the XOR (0.0000 um2)
   base xor: layer 7/0 975010 shapes before, 975010 after, 0 in the XOR (0.0000 um2)
   base xor: layer 18/0 2074705 shapes before, 2074705 after, 0 in the XOR (0.0000 um2)
   base xor: layer 100/0 313103 shapes before, 313103 after, 0 in the XOR (0.0000 um2)
   PASS base xor: all 18 base layers are equal

The stage then moves ``spare_00_inv_0`` by one site in a copy of the ECO
layout, streams it and runs the XOR again, which must fail. It did:

.. code-block:: text

   eco moved: spare_00_inv_0 from 5670 4860 to 5724 4860
   FAIL base xor: 12 of 18 base layers differ

A change file that moved the same cell was stopped by the cell guard ("1
cells added, removed, moved or changed").

Equivalence
-----------

The stage applies ``rtl.patch`` to a copy of the RTL and bench, synthesizes
the copy, and proves the ECO netlist equal to it with scan held off:

.. code-block:: text

   [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The same proof against the release RTL ended NOT-EQUIVALENT, with
``irq_out`` the first output that differs. The patched bench passed all 12
runs in the simulator on the patched RTL, ``test=regs`` reading 0x4741_0102.

Sign-off of the ECO layout
--------------------------

``make eco-metal-signoff`` ran the whole sign-off on the ECO layout with
its own configuration, ``tests/eco/trial/gable_mcu.toml`` (the release's
settings, the patched RTL and bench, its resynthesized netlist as
``files.synth``, and a ``[frozen]`` table that holds the base layers,
placement, pins, outline, M8 and M9 to the release layout), into
``build/signoff/eco_metal``. It passed every check, in 21.1 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 379 s
   PASS  parasitics   3 of 3 items passed, 437 s
   PASS  electrical   19 of 19 items passed, 438 s
   PASS  slack        66 of 66 items passed, 444 s
   PASS  equiv        6 of 6 items passed, 516 s
   PASS  bench        16 of 16 items passed, 648 s
   PASS  routing      6 of 6 items passed, 853 s
   PASS  gatesim      24 of 24 items passed, 1043 s
   PASS  rtl          6 of 6 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 1088 s
   PASS  clocks       24 of 24 items passed, 1194 s
   PASS  mutants      3 of 3 items passed, 1230 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gable_mcu: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` found 0 changes in each of its six items (base layers,
placement, pins, outline, M8, M9). Its figures give 0 cells added, resized
or moved, 10 nets rerouted and 2 cells removed. The two are the tie cells
whose outputs the fix left open (the TIEHI of bit 0 and the TIELO of bit 1),
which the netlist now writes with no connection. Both are still in the DEF
and the GDS, so we take the figure to count the netlist alone.

Timing in every mode and corner is that of the release within 2.2 ps. The
worst setup at SS is the release's path (+48.3 ps), setup at TT and FF
is +217.2 and +290.9 ps (release +219.4 and +291.0), and hold is +27.6,
+15.0 and +8.1 ps at SS, TT and FF, unchanged. The canary checks with this
run's extraction passed with the release's figures:

.. code-block:: text

   PASS window: every window of either edge within 0.0 to 250.0 ps and within 40.0 ps of the others at each setting
   compare: core 0 worst slack 451.8 ps
   compare: core 1 worst slack 449.2 ps
   PASS compare: every canary compare path has at least 403.0 ps of slack at SS

Note that the used spare flop is not on a scan chain, so the new
``irq_late`` register is not reached by scan, and it has no reset. The
bench's interrupt checks passed with ``irq_out`` one cycle later, and the
trial's patch adds no directed check that ``irq_out`` stays low while the
BIST runs, so that part rests on the equivalence proof alone. Nothing of
the trial is released.
