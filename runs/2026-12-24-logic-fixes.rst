Logic fixes: new layouts of both outlines
=========================================

Four faults were found in release 1.4's logic (design review, "Logic faults
of release 1.4", L1 to L4). The fixes change ``gable_core_csr``,
``gable_core_decode``, ``gable_core``, ``gable_reset_sync``, ``gable_mcu`` and
``gable_fabric_port``, and ``REVISION`` reads 0x4741_0105. Both outlines that
ship were laid out again from these sources and signed off: the standard
outline at 960 and 1,056 MHz and the compact outline at 960 MHz. The peak
throughput goal is now 1,000 per 1,000 cycles.

Tests that fail on release 1.4
------------------------------

Each fault has a test that fails on release 1.4's RTL or netlist and passes
on the fixed one.

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - release 1.4
     - fixed
   * - MPP and the identity CSRs
     - ``test=program,case=isa`` with the corrected reference model
     - BENCH FAIL, 92 words differ (MPP reads 0 and 0x88, each identity
       read leaves 0xbad0)
     - BENCH PASS, all 2,048 words match
   * - interrupt under repeated injection
     - the six cases at the end of ``test=replay``
     - BENCH FAIL: every attempt missed at N = 1 on the ALU, branch and
       load-return groups, 3 of 8 at N = 2 on ALU and 6 of 8 at N = 2 on
       load-return; the branch N = 2 case fails on the MPP words alone
     - BENCH PASS, longest wait 84 cycles against the bound of 1,000
   * - reset into the SRAM inputs
     - sign-off ``crossings`` on the placed netlist
     - FAIL, 8,413 unlisted crossings in func and in mbist, 592 of them
       SRAM pins and 222 clock-gate enables
     - PASS, 11 of 11 items

The new layouts
---------------

Two clones of commit ``71abda6`` ran side by side on one machine (15 cores,
47 GB), each with an empty HOME and no build folder, with
``SIGNOFF_FLAGS=--record`` so that each run renewed its rows of
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - run
     - start and end (UTC)
     - exit
     - routed DEF sha256
     - sign-off
   * - ``make signoff`` (standard outline, both grades)
     - 01:39 to 03:06 (87 minutes; the compact make took 57)
     - 0
     - 58588c436231c123
     - SIGNOFF PASS at 960 and 1,056 MHz, 28 checks each with ``lock``
   * - ``make OUTLINE=compact signoff`` (960 MHz)
     - 01:39 to 02:37
     - 0
     - 811ca5bd88adaaeb
     - SIGNOFF PASS, 28 checks with ``lock``

No line of either make's log begins with ``FAIL``. Verdict lines::

  SIGNOFF PASS gable_mcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gable_mcu_1056: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gable_mcu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a ``--record`` run. The own checks, IR
reports, standby runs, power windows, gate assertions (12 runs), both
mutant tests, the views with their read-back and the unit equivalence
passed at each outline and grade.

How the layouts were reached
----------------------------

Three earlier attempts of these sources did not sign off. Each is in the
commit history with its cause.

1. At ``ce4e59e`` the scan bypass of the clk_core synchronizer was built of
   kit cells. All three sign-off runs passed, but synthesis inferred no
   clock gate (against 107 in release 1.4), the standard outline drew
   21.006 mW, and two own checks failed. The window check read a spread of
   100.3 ps on the compact layout from paths through the delay lines'
   setting nets, and the unit equivalence ended INCONCLUSIVE because its
   reference lacked the logic fixes. A plain bypass multiplexer passed the
   gating but leaked the raw reset into 8,516 crossings on a placed trial,
   so the clk_core synchronizer lost its bypass (design review L5); the
   window check now leaves those paths out (L6), and the reference carries
   the fixes.
2. At ``ef01d49`` all three sign-off runs passed again, with 198 inferred
   gates and 20.354 mW, but the window check failed on both layouts
   (spread up to 51.4 ps at SS): the first timing-driven placement had put
   two (standard) or three (compact) buffers between a delay line and its
   canary, one of them 33.8 ps in front of core 0's branch[13] canary on
   the compact layout. ``71abda6`` holds those nets from the start of
   placement, and the flow's canary report reads 0 such cells at every
   stage of both layouts.

Own checks
----------

