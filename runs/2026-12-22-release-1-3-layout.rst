Release 1.3 layout: both fixes, REVISION 1.3, routing open
===========================================================

This run laid the block out again at 1,056 MHz from commit ``ab87358``
(tap buffering in ps, the gating exception list naming the restart PC's lower
bits, ``REVISION`` 0x4741_0103, the ECO trial rebased to 1.3 to 1.4), and
ran the whole sign-off with ``--record`` at both grades and the own checks.
It is **not signed off**: both runs gave SIGNOFF FAIL on ``routing`` alone,
so ``runs/signoff.csv`` keeps the candidate's rows and no release was made.

Routing
-------

The router left six end-of-line markers on M2 at (70.52, 12.03) um, between
nets ``_010817_``, ``_010827_`` and ``_015969_``:

::

  FAIL  routing      5 of 7 items passed, 1432 s
          fail rules/Lef58EolKeepOut/M2: 6 in .../routing/violations.txt: _010817_ and _015969_ at 70.524 12.024 um, ...
          fail rules/Lef58SpacingEndOfLine/M2: 2 in .../routing/violations.txt: ...

The candidate's layout (same flow, old tap rule) routed clean. A trial
stage that destroyed those three nets' wires on the recovered database and
routed them again left the same six markers after each of three rounds, so
the cause is the access to a pin of the cells there, not the wires. That
stage was not committed. The next step is to reroute every net of the cells
within a micron or two of the marker, or to move one of them by a site
before the routed stages, and to sign off again.

Tap buffering
-------------

``canary_drive_taps`` read the main flop's slack, already in ps, times
1e12, so every weak tap with positive slack got a buffer. It now converts
with the timer's own unit and buffers only at 40 ps of slack or more.
``make check-canary-taps`` on the placed layout buffered the 6 pins at or
over the margin and left the 6 under it alone; the copy of the script with
the old unit failed it (6 pins under the margin buffered):

::

  canary taps: under slack   37.3 ps core[1].u_core.u_fetch.fetch_pc_q[5]$_SDFF_PP0_/D driver BUFx4_ASAP7_75t_SL: FAIL buffered under the margin
  FAIL canary taps: buffering disagrees with the 40.0 ps margin (script .../canary_ps_times_1e12.tcl)
  PASS canary taps selftest: the defective copy fails

Taps per stage (the flow timer at SS; slew limit 50 ps):

.. list-table::
   :header-rows: 1

   * - stage
     - candidate: upsized / buffered / over the limit
     - this layout: upsized / buffered / over the limit
   * - placement
     - 37 / 40 / 9
     - 67 / 14 / 13
   * - clock tree
     - 6 / 10 / 10
     - 17 / 4 / 19
   * - global route
     - 47 / 40 / 4
     - 70 / 12 / 13

With the margin held, 28 fewer taps were buffered at global route, and more
drivers were upsized instead. The 13 taps left over the limit at global
route all have under 40 ps of slack at SS, and each is listed in the route
log with its slew (58 to 112 ps) and driver (mostly AOI21x1 and
O2A1O1Ixp5 ends of the memory result and fetch PC cones). None was closed
at its cause in this run. The windows stayed within the bars: at SS 52.1
to 200.8 ps with a largest spread of 32.3 ps (candidate 51.9 to 198.3,
31.8), at FF 30.0 to 113.6 ps, spread 16.6 ps (candidate 30.0 to 112.0,
15.9). Setup at SS rose from +32.2 to +39.4 ps at 1,056 MHz and from +97.6
to +101.7 ps at 960 MHz; the layout differs in more than the taps, so the
setup change is not the tap rule's alone.

Restart PC
----------

The synthesis script kept ``*.u_core.restart_pc_q*`` out of clock gating,
a name that no register has any more, so synthesis gated the restart PC's
lower 14 bits in each core (4 gates). Both choices were laid out and the
power check run on the sustained window at 960 MHz. The gates' enables
never fell (0 toggles, static probability 1), and the 28 registers with
their D logic, gates and leaf buffer drew 61.7 uW with the gates against
40.8 uW with the multiplexer (block totals 20.739 and 20.607 mW, within the
layout-to-layout spread). The list now names ``*.u_core.restart_pc_low_q*``.
Synthesis stops on a pattern that names no register, and
``tools/check_gating_except.py`` failed on the candidate's netlist:

::

  gating exception *.u_core.restart_pc_q*           0 registers, 0 behind an inferred gate: FAIL matches no register

Figures of this layout
----------------------

From the two whole runs and the own checks with each run's extraction.
Everything but routing passed at both grades.

.. list-table::
   :header-rows: 1

   * - figure (ps, mW)
     - 960 MHz
     - 1,056 MHz
   * - setup func and mbist, SS / TT / FF
     - +101.7 / +257.0 / +315.8
     - +39.4 / +171.2 / +240.3
   * - setup shift, SS / TT / FF
     - +869.9 / +911.0 / +934.7
     - +816.8 / +857.9 / +881.6
   * - hold, every mode, SS / TT / FF
     - +18.0 / +12.6 / +8.2
     - +18.0 / +12.6 / +8.2
   * - compare slack at SS, core 0 / core 1 (floor 403)
     - 531.0 / 525.2
     - 436.3 / 430.5
   * - sustained power
     - 20.607 (bar 20.91)
     - 22.565
   * - standby power
     - 2.843
     - not run (the standby step stopped on the trial stage)
   * - IR at 1.25 times, VDD / VSS
     - 0.74% / 1.05%
     - 0.81% / 1.15%
   * - SLVT share
     - 15.2%
     - 15.2%
   * - placed cells, synthesis cells, routed utilization
     - 58,411, 49,225, 58.7%
     - same
   * - IPC, fabric beats, load-to-use
     - 863 / 1000 / 3
     - 862 / 999 / 3
   * - coverage lines / branches, mutants all / control
     - 98.7% / 97.8%, 96.7% / 95.0%
     - same

Scan, BIST, reset, gating assertions over 12 runs and both mutant tests
passed at both grades; the views were written at 960 MHz. The metal-only
ECO trial on this layout stopped on the same six markers (its router does
not touch those nets) and was not signed off. The clean-checkout
``make signoff`` was not run.
