ECO trial on the release commit
===============================

The metal-only ECO trial (``tests/eco/trial``, flops renamed after the
patched RTL) ran its whole sign-off at both grades on a checkout of the
commit titled "RELEASE 1.4" (``56287c0``), which holds every locked limits
file, the compact outline's included. The trial's start layout is release
1.3's routed database, taken from the standard outline's clean build of
the same commit (routed DEF sha256 820eb7c7192379ea). The runs were:

::

  make eco-metal DETAIL_ROUTE_THREADS=4                      10:25 to 10:32 UTC, exit 0
  make eco-metal-signoff GRADE=960  SIGNOFF_JOBS=4           to 11:33 UTC, exit 0
  make eco-metal-signoff GRADE=1056 SIGNOFF_JOBS=4           to 11:37 UTC, exit 0

The two whole runs went side by side, beside the post-sign-off checks of
the standard outline's clean run and, for their first 40 minutes, of the
compact one's.

ECO layout
----------

::

  eco: 22 pins reconnected, 20 nets to route: ...
  eco: 308042 cells, none added, removed, moved or changed, 2 renamed
  eco: 0 violations left by the router
  eco: setup WNS 22.10 ps, TNS 0.00 ps, hold WNS 8.63 ps
  PASS base xor: all 18 base layers are equal
  PASS base xor self-test: the moved cell gave: FAIL base xor: 12 of 18 base layers differ
  equivalence of build/eco_metal/gable_mcu.v with the patched RTL: pass

The ECO's routed DEF has sha256 fdf8c4a207617d66. The router's figures
above are the flow timer's; the sign-off figures follow.

Whole runs
----------

::

  960 MHz   PASS  lock         3 of 3 items passed, 0 s
            PASS  frozen       7 of 7 items passed, 326 s
            PASS  rtl          6 of 6 items passed, 1325 s
            PASS  slack        66 of 66 items passed, 1367 s
            PASS  record       19 of 19 items passed, 0 s
            SIGNOFF PASS gable_mcu: 30 passed; not applicable: antenna, rebuilt, levels, faults
  1056 MHz  PASS  lock         3 of 3 items passed, 0 s
            PASS  frozen       7 of 7 items passed, 321 s
            PASS  rtl          6 of 6 items passed, 868 s
            PASS  slack        66 of 66 items passed, 1748 s
            PASS  record       19 of 19 items passed, 0 s
            SIGNOFF PASS gable_mcu_1056: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` reads "placement: frozen.except allows 2 changes" at both
grades: the two old flop names, as in the trial's record ("ECO trial
register names"). The canary checks of ``make eco-metal-signoff`` on each
run's extraction passed:

::

  960 MHz   compare: core 0 worst slack 531.0 ps, core 1 525.2 ps; PASS compare (limit 403.0 ps)
            PASS window: every window of either edge within 0.0 to 250.0 ps and within 40.0 ps of the others
  1056 MHz  compare: core 0 worst slack 436.3 ps, core 1 430.5 ps; PASS compare
            PASS window

.. list-table:: Sign-off figures of the ECO layout (``report.json`` of each run)
   :header-rows: 1

   * - figure
     - 960 MHz
     - 1,056 MHz
   * - checks passed
     - 30, ``lock`` among them
     - 30, ``lock`` among them
   * - setup in func at SS and FF (ps)
     - +101.6, +316.5
     - +39.4, +239.6
   * - hold in func at SS and FF (ps)
     - +18.0, +8.2
     - +18.0, +8.2
   * - sustained power at TT (mW)
     - 20.608
     - 22.566
   * - synthesized cells of the patched RTL
     - 49,358
     - 49,358

So the trial signs off at both grades with ``lock`` passing, as expected
once the checkout holds the compact limits file. Its 1,056 MHz figures
equal the earlier whole run's, which failed on ``lock`` alone.

An earlier try of these two runs, on a machine that has since been
replaced, ran them beside three other whole sign-off runs; there both
whole runs were killed for memory (exit 2) while ``make eco-metal`` and
the window and compare checks passed. Its logs went with that machine.
Two whole runs at ``-j 4`` beside post-sign-off checks fit; beside three
other whole runs they did not.

Not run here: the ECO's own views, standby power and IR report, which
``make eco-metal-signoff`` does not make; the trial is not shipped.
