Runs
====

One row for each layout run that decided something. Slacks are at SS for
setup and at FF for hold, in ps, with ideal clocks and placement parasitics
unless the stage says otherwise. Area is the placed standard-cell area
without taps and macros. Each record gives the paths and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first placement
     - detailed placement
     - -122.0
     - -26,133
     - +7.0
     - 0.099 (placer)
     - not routed
     - 5,372 at synthesis
     - `first placement <2026-12-21-first-placement.rst>`_
   * - core paths shortened
     - detailed placement
     - +44.7
     - 0
     - -7.3
     - 0.099 (placer)
     - not routed
     - about 6,340
     - `delay lines lost <2026-12-21-delay-lines-lost.rst>`_
   * - delay lines kept
     - detailed placement
     - +23.2 (shift +28.2)
     - 0
     - -11.9
     - 0.100 (placer)
     - not routed
     - 6,497
     - `delay lines kept <2026-12-21-delay-lines-kept.rst>`_
   * - routed layout
     - GDS, whole sign-off run
     - +46.8 (extracted, all modes)
     - 0
     - +5.5 (FF)
     - 0
     - 0 router, 0 DRC beyond the stock markers
     - 6,939 (placed, sign-off's count)
     - `routed <2026-12-21-routed.rst>`_, `sign-off <2026-12-21-signoff.rst>`_
   * - injection flop (taken back)
     - global route, gate refused
     - +19.9
     - 0
     - +7.1
     - 1 congested gcell
     - 2 with the gcell let through
     - not recorded
     - `injection flop <2026-12-21-injection-flop.rst>`_
   * - hand-off views
     - views written and read back, no layout step
     - +46.8 (SDC views, all modes)
     - not measured
     - +5.5 (FF)
     - not routed again
     - not run again
     - unchanged
     - `views <2026-12-21-views.rst>`_
   * - canary closure (six layouts, the last kept)
     - GDS
     - +31.1 (flow extraction)
     - 0
     - +4.9 (flow extraction)
     - 0
     - 0 router
     - 6,869 (placed, sign-off's count)
     - `canary windows closed <2026-12-21-canary-closure.rst>`_
   * - closed layout, whole sign-off run
     - GDS, whole sign-off run and own checks
     - +46.3 (extracted, all modes)
     - 0
     - +4.2 (FF)
     - 0
     - 0 router, 0 DRC beyond the stock markers
     - 6,869.4
     - `sign-off of the closed layout <2026-12-21-signoff-closed.rst>`_
   * - canary flop tau
     - cell simulation at SS, no layout step
     - not run
     - not run
     - not run
     - not routed
     - not run
     - unchanged
     - `canary flop time constant <2026-12-21-canary-tau.rst>`_
   * - compare floor of 403 ps (four layouts, two stopped in placement)
     - GDS, whole sign-off run and own checks
     - +58.4 (extracted, all modes)
     - 0
     - +5.3 (FF)
     - 0
     - 0 router, 0 DRC beyond the stock markers
     - 6,978.4
     - `compare floor <2026-12-21-compare-floor.rst>`_, `sign-off with the floor <2026-12-21-signoff-floor.rst>`_
   * - release 1.0, ``make signoff`` on a clean clone
     - GDS, whole sign-off run, own checks, views written and read back
     - +58.4 (extracted, all modes)
     - 0
     - +5.3 (FF)
     - 0
     - 0 router, 0 DRC beyond the stock markers
     - 6,978.4
     - `release 1.0 <2026-12-21-release.rst>`_
   * - worst-path steps on the release 1.0 RTL (three layouts)
     - GDS
     - +31.6 to +38.8 (flow extraction)
     - 0
     - -5.0 to +5.9 (flow extraction)
     - 0
     - 0 router
     - 12,666 to 12,703 with macros (the router's count)
     - `worst paths <2026-12-21-worst-paths.rst>`_
   * - release 1.1 layout (two earlier layouts failed sign-off)
     - GDS, whole sign-off run twice, own checks, views written and read back
     - +48.3 (extracted, all modes)
     - 0
     - +8.1 (FF)
     - 0
     - 0 router, 0 DRC beyond the stock markers
     - 6,863.9
     - `release 1.1 layout <2026-12-21-release-1-1-layout.rst>`_
   * - trial metal-only ECO on the release 1.1 layout
     - incremental route, GDS, whole sign-off run with ``[frozen]``
     - +48.3 (extracted, all modes)
     - 0
     - +8.1 (FF)
     - 0
     - 0 router, 0 DRC beyond the stock markers
     - 6,863.9 (no cell changed)
     - `trial ECO <2026-12-21-eco-trial.rst>`_
   * - release 1.1, ``make signoff`` on a clean clone
     - GDS, whole sign-off run, own checks, views written and read back
     - +48.3 (extracted, all modes)
     - 0
     - +8.1 (FF)
     - 0
     - 0 router, 0 DRC beyond the stock markers
     - 6,863.9
     - `release 1.1 <2026-12-21-release-1-1.rst>`_
   * - power-recovery candidate (commit ``6500ad9``): clock gates, tree
       settings; 20.74 mW sustained, 2.83 mW standby
     - GDS, whole sign-off run with ``--record``, own checks, ECO trial
     - +54.3 (extracted, all modes)
     - 0
     - +7.9 (FF)
     - 0
     - 0 router, 0 DRC beyond the stock markers
     - 7,019.6
     - `power recovery <2026-12-21-power-recovery.rst>`_
   * - release 1.2 layout (``REVISION`` 1.2, gate rule assertions,
       counter program): 20.68 mW sustained, 2.78 mW standby
     - GDS, whole sign-off run with ``--record``, own checks, ECO trial
       (1.2 to 1.3)
     - +53.9 (extracted, all modes)
     - 0
     - +6.9 (FF)
     - 0
     - 0 router, 0 DRC beyond the stock markers
     - 7,004.2
     - `release 1.2 <2026-12-22-release-1-2.rst>`_
   * - release 1.2, ``make signoff`` on a clean clone of ``34cccd8``
     - GDS, whole sign-off run, own checks, views written and read back
     - +53.9 (extracted, all modes)
     - 0
     - +6.9 (FF)
     - 0
     - 0 router, 0 DRC beyond the stock markers
     - 7,004.2
     - `release 1.2 <2026-12-22-release-1-2.rst>`_
   * - release 1.2's RTL at 1,056 MHz (trial route past the gate)
     - GDS, timing sign-off and canary checks
     - +5.3 (extracted, func); compare 393.8 (floor 403)
     - 0
     - +5.0 (FF)
     - 0
     - 0 router
     - not measured
     - `release 1.2 at 1,056 MHz <2026-12-22-release-1-2-at-1056.rst>`_
   * - first 1,056 MHz layout (register-file write register)
     - GDS, timing sign-off, canary checks, 960 MHz power
     - +26.3 (extracted, func); compare 429.7; window spread 46.3 (limit 40)
     - 0
     - +7.8 (FF)
     - 0
     - 0 router
     - not measured
     - `1,056 MHz candidate <2026-12-22-speed-grade-candidate.rst>`_
   * - the same RTL synthesized at 960 MHz, laid out at 1,056 MHz
     - GDS, 960 MHz power
     - +20.48 (flow, routed)
     - 0
     - +7.94 (flow)
     - 0
     - 0 router
     - not measured
     - `1,056 MHz candidate <2026-12-22-speed-grade-candidate.rst>`_
   * - 1,056 MHz candidate, ``make signoff`` on a clean clone of ``a071435``
     - GDS, both whole sign-off runs, own checks and views at both grades
     - +32.2 at 1,056 MHz, +97.6 at 960 MHz (extracted, all modes)
     - 0
     - +6.8 (FF)
     - 0
     - 0 router, 0 DRC beyond the stock markers
     - 7,180.7
     - `1,056 MHz candidate <2026-12-22-speed-grade-candidate.rst>`_
   * - release 1.3 layout, commit ``ab87358``, whole runs at both grades
     - GDS, both whole sign-off runs (FAIL on routing alone), own checks
     - +39.4 at 1,056 MHz, +101.7 at 960 MHz (extracted, all modes)
     - 0
     - +8.2 (FF)
     - 0
     - 6 router markers on M2 (sign-off routing fails)
     - 7,112.6
     - `Release 1.3 layout <2026-12-22-release-1-3-layout.rst>`_
   * - release 1.3, commit ``fa3ce3c``, route repair, whole runs at both grades
     - GDS, both whole sign-off runs (SIGNOFF PASS), own checks
     - +39.4 at 1,056 MHz, +101.6 at 960 MHz (extracted, all modes)
     - 0
     - +8.2 (FF)
     - 0
     - 0 (the router left 6, repaired)
     - 7,112.6
     - `Release 1.3 <2026-12-22-release-1-3.rst>`_
   * - compact outline, attempt 1 (die off the site grid)
     - detailed route
     - +37.98 routed (flow timer, SS)
     - 0
     - +7.99
     - 0
     - 0 router
     - 12,680 with taps and macros
     - `compact floorplan <2026-12-23-compact-floorplan.rst>`_
   * - compact outline, attempt 2 (north row flipped)
     - detailed route
     - +42.10 routed (flow timer, SS)
     - 0
     - +7.64
     - 0
     - 0 router
     - 12,653 with taps and macros
     - `compact floorplan <2026-12-23-compact-floorplan.rst>`_
   * - compact outline, attempt 3, the layout
     - detailed route, then GDS from the committed files
     - +50.34 routed, +30.05 after recovery (flow timer, SS)
     - 0
     - +8.02
     - 0
     - 0 router
     - 12,649 with taps and macros
     - `compact floorplan <2026-12-23-compact-floorplan.rst>`_
   * - ECO trial with renamed flops, on release 1.3
     - metal-only ECO, rtl and frozen alone, whole run at 1,056 MHz (FAIL on lock alone, the checkout lacking the compact limits file)
     - +39.4 at 1,056 MHz (extracted, all modes)
     - 0
     - +8.2 (FF)
     - 0
     - 0 router
     - unchanged
     - `ECO rename <2026-12-23-eco-rename.rst>`_
   * - compact outline, commit ``61990ad``, whole run with ``--record``
     - GDS, whole sign-off run (SIGNOFF PASS), own checks
     - +39.9 at 960 MHz (extracted, all modes)
     - 0
     - +8.0 (FF)
     - 0
     - 0 router
     - 6,961.7 (sign-off's count)
     - `compact sign-off <2026-12-23-compact-signoff.rst>`_
   * - clean checkouts, both outlines
     - ``make signoff`` and ``make OUTLINE=compact signoff``, exit 0
     - as the rows above
     - 0
     - as the rows above
     - 0
     - 0
     - as the rows above
     - `clean sign-off <2026-12-23-clean-signoff.rst>`_
   * - release 1.4, clean clones of ``56287c0``, both outlines
     - ``make signoff`` and ``make OUTLINE=compact signoff``, exit 0, SIGNOFF PASS at each outline and grade
     - +101.6 standard, +39.9 compact at 960 MHz; +39.4 standard at 1,056 MHz (extracted, all modes)
     - 0
     - +8.2 standard, +8.0 compact (FF)
     - 0
     - 0
     - 7,112.6 standard, 6,961.7 compact (sign-off's count)
     - `release 1.4 <2026-12-23-release-1-4.rst>`_
   * - ECO trial with renamed flops, on the release 1.4 commit
     - metal-only ECO, whole runs at both grades (SIGNOFF PASS, ``lock`` passing)
     - +101.6 at 960 MHz, +39.4 at 1,056 MHz (extracted, all modes)
     - 0
     - +8.2 (FF)
     - 0
     - 0 router
     - unchanged
     - `ECO on main <2026-12-23-eco-main.rst>`_
   * - logic fixes at ``ce4e59e``, clean clones, both outlines
     - whole runs SIGNOFF PASS, own checks failed (window spread 100.3 ps compact, unit equivalence inconclusive); 0 inferred clock gates, 21.006 mW
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - not kept
     - `logic fixes <2026-12-24-logic-fixes.rst>`_
   * - logic fixes at ``ef01d49``, clean clones, both outlines
     - whole runs SIGNOFF PASS, window check failed on both layouts (buffers between delay lines and canaries)
     - +104.4 standard at 960 MHz (extracted); 20.354 mW
     - 0
     - +8.1 standard (FF)
     - 0
     - 0
     - 7,112.5 standard (sign-off's count)
     - `logic fixes <2026-12-24-logic-fixes.rst>`_
   * - logic fixes at ``71abda6``, clean clones, both outlines
     - ``make signoff`` and ``make OUTLINE=compact signoff`` with ``--record``, exit 0, SIGNOFF PASS at each outline and grade, every own check passing
     - +88.3 standard, +38.5 compact at 960 MHz; +29.4 standard at 1,056 MHz (extracted, all modes)
     - 0
     - +7.8 standard, +7.5 compact (FF)
     - 0
     - 0
     - 7,143.1 standard, 6,935.2 compact (sign-off's count)
     - `logic fixes <2026-12-24-logic-fixes.rst>`_

Runs of the function checks have no layout figures and get no row. The
`mutant survivors <2026-12-21-mutants.rst>`_ record answers the survivors of
the mutant check: 27 of 30 drawn and 18 of 20 control mutants caught before,
30 of 30 and 19 of 20 after.
