Worst paths of release 1.0
==========================

The release 1.0 record named two next steps that need no RTL change. Its
worst setup path (``ex_imm_q[0]`` to ``u_fetch.imem_repeat``) had a capture
clock 40.6 ps earlier than its launch clock, and its worst hold path (+5.3 ps
at FF) was a register-file scan hop between the subtrees of two clock gates.
We tried both on the layout with spare cells and fixed pins, built from the
RTL of release 1.0, so that the three layouts below differ only in the step
under test. The figures are the flow's own, with its extraction after
detailed routing (setup at SS, hold at FF), not sign-off's.

Later leaf for the worst capture flops
--------------------------------------

After setup repair in the clock tree stage, the worst setup endpoints that
are plain flops each get a leaf of their own behind a ``BUFx2_ASAP7_75t_R``.
A flop is moved only if its hold and the setup of the paths it launches keep
the buffer's 15 ps and 10 ps more, and canary and main flops are never
moved, since each pair must share its leaf. On the same placement, three
flops moved (``mem_result_q[0]`` and two ``minstret_q`` bits of core 1), each
gaining about 23 ps at the tree. The placement differs from release 1.0's,
and so do the worst paths: after routing they ended at a register-file
clock gate's enable (``fetch_pc_q[21]`` to ``g_word[6].u_icg``, neither
step), at ``mcycle_q[63]`` (later leaves) and at a multiplier partial
product (flops of one gate together). A clock gate's enable is no flop, so
the step passes it by.

Flops of one clock gate together on a chain
-------------------------------------------

The chains are still cut into stripes by location, but within each chain's
order the flops behind one clock gate now follow each other, so a chain
passes from one gate's subtree to another's once per gate and not at every
second flop of a register-file word.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - routed setup WNS
     - routed hold WNS
     - hold endpoints after the tree
     - hold buffers after the tree
     - hold endpoints at global route
     - worst register-file scan hop
   * - neither step
     - +35.05 ps
     - -4.99 ps (``scan_in[4]`` to a chain head)
     - 800
     - 1,790
     - 44
     - +5.18 ps
   * - later leaves (3 flops)
     - +38.84 ps
     - +5.31 ps
     - 802
     - 1,791
     - 45
     - +5.31 ps
   * - flops of one gate together
     - +31.58 ps
     - +5.88 ps (a canary hop)
     - 412
     - 1,176
     - 7
     - +9.14 ps
   * - both, release 1.1 RTL
     - +31.37 ps
     - +4.92 ps
     - 333
     - 974
     - 4
     - see the release 1.1 record

Grouping the flops of each gate halved the hold repair that the tree needs,
and the register-file hops left the list of worst hold paths (+9.1 ps
against +5.2 ps). The later leaves gave 3.8 ps of setup on the same
placement and cost no hold. Routed setup moves by a few ps between layouts
of the same sources at this stage, so the 3.5 ps lost with the grouping is
within that spread, and we keep both steps. The negative hold of the first
layout was a scan input port into the first flop of a chain, which the flow
does not repair after detailed routing, and it did not recur in the others.

In release 1.1
--------------

The release 1.1 layout has both steps (run record "Release 1.1 layout and
its sign-off"). Its clock tree stage moved one flop to a later leaf
(``core[1].u_core.u_fetch.imem_addr[1]``, +35.8 to +58.8 ps at the tree) and
kept seven others, whose launched paths had less than the buffer's delay
and the margin to spare. With the sign-off extraction at SS, the paths into
``u_fetch.imem_repeat``, release 1.0's worst, now have +65.2 ps (core 0)
and +92.8 ps (core 1), both from ``ex_from_mul1_q``. The worst setup path of
release 1.1 (+48.3 ps) ends at ``mem_result_q[14]``, a main flop of the load
canaries, which the step may not move. The worst hold at FF (+8.1 ps) is a
clk_aon scan hop in the register bridge, and the worst register-file hop has
+27.6 ps at SS.

Not measured: the sign-off slacks of the three trial layouts (only the
release 1.1 layout, with both steps, had a whole sign-off run).