Excerpts of the two make logs::

  standard 960   PASS vt share: SLVT is 14.8% of the cells, limit 28%
  standard 960   compare: core 0 worst slack 530.0 ps; core 1 worst slack 530.1 ps
  standard 960   window: ss setting 5   137.2 ps (core1.branch[18] rise) to  169.7 ps (core0.load[26] fall)
  standard 960   ir: VDD worst drop 3.61 mV (0.52%) at 1.00 times, 4.52 mV (0.65%) at 1.25 times, margin 16.5 mV
  standard 960   ir: VSS worst drop 3.43 mV (0.49%) at 1.00 times, 4.28 mV (0.61%) at 1.25 times, margin 16.7 mV
  standard 960   figures: power_mw=2.754                          (standby)
  standard 1056  compare: core 0 worst slack 435.3 ps; core 1 worst slack 435.4 ps
  standard 1056  figures: power_mw=2.9165                         (standby)
  standard       read gable_mcu_shift.sdc with gable_mcu.v at SS: ... worst setup slack 910.28 ps, hold 22.45 ps
  standard       PASS pins: all 286 signal pins of build/views/gable_mcu.lef as in flow/pins.csv
  compact        PASS vt share: SLVT is 13.0% of the cells, limit 28%
  compact        compare: core 0 worst slack 440.2 ps, ... core 1 worst slack 442.8 ps
  compact        ir: VDD worst drop 4.19 mV (0.60%) at 1.00 times, 5.24 mV (0.75%) at 1.25 times, margin 15.8 mV
  compact        ir: VSS worst drop 5.67 mV (0.81%) at 1.00 times, 7.08 mV (1.01%) at 1.25 times, margin 13.9 mV
  compact        figures: power_mw=2.6285                         (standby)
  both           PASS gating exceptions: 12 patterns each name ungated registers of build/synth/gable_mcu.v (8018 flops, 198 inferred gates)
  both           PASS scan: 16 chains shift their patterns
  both           PASS mutant test: test=program,case=isa fails with fetch_gate_held_open
  both           PASS unit equivalence: gable_core after the power changes equals release 1.1's

The flow's canary report reads, at the final stage of each layout::

  canary: final 0 delay-line inputs off their main flop's D net, 0 canaries on another clock net, 0 cells between a delay line and its canary

The sign-off mutant check drew the same mutants on both outlines. Its
survivors are the fetch gate held open (as in release 1.4), the bank
survivor of the mutant record, and a new one: a stuck input on the
test-mode arm of the clk_aon reset synchronizers' bypass, which no bench
run reaches because the bench never drives ``test_mode`` high. It has no
better test yet and is an open item.

In each clone after its make, ``make doc-tables`` and ``make OUTLINE=compact
doc-tables`` rewrote the generated tables of the grid plans, pins and
integration notes from the new layouts, and the README pictures are each
make's ``build/final/layout.png``.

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
     - setup SS, TT, FF (ps)
     - hold SS, TT, FF (ps)
     - compare (ps)
     - windows SS; FF (ps)
     - sustained, standby (mW)
     - IR VDD, VSS at 1.25 times
     - SLVT
   * - standard, 960 MHz
     - +88.3, +221.7, +295.5
     - +22.5, +14.5, +7.8
     - 530.0, 530.1
     - 52.3 to 201.6, widest 32.5; 30.0 to 114.6, widest 17.2
     - 20.51, 2.75
     - 0.65%, 0.61%
     - 14.8%
   * - standard, 1,056 MHz
     - +29.4, +159.9, +225.2
     - +22.5, +14.5, +7.8
     - 435.3, 435.4
     - as at 960 MHz
     - 22.46, 2.92
     - 0.71%, 0.67%
     - 14.8%
   * - compact, 960 MHz
     - +38.5, +210.0, +286.6
     - +23.5, +14.0, +7.5
     - 440.2, 442.8
     - 52.8 to 200.5, widest 31.3; 30.0 to 113.5, widest 16.3
     - 19.79, 2.63
     - 0.75%, 1.01%
     - 13.0%

Against release 1.4 the standard outline's sustained power fell from 20.61
to 20.51 mW at 960 MHz (-11.7% against release 1.1's 23.23 mW) with 198
inferred clock gates for 1,236 register bits (107 for 689 before), and
the compact outline's from 19.96 to 19.79 mW. Setup at SS fell from +101.6
to +88.3 ps at 960 MHz and from +39.4 to +29.4 ps at 1,056 MHz. Scan
enable's worst slew at SS is 291.5 ps on the standard outline (312.6 ps in
release 1.4, limit 320 ps). The flow left 17 canary taps over 50 ps of
slew on the standard layout and 11 on the compact one after global
routing, each logged with its slack.

Every figure through the macros (crossbar timing, SRAM power, IR drop) is
an estimate, because the SRAM is the platform's abstract with a
typical-only view.

What was not checked
--------------------

- The setting nets of the delay lines reach some canaries more than a
  period late: on the standard layout the worst path from the window
  register to a canary misses the next edge by 392.2 ps at SS (compact: it
  meets by 25.7 ps, and the domain reset through the enable misses by
  139.9 ps). The canary D pins carry no setup check, so a window step can
  flag predictions in more than one cycle. Nothing measures how many.
- The clk_core domain reset in scan comes from a scan flop. Shift was
  simulated through all 16 chains on each final netlist; capture and
  pattern generation were not run.
- The ECO trial (``tests/eco/trial``) was not run on the new layouts; it
  fits release 1.4's layout and runs at ``a39c19b``.
