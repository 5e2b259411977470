Trial ECO
=========

This patch exercises the metal-only ECO flow on the released design and is
never released. Applied with ``patch -p1`` to a copy of ``rtl/``, it changes
the minor revision from 3 to 4, so ``REVISION`` reads 0x4741_0104, and it
gives ``irq_out`` one more clk_core register stage without a reset.
``gable_regs`` keeps the old output register as ``irq_level``, a new register
``irq_late`` samples it on every clk_core edge, and ``irq_out`` is
``irq_late & ~mbist_busy``, so the output stays low while the memory BIST
runs. The revision change needs only metal and vias on the tie cells, while
the interrupt change adds a flop and a gate.
