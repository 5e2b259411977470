Compare floor from the simulated time constant
==============================================

The canary flop's time constant came out at 13.3 ps at SS in simulation
(run record "Canary flop time constant"), against the estimate of 6.6 ps
that the 200 ps floor rested on. The floor tau ln(N T) is then 403 ps. The
closed layout (commit ``f5904c4``, run record "Sign-off of the closed
layout") had 319.0 ps on core 0 and 337.4 ps on core 1 with the sign-off
extraction. The compare check, given the simulator's first figure of
12.16 ps and a floor of 369 ps, failed on it:

.. code-block:: text

   compare: core 0 worst slack 319.0 ps, core[0].u_core.mul_result_q[23]$_SDFF_PP0_/QN to core[0].u_core.u_regfile.g_word[10].u_icg.u_cell/ENA
   FAIL compare: core 0 worst slack 319.0 ps is below the 369 ps floor
   compare: core 1 worst slack 337.4 ps, core[1].u_core.mul_result_q[3]$_SDFF_PP0_/QN to core[1].u_core.u_regfile.g_word[22].u_icg.u_cell/ENA
   FAIL compare: core 1 worst slack 337.4 ps is below the 369 ps floor

Cause
-----

The layout bounds every path through a compare XOR by a maximum delay of the
period less the floor and the setup uncertainty
(``constraints/flow_margins.sdc``), so that repair works on those paths as
on any other. With the bound at 200 ps every compare path met it with more
than 100 ps to spare, and nothing sized the reduction. The worst path that
starts at a canary shows it (core 0, sign-off extraction):

.. code-block:: text

   70.9  304.3 ^ core[0].u_core.u_canary_alu.canary_q[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   56.5  453.5 ^ remap9499/Y (NOR2xp33_ASAP7_75t_SL)          slew 114.6
   56.7  741.6 ^ _072783_/Y (NOR2xp33_ASAP7_75t_SL)          slew 118.0
  -58.5 1093.3   library setup time of the register-file word's clock gate (ENA)
                 350.3   slack (MET)

Thirteen levels of gates, two of them the smallest NOR2 with slews near
120 ps, and a setup time of 58.5 ps at the clock gate's enable because of the
last one's slew. The clock gate's own clock also arrives 106 ps before the
canary's, since it sits at the head of its gated subtree; that part is
inherent to gating the commit registers.

Fix
---

The bound now takes the floor, and the compare check tests the same figure.
No RTL and no other constraint changed. Four layouts were built
(``make final``, then ``make check-compare`` and ``make check-window`` with
the flow's extraction):

.. list-table::
   :header-rows: 1

   * - bound
     - result
     - compare slack, core 0 / core 1 (ps)
     - routed setup / hold (ps)
     - SS windows, setting 0 and 7 (ps)
   * - 200 ps and the uncertainty (closed layout)
     - routed
     - 300.2 / 325.3
     - +31.1 / +4.9
     - 53.1 to 80.3, 172.5 to 204.7
   * - 369 ps and the uncertainty
     - routed
     - 446.7 / 442.9
     - +27.1 / +6.7
     - 52.1 to 81.3, 172.9 to 203.2
   * - 403 ps and the uncertainty
     - placement stopped: no room for the delay line of core1.mul[26]
     - 
     - 
     - 
   * - 403 ps
     - placement stopped: no room for the delay line of core1.mul[30]
     - 
     - 
     - 
   * - 403 ps, wider search for a canary block's spot
     - routed
     - 450.0 / 441.5
     - +38.5 / +5.2
     - 52.8 to 78.8, 172.1 to 203.4

With the bound near 400 ps, timing-driven placement drew the multiplier
group's main flops tightly together towards the reduction, and the canary
placement step, which looks for a free three-row spot within six rows and
about 10 um of each main flop, found none for one block. The step now makes
a second, wider search (twelve rows, about 20 um) only for a block that the
first one cannot place, so every block that fitted before gets the same spot.
The largest canary-to-main distance stayed at 1.51 um and the pair skew at
SS is 1.1 ps.

The compare paths gained about 140 ps over the closed layout. The figures of
the whole sign-off run on the last layout are in the run record "Sign-off
with the compare floor".
