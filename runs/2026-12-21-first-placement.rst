First placement
===============

The first full netlist (44,558 cells from synthesis) went through floorplan,
scan insertion and placement in about three minutes on four threads. The
floorplan came out at 171.7 x 128.8 um for 54.0% utilization, with 16 chains
of 477 to 478 flops and six lock-up latches.

Setup at SS missed by 122 ps, and the worst paths were long arithmetic chains
with little wire in them:

.. code-block:: text

   -122.0  core[1].u_divider.quotient_q[31]  ->  remainder_q[30]
   -120.5  bypass select                      ->  core[0].u_multiplier.sum_q[*]
    -30.0  rst_core_n                         ->  u_eru.inject[*]  (set_max_delay)

Since wires were not the cause, the fix went into the core RTL: bypass selects
worked out in ID and held in flops, the branch group's capture strobe taken
from flops, two carry-save levels of the multiplier moved from EX into MEM,
and the divider no longer cleared by the late advance signal. Synthesis put the
core's least period at 998 ps before and 743 ps after.

A trial global route of this placement, outside the flow, ended with no
overflow after two extra passes; the tightest spot was the pin edge of bank 5.
