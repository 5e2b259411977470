Clean-checkout sign-off of both outlines
========================================

Each outline's ``make signoff`` ran on a clone of its own, with an empty
HOME and no build folder, side by side on the machine. The standard outline
ran on commit ``61990ad`` and the compact one on commit ``27e30dc``, the
candidate's last change to anything a build reads.

.. list-table::
   :header-rows: 1

   * - run
     - exit
     - time
     - routed DEF sha256
     - sign-off
   * - ``make signoff`` (standard outline, both grades)
     - 0
     - 210 minutes
     - 820eb7c7192379ea, release 1.3's
     - SIGNOFF PASS at 960 and 1,056 MHz, 28 checks each, record 19 of 19
       at each grade
   * - ``make OUTLINE=compact signoff`` (960 MHz)
     - 0
     - 135 minutes
     - 21e908bd5d9b37ea, the candidate's
     - SIGNOFF PASS, 28 checks, record 19 of 19

``lock`` is not applicable in a clone, which holds no lock to compare with,
and ``record`` compared every figure with ``runs/signoff.csv``. After the
sign-off runs each make ran, at each of its grades, the own checks (SLVT,
compare, windows, scan, BIST, reset) with that run's extraction, the IR
report, standby power, the power-window check, the gate assertions, both
mutant tests and the views with their read-back, and then the unit
equivalence. None failed::

  standard  PASS vt share: SLVT is 15.2% of the cells, limit 28%        (both grades)
  standard  ir: VSS worst drop ... 7.35 mV (1.05%) at 1.25 times         (960 MHz)
  standard  ir: VSS worst drop ... 8.08 mV (1.15%) at 1.25 times         (1,056 MHz)
  compact   PASS vt share: SLVT is 12.9% of the cells, limit 28%
  compact   ir: VSS worst drop 4.51 mV (0.65%) at 1.00 times, 5.64 mV (0.81%) at 1.25 times
  compact   figures: power_mw=2.7554                                     (standby)
  both      PASS unit equivalence: gable_core after the power changes equals release 1.1's

Between the two commits the standard outline's build and checks read one
changed file, the canary window check (``scripts/check_canary_window.tcl``,
commit ``986f204``), whose clean run here used the earlier version. The new
version was run by hand on the same routed layout with the sign-off
extraction of each grade and passed at both. The other changes between the
commits are the ECO trial, which ``make signoff`` does not run, the compact
outline's rows of ``runs/signoff.csv`` and documents.
