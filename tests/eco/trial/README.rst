Trial ECO
=========

This patch exercises the metal-only ECO flow on the released design and is
never released. Applied with ``patch -p1`` to a copy of ``rtl/``, it changes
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
