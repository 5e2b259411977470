Trial ECO
=========

This patch exercises the metal-only ECO flow on the released design and is
never released. It applies to release 1.4's sources and layout, so run it at
commit ``a39c19b``: the corrected logic that followed (``REVISION``
0x4741_0105) has a layout of its own, on which the change file's cells and
the patch's revision no longer match. Applied with ``patch -p1`` to a copy of ``rtl/``, it changes
the minor revision from 3 to 4, so ``REVISION`` reads 0x4741_0104, and it
gives ``irq_out`` one more clk_core register stage without a reset.
``gable_regs`` keeps the old output register as ``irq_level``, and a new
register ``irq_late`` samples ``irq_level & ~mbist_busy`` on every clk_core
edge and drives ``irq_out``, so the output goes low one clock after the
memory BIST starts and stays low while it runs. The revision change needs
only metal and vias on the tie cells, while the interrupt change adds a flop
and four gates.

The gating sits before the new register because ``irq_out`` has the output
budget of a registered port. On the release 1.3 layout the BIST flops stand
some 130 um from the port's buffer, and the first version of this trial,
which gated after the register, read -121.6 ps of setup at SS at 1,056 MHz
in the flow's timer; the spare gates had loaded the BIST flop's QN, which
also starts paths of the cores. The change file takes the two BIST signals
from leaf buffers of their fan-out trees (``rebuffer9836`` and
``rebuffer600`` in that layout), so it must be revised when the layout is
rebuilt.

Register names
--------------

Synthesis of the patched RTL names the two stages
``u_regs.irq_level$_SDFF_PP0_`` and ``u_regs.irq_late$_SDFF_PP0_``. The
change file ends by giving the layout's flops the same names with
``eco_rename``. The release's ``u_regs.irq_out$_SDFF_PP0_`` now holds
``irq_level``, and the spare flop that holds ``irq_late`` (``spare_14_flop``
on the release 1.3 layout) takes the other name. Instance names are not
drawn in any layer, so the wiring and the base layers stay as they were, and
the ECO script checks each renamed cell against the master, place,
orientation and status that it had under its old name.

With the names matching, the sign-off ``rtl`` check pairs each register with
its own flop, and the configurations need no ``[[retimed]]`` entry. The
``frozen`` check compares placement by instance name, though, and reported
both old names as removed. The ``[frozen]`` table therefore lists them under
``except``, while its ``base_layers`` item still finds every master at its
old place. Both the change file and that list name ``spare_14_flop``, so the
two must be revised together when the layout is rebuilt.

On the release 1.3 layout (run record "ECO trial register names"):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make eco-metal``
     - DEF, netlist and SPEF as before but for the two names, 0 router
       violations, empty base-layer XOR, moved-cell XOR caught, equivalence
       with the patched RTL passed
   * - ``rtl`` alone at 960 and 1,056 MHz
     - 6 of 6 items passed at each grade, 8027 of 8027 registers proved
   * - ``frozen`` alone at 1,056 MHz, no ``except``
     - failed placement on the two old names
   * - whole run at 1,056 MHz
     - 29 checks passed, every figure as in the earlier whole run but the
       frozen cell counts; ``lock`` failed on a locked file that the checkout
       lacks, which is not part of the ECO
