ECO trial register names
========================

The ECO trial reuses the release flop ``u_regs.irq_out$_SDFF_PP0_`` for
``irq_level`` and a spare flop, ``spare_14_flop``, for the new ``irq_late``
stage. The sign-off ``rtl`` check pairs registers by name, so it paired the
release flop with the RTL's ``irq_out``. Until now the trial configurations
listed ``u_regs.irq_out`` and ``u_regs.irq_level`` under ``[[retimed]]``, with
the equivalence proof of ``make eco-metal`` as the reason.

Instance names are not drawn in any layer, so we now rename the two flops in
the change file to the names that synthesis gives the patched RTL
(``u_regs.irq_level$_SDFF_PP0_`` and ``u_regs.irq_late$_SDFF_PP0_``, the
same form in the written netlist, escaped, and in the DEF). The ECO script
has an ``eco_rename`` command, and its cell guard compares a renamed cell
with the entry that it had under its old name. The layout was built on the
release 1.3 database, with 4 router threads:

::

  eco: u_regs.irq_out$_SDFF_PP0_ renamed u_regs.irq_level$_SDFF_PP0_
  eco: spare_14_flop renamed u_regs.irq_late$_SDFF_PP0_
  eco: 308042 cells, none added, removed, moved or changed, 2 renamed
  eco: 0 violations left by the router
  eco: setup WNS 22.10 ps, TNS 0.00 ps, hold WNS 8.63 ps
  PASS base xor: all 18 base layers are equal
  PASS base xor self-test: the moved cell gave: FAIL base xor: 12 of 18 base layers differ
  equivalence of build/eco_metal/gable_mcu.v with the patched RTL: pass

With the two names swapped back, the DEF, the netlist and the SPEF hold
the same lines as the earlier ECO's, and the patched RTL synthesized to the
same netlist, byte for byte.

The rtl check without the entry
-------------------------------

We removed ``[[retimed]]`` from both trial configurations and ran ``rtl``
alone (``build/signoff/eco_rtl`` and ``build/signoff/eco_rtl_1056``). Both
passed:

::

  PASS  rtl          6 of 6 items passed, 178 s
  PASS  rtl          6 of 6 items passed, 153 s

Each report reads "8027 of 8027 registers' next states proved equal to the
RTL" and "111 of 111 outputs proved equal to the RTL", so the entry is
dropped.

A new failure in frozen
-----------------------

The ``frozen`` check compares placement by instance name. Run alone at
1,056 MHz, it failed on the rename:

::

  FAIL  frozen       5 of 6 items passed, 220 s
          fail placement: 2 changes: spare_14_flop (removed), u_regs.irq_out$_SDFF_PP0_ (removed)

Its ``base_layers`` item, which compares masters and places without names,
passed. The ``[frozen]`` table now lists the two old names under ``except``
with a reason, and ``frozen`` passed 7 of 7 items ("placement: frozen.except
allows 2 changes"). So we traded the ``[[retimed]]`` entry for an
``except`` on two names. The rtl check now proves both registers by
pairing, and the places of the two flops are still held by ``base_layers``
and by the ECO script's cell guard.

Whole run at 1,056 MHz
----------------------

``signoff run tests/eco/trial/gable_mcu_1056.toml -j 4 --out
build/signoff/eco_1056_whole`` took 85 minutes on a machine shared with
other runs and ended:

::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 1 of 14 locked files are missing or changed: signoff/gable_mcu_compact.limits.toml
  PASS  frozen       7 of 7 items passed, 345 s
  PASS  equiv        6 of 6 items passed, 1133 s
  PASS  rtl          6 of 6 items passed, 1947 s
  PASS  slack        66 of 66 items passed, 2017 s
  SIGNOFF FAIL gable_mcu_1056 (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

The ECO was built on the release commit, whose checkout has no locked limits
file for the compact outline. The earlier whole run found 2 locked files and
this one 14, so the failure comes from the locked list and not from the
rename. Every other check passed, and every design figure of the report
equals the earlier whole run's (``build/signoff/eco_metal_1056``) except the
frozen cell counts.

.. list-table::
   :header-rows: 1

   * - item (1,056 MHz unless named)
     - before (with ``[[retimed]]``)
     - after (renamed flops)
   * - ``[[retimed]]`` entries, ``frozen.except`` names
     - 1, 0
     - 0, 2
   * - rtl, registers proved
     - 8027 of 8027
     - 8027 of 8027, at 960 MHz too
   * - frozen items, cells added / removed
     - 6 of 6, 0 / 3
     - 7 of 7, 2 / 5
   * - setup at SS, hold (ps)
     - +39.4, +8.2
     - +39.4, +8.2
   * - sustained power (mW)
     - 22.566
     - 22.566
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL on lock alone, 29 passed

Not checked here: the whole run at 960 MHz (only ``rtl`` alone ran at that
grade), the canary window and compare checks of ``make eco-metal-signoff``
on the new extraction, and a whole run on a checkout that holds the compact
limits file, which would show whether ``lock`` then passes and the verdict
is SIGNOFF PASS.

On main, which holds the compact limits file, ``lock`` alone passes for both
trial configurations (3 of 3 items at each grade). The whole run at
1,056 MHz and a whole run at 960 MHz were not repeated there.
