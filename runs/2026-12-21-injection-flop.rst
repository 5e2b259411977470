Injection flop, taken back
==========================

The window check found bit 0 of every canary group about 100 ps above the
other bits, because the injection gate (``capture`` and ``inject``) sits in
that canary's data path. We moved the injection into the reduction, from a
flop of its own, so every canary's data path is the delay line alone. All
twelve bench runs passed, the replay still cost exactly 17 cycles, and CI's
flow through placement passed on that commit.

The layout did not close. The small change moved placement, and global
routing after repair left one congested gcell at bank 6's pin edge:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:10 usage:11 congestion:1
   bbox = (80.9400, 52.4400) - (81.5100, 53.0100)

Detailed routing with that gcell let through left two router violations, and
a second try with 0.15 in place of 0.20 off M2 still left the gcell over. We
do not route with overflow, so the change was taken back and the layout of the
sources before it stands. The fix needs room at the banks' pin edges first
(a partial placement blockage in the pin channels is the next thing to try),
then the injection flop again.

.. list-table::
   :header-rows: 1

   * - try
     - global route
     - detailed route
   * - injection flop
     - 1 congested gcell, setup +19.9 ps, hold +7.1 ps
     - not started (gate)
   * - same, one congested gcell allowed
     - as above
     - 2 violations, setup +33.7 ps, hold +5.8 ps
   * - same, M2 derated 0.15
     - 1 congested gcell, setup +26.1 ps
     - not started (gate)
