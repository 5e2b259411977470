Release 1.4 sign-off from clean clones
======================================

Release 1.4 is commit ``56287c0``, titled "RELEASE 1.4". Two clones of that
commit ran side by side on one machine (15 cores, 47 GB), each with an
empty HOME and no build folder:

.. list-table::
   :header-rows: 1

   * - run
     - start and end (UTC)
     - exit
     - time
     - routed DEF sha256
     - sign-off
   * - ``make signoff`` (standard outline, both grades)
     - 09:12:39 to 12:00:04
     - 0
     - 167 minutes
     - 820eb7c7192379ea, release 1.3's
     - SIGNOFF PASS at 960 and 1,056 MHz, 28 checks each, record 19 of 19
       at each grade
   * - ``make OUTLINE=compact signoff`` (960 MHz)
     - 09:12:40 to 11:12:56
     - 0
     - 120 minutes
     - 21e908bd5d9b37ea, the compact candidate's
     - SIGNOFF PASS, 28 checks, record 19 of 19

Both makes rebuilt the routed DEF named in the release, byte for byte.
From about 10:25 the ECO trial's runs shared the machine
("ECO trial on the release commit"). ``git status`` in each clone showed
no tracked file changed by the build.

Sign-off runs
-------------

Each run's verdict line::

  SIGNOFF PASS gable_mcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gable_mcu_1056: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gable_mcu_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone ("there is no ../shared/lock, so
nothing was compared"); the ECO trial's runs on the release commit in a
checkout that holds the lock passed it. ``record`` compared each run's
figures with ``runs/signoff.csv`` and passed 19 of 19 at each outline and
grade. The figures lines::

  gable_mcu          power_mw=20.606 period_ns=1.0416 setup_slack_ns=0.1016   hold_slack_ns=0.008157 timed_endpoints=58233
  gable_mcu_1056     power_mw=22.564 period_ns=0.9469 setup_slack_ns=0.039357 hold_slack_ns=0.008157 timed_endpoints=58233
  gable_mcu_compact  power_mw=19.959 period_ns=1.0416 setup_slack_ns=0.039854 hold_slack_ns=0.008005 timed_endpoints=58238

Own checks after the sign-off runs
----------------------------------

At each outline and grade the make then ran the own checks with that run's
extraction, the IR report, standby power, the power-window check, the gate
assertions, both mutant tests and the views with their read-back, and last
the unit equivalence. No line of either log begins with ``FAIL``. Excerpts::

  standard 960   PASS vt share: SLVT is 15.2% of the cells, limit 28%
  standard 960   compare: core 0 worst slack 531.0 ps; core 1 worst slack 525.2 ps
  standard 960   ir: VDD worst drop 4.13 mV (0.59%) at 1.00 times, 5.17 mV (0.74%) at 1.25 times
  standard 960   ir: VSS worst drop 5.88 mV (0.84%) at 1.00 times, 7.35 mV (1.05%) at 1.25 times
  standard 960   figures: power_mw=2.8427                         (standby)
  standard 1056  compare: core 0 worst slack 436.3 ps; core 1 worst slack 430.5 ps
  standard 1056  ir: VDD ... 5.68 mV (0.81%) at 1.25 times; VSS ... 8.08 mV (1.15%) at 1.25 times
  standard 1056  figures: power_mw=3.014                          (standby)
  standard 1056  PASS gating: 12 runs, gates closed at 161053 and 161658 edges, 113514 aux reads compared, no assertion failed
  standard       read gable_mcu_shift.sdc with gable_mcu.v at SS: ... worst setup slack 869.85 ps, hold 17.97 ps
  standard       PASS pins: all 286 signal pins of build/views/gable_mcu.lef as in flow/pins.csv
  compact        PASS vt share: SLVT is 12.9% of the cells, limit 28%
  compact        compare: core 0 worst slack 441.7 ps; core 1 worst slack 443.1 ps
  compact        ir: VDD worst drop 3.50 mV (0.50%) at 1.00 times, 4.38 mV (0.63%) at 1.25 times
  compact        ir: VSS worst drop 4.51 mV (0.65%) at 1.00 times, 5.64 mV (0.81%) at 1.25 times
  compact        figures: power_mw=2.7554                         (standby)
  compact        PASS gating: 12 runs, gates closed at 153467 and 153817 edges, 110924 aux reads compared, no assertion failed
  compact        read gable_mcu_func.sdc with gable_mcu.v at SS: ... worst setup slack 39.85 ps, hold 23.12 ps
  compact        PASS pins: all 286 signal pins of build/compact/views/gable_mcu.lef as in flow/compact/pins.csv
  both           PASS mutant test: test=program,case=isa fails with fetch_gate_held_open
  both           PASS mutant test: test=program,case=isa fails with upper_gate_shut
  both           PASS unit equivalence: gable_core after the power changes equals release 1.1's

Main figures
------------

Setup and hold are the sign-off ``slack`` figures in func mode; compare
is the worst canary compare path at SS (limit 403.0 ps); the windows are
the span of every canary window over the eight delay settings and the
widest span at one setting (limit 40 ps); IR is the worst drop at 1.25
times the sustained workload's power, of 0.70 V.

.. list-table::
   :header-rows: 1

   * - outline and grade
     - setup SS, FF (ps)
     - hold SS, FF (ps)
     - compare (ps)
     - windows SS; FF (ps)
     - sustained, standby (mW)
     - IR VDD, VSS at 1.25 times
     - SLVT
   * - standard, 960 MHz
     - +101.6, +315.8
     - +18.0, +8.2
     - 531.0, 525.2
     - 52.1 to 200.8, widest 32.3; 30.0 to 113.6, widest 16.6
     - 20.61, 2.84
     - 0.74%, 1.05%
     - 15.2%
   * - standard, 1,056 MHz
     - +39.4, +240.3
     - +18.0, +8.2
     - 436.3, 430.5
     - as at 960 MHz (the windows are set by the layout and corner)
     - 22.56, 3.01
     - 0.81%, 1.15%
     - 15.2%
   * - compact, 960 MHz
     - +39.9, +289.0
     - +23.1, +8.0
     - 441.7, 443.1
     - 52.8 to 201.9, widest 32.5; 29.7 to 114.2, widest 16.8
     - 19.96, 2.76
     - 0.63%, 0.81%
     - 12.9%

Every figure equals release 1.3's (standard) and the compact candidate's
records, which is what ``record`` asserts for the figures it holds.

Hand-off documents
------------------

In each clone after its make, ``make doc-tables`` (standard) and
``make OUTLINE=compact doc-tables`` exited 0 and left every committed
document unchanged (``git status`` clean apart from the run's own logs)::

  doc tables: 11 bumps, 8 grid layers, 286 pins from the routed DEF of runs/2026-12-22-release-1-3.rst (sha256 820eb7c7192379ea)
  doc tables: 11 bumps, 8 grid layers, 286 pins from the routed DEF of runs/2026-12-23-compact-signoff.rst (sha256 21e908bd5d9b37ea)

An earlier pair of these runs on the same commit, on a machine that has
since been replaced, had given SIGNOFF PASS for all three configurations
and exit 0 for the compact make; the standard make's post-checks were cut
off when that machine stopped, so this record is the complete one.
