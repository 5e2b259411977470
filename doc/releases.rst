Gable-MCU releases
==================

A release of ``gable_mcu`` is a commit that contains the RTL, the testbench,
the constraints, the layout flow and the sign-off configuration from which
``make signoff`` rebuilds the routed, signed-off block. ``make views`` builds
the hand-off views from it into ``build/views/``: the routed database, GDS
with fill, the LEF abstract, Liberty at SS, TT and FF, netlists with and
without physical cells, SPEF at each corner and the SDC of each mode. A
release contains no built view, GDS, netlist or SPEF, and no real SRAM. The
chip must merge the real macro's layout and run its own sign-off with the
macro's views. The bumps and grid are given in "Gable-MCU bump and grid
plan", the pins in "Gable-MCU pins", and what the chip must provide and what
is open in "Gable-MCU integration notes".

Every figure through the macros (crossbar timing, SRAM power, IR drop) is an
estimate, because the SRAM is the platform's abstract with a typical-only
view. Power is taken at TT, and every IR percentage is of 0.70 V.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - ``REVISION`` reads
     - record
   * - logic fixes on main, not yet a release: standard outline at 960
       and 1,056 MHz and compact outline at 960 MHz
     - ``71abda6``, both layouts built from it
     - 0x4741_0105 on both outlines
     - ``runs/2026-12-24-logic-fixes.rst``
   * - 1.4, standard outline at 960 and 1,056 MHz and compact outline at
       960 MHz
     - ``56287c0`` ("RELEASE 1.4"); standard layout release 1.3's,
       compact layout built from ``61990ad``
     - 0x4741_0103 on both outlines
     - ``runs/2026-12-23-release-1-4.rst``
   * - compact outline candidate, released in 1.4
     - ``27e30dc``, layout built from ``61990ad``
     - 0x4741_0103
     - ``runs/2026-12-23-compact-signoff.rst``
   * - 1.3, at 960 and 1,056 MHz
     - ``11fe349`` ("RELEASE 1.3"), layout built from ``fa3ce3c``
     - 0x4741_0103
     - ``runs/2026-12-22-release-1-3.rst``
   * - 1,056 MHz candidate, not released
     - ``a071435``
     - 1.2
     - ``runs/2026-12-22-speed-grade-candidate.rst``
   * - 1.2
     - ``34cccd8``
     - 0x4741_0102
     - ``runs/2026-12-22-release-1-2.rst``
   * - power-recovery candidate, not released
     - ``6500ad9``
     - 1.1
     - ``runs/2026-12-21-power-recovery.rst``
   * - 1.1
     - ``ed094be``
     - 0x4741_0101
     - ``runs/2026-12-21-release-1-1.rst``
   * - 1.0
     - ``b255648``
     - no such register
     - ``runs/2026-12-21-release.rst``

Logic fixes on main
-------------------

Commit ``71abda6`` mends four faults of release 1.4's logic (design review,
"Logic faults of release 1.4"), and both outlines were laid out again from
it. It is signed off but not released.

- ``mstatus``.MPP reads 3, and the CSR list follows version 1.12 of the
  privileged architecture: ``mvendorid``, ``marchid``, ``mimpid``,
  ``mconfigptr``, ``mstatush``, the event counters and selectors and the PMP
  registers read 0.
- An interrupt may be the first item of a replay, so a pending, enabled
  interrupt is taken under any injection interval. The bench's
  ``test=replay`` now ends with six cases of it.
- The clk_core reset synchronizer's second stage has no clear and no scan
  bypass: the domain reset asserts on a clk_core edge and reaches no SRAM
  input through logic, and in scan the patterns set it. ``fab_req_ready``
  and ``fab_rsp_valid`` still fall as the pin falls.
- The crossing list no longer takes every endpoint of the resets on the
  reason that a flop sampling late is reset on the next edge, and the peak
  throughput goal is 1,000 per 1,000 cycles.
- The window check leaves out paths through the delay lines' setting and
  enable inputs, and the flow holds the canary inputs from the start of
  placement.

``REVISION`` reads 0x4741_0105. Both makes ran on clean clones of
``71abda6`` with ``SIGNOFF_FLAGS=--record``, exited 0 and gave SIGNOFF PASS
at each outline and grade (28 checks with ``lock``), with every own check
passing:

.. list-table::
   :header-rows: 1

   * - outline and grade
     - routed DEF
     - setup SS, FF (ps)
     - hold SS, FF (ps)
     - compare (ps)
     - sustained, standby (mW)
     - IR VDD, VSS at 1.25 times
   * - standard, 960 MHz
     - 58588c43
     - +88.3, +295.5
     - +22.5, +7.8
     - 530.0
     - 20.51, 2.75
     - 0.65%, 0.61%
   * - standard, 1,056 MHz
     - the same layout
     - +29.4, +225.2
     - +22.5, +7.8
     - 435.3
     - 22.46, 2.92
     - 0.71%, 0.67%
   * - compact, 960 MHz
     - 811ca5bd
     - +38.5, +286.6
     - +23.5, +7.5
     - 440.2
     - 19.79, 2.63
     - 0.75%, 1.01%

Release 1.4
-----------

Release 1.4 is one commit, titled "RELEASE 1.4", that builds and signs off
every outline and grade it ships:

.. list-table::
   :header-rows: 1

   * - outline and grade
     - sign-off configuration
     - routed DEF, sha256
     - built by
   * - standard, 960 MHz
     - ``signoff/gable_mcu.toml``
     - 820eb7c7, release 1.3's
     - ``make signoff``
   * - standard, 1,056 MHz
     - ``signoff/gable_mcu_1056.toml``
     - the same layout
     - ``make signoff``
   * - compact, 960 MHz
     - ``signoff/gable_mcu_compact.toml``
     - 21e908bd
     - ``make OUTLINE=compact signoff``

Both outlines take the one synthesized netlist, so they share one function,
and ``REVISION`` reads 0x4741_0103 on both: the register identifies the
logic and its metal fixes, not the outline (specification, "Revision
register"). The testbench, the workload and the latency programs are those
of release 1.3.

What changed against release 1.3:

- The compact outline, the candidate below, is released. Its flow is the
  standard one with the outline as a make variable (``OUTLINE=compact``),
  its own settings in ``flow/compact`` and its own sign-off configurations.
  Nothing that the standard outline's build reads changed in a way that
  moves its routed DEF: a clean build of the release rebuilds the same
  bytes.
- The canary window check reads each delay line's setting at its ten cell
  inputs instead of by net name (found on the compact layout, where repair
  had left one setting net's name on the inverted side).
- The compact outline has its own hand-off documents, written by the same
  generator from its own layout and sign-off run: "Gable-MCU integration
  notes: compact outline", "Gable-MCU compact outline: bump and grid plan"
  and "Gable-MCU compact outline: pins". The integration notes say how to
  tell the two outlines' views apart, and their clock arrivals are now
  release 1.3's sign-off figures instead of release 1.0's.
- The ECO trial renames its two flops after the patched RTL, and the
  ``frozen`` check excepts their old names (design review, R17).

The sign-off of the release is both makes on clean clones of the release
commit (``56287c0``), run side by side with an empty HOME and no build
folder (``runs/2026-12-23-release-1-4.rst``). ``make signoff`` exited 0 in
167 minutes and ``make OUTLINE=compact signoff`` in 120; both rebuilt their
routed DEFs byte for byte, and each outline and grade gave SIGNOFF PASS
(28 checks, ``record`` 19 of 19) with every own check, IR report, standby
run, power window, gate assertion, mutant test and view read-back passing:

.. list-table::
   :header-rows: 1

   * - outline and grade
     - setup SS, FF (ps)
     - hold SS, FF (ps)
     - compare (ps)
     - sustained, standby (mW)
     - IR VDD, VSS at 1.25 times
     - SLVT
   * - standard, 960 MHz
     - +101.6, +315.8
     - +18.0, +8.2
     - 525.2
     - 20.61, 2.84
     - 0.74%, 1.05%
     - 15.2%
   * - standard, 1,056 MHz
     - +39.4, +240.3
     - +18.0, +8.2
     - 430.5
     - 22.56, 3.01
     - 0.81%, 1.15%
     - 15.2%
   * - compact, 960 MHz
     - +39.9, +289.0
     - +23.1, +8.0
     - 441.7
     - 19.96, 2.76
     - 0.63%, 0.81%
     - 12.9%

In each clone, ``make doc-tables`` and ``make OUTLINE=compact doc-tables``
left every committed document unchanged. The ECO trial, not shipped, gave
SIGNOFF PASS at both grades on the release commit with ``lock`` passing
(``runs/2026-12-23-eco-main.rst``).

Compact outline candidate
~~~~~~~~~~~~~~~~~~~~~~~~~

The compact outline was a candidate before release 1.4. It is the same
block, netlist and grade (960 MHz) in a 4:3 die of 19,073 um2, 84.7% of the
standard outline. Its changes are all in the layout. The bank rows stand
against the north and south core edges with one crossbar channel of
33.45 um between them, the fabric strip and the pin channels are narrower,
the placement density target is 0.70, the spare lattice has a pitch of
75 rows, and the scan enable tree has a strong buffer at its pin. Three
floorplans were tried, and all routed without overflow or violations
(``runs/2026-12-23-compact-floorplan.rst``). The layout of commit ``61990ad``
gave SIGNOFF PASS at 960 MHz with setup at SS +39.9 ps, hold +8.0 ps,
19.96 mW sustained, 2.76 mW in standby and 0.81% of drop at 1.25 times
(``runs/2026-12-23-compact-signoff.rst``, which compares every figure with
the standard outline's). On clean clones, ``make OUTLINE=compact signoff``
of commit ``27e30dc`` and ``make signoff`` of commit ``61990ad`` both exited
0 with SIGNOFF PASS (``runs/2026-12-23-clean-signoff.rst``), on two
different commits and with the window check changed between them, which
is why release 1.4 is signed off again on one commit.

Release 1.3
-----------

Release 1.3 is the 1,056 MHz candidate released at both grades, in the
commit titled "RELEASE 1.3" (``11fe349``). One layout carries both:
``signoff/gable_mcu.toml`` at 960 MHz and ``signoff/gable_mcu_1056.toml`` at
1,056 MHz (clk_core at 946.9 ps, with ``FRAME`` at 22,000). Both whole
sign-off runs with ``--record`` on the layout that ``make final`` built from
commit ``fa3ce3c``, which has the same sources, gave SIGNOFF PASS with 28
checks each. Every own check, IR report, standby run, power window and gate
assertion run passed at both grades, and the mutant tests and the view
read-back passed at 960 MHz. The views and mutant tests at 1,056 MHz and the
unit equivalence ended after the release was committed and passed, and they
ran again in the clean-clone ``make signoff``.

``make signoff`` on a clean clone of the release commit rebuilt the same
routed DEF and gave SIGNOFF PASS under both configurations, with every
figure equal to ``runs/signoff.csv``. It passed every own check, IR report,
standby run, power window, gate assertion run, mutant test and view
read-back at both grades, and the unit equivalence, with exit status 0 in
189 minutes. The record is ``runs/2026-12-22-release-1-3.rst``.

Changes from the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 fixes two faults of the candidate's flow scripts, reads
``REVISION`` 0x4741_0103, repairs the markers that the router leaves, and
rebases the metal-only ECO trial to move the revision from 1.3 to 1.4.

.. list-table::
   :header-rows: 1

   * - change
     - why
     - gain
   * - A canary tap gets a buffer only where its main flop keeps 40 ps of
       slack at SS (``flow/canary.tcl``).
     - The slack was scaled by 1e12 although the timer gives ps, so every
       weak tap was buffered.
     - 12 buffered taps at global route in place of 40.
       ``make check-canary-taps`` passes, and its copy with the old scaling
       fails.
   * - The list of registers kept without an inferred clock gate names
       ``restart_pc_low_q`` (``tools/synth.tcl``), and synthesis stops on a
       pattern that names no register.
     - The list named ``restart_pc_q``, which no longer exists, so the
       restart PC's lower bits were gated.
     - Measured at 960 MHz, the gates' enables never fell, and the 28
       registers drew 61.7 uW with gates against 40.8 uW with the
       multiplexer.
   * - ``REVISION`` reads 0x4741_0103.
     - The release's own revision.
     - ``test=regs``, gate simulation
   * - The route stage repairs what the router leaves
       (``flow/route_repair.tcl``).
     - Six end-of-line markers on M2 between abutting OAI31xp67 cells, which
       no reroute cleared (``runs/2026-12-22-release-1-3-layout.rst``).
     - Two cells moved 0.108 um, 0 markers.
   * - The ECO trial is rebased to 1.3 to 1.4 and gates ``irq_level``
       before the new register.
     - Gating after the register missed the output budget at 1,056 MHz by
       121.6 ps in the flow's timer.
     - See "ECO trial" below.

Figures
~~~~~~~

Each grade's figures come from its own whole sign-off run with
``--record`` (both SIGNOFF PASS with 28 checks, figures in
``runs/signoff.csv``), and from the own checks, IR report, standby run and
whole-run power check with that run's extraction.

.. list-table::
   :header-rows: 1

   * - figure (TT unless named, ps and mW)
     - 960 MHz
     - 1,056 MHz
     - run
   * - setup in func and mbist, SS / TT / FF
     - +101.6 / +255.3 / +315.8
     - +39.4 / +172.9 / +240.3
     - sign-off ``slack``
   * - setup in shift, SS / TT / FF
     - +869.9 / +911.0 / +934.7
     - +816.8 / +857.9 / +881.6
     - sign-off ``slack``
   * - hold in every mode, SS / TT / FF
     - +18.0 / +12.6 / +8.2
     - +18.0 / +12.6 / +8.2
     - sign-off ``slack``
   * - windows at SS, range (largest spread, limit 40)
     - 52.1 to 200.8 (32.3)
     - 52.1 to 200.8 (32.3)
     - ``make check-window``
   * - windows at FF, range (largest spread)
     - 30.0 to 113.6 (16.6)
     - 30.0 to 113.6 (16.6)
     - ``make check-window``
   * - compare slack at SS, core 0 / core 1 (floor 403)
     - 531.0 / 525.2
     - 436.3 / 430.5
     - ``make check-compare``
   * - sustained power (bar 20.91 at 960 MHz)
     - 20.606
     - 22.564
     - sign-off ``power``
   * - whole-run power
     - 15.21
     - 16.607
     - ``signoff/wholerun*.toml``
   * - standby power (bar 7.880)
     - 2.843 (-78.4%)
     - 3.014 (-77.1%)
     - ``make standby``
   * - IR at 1.25 times the grade's sustained power, VDD / VSS (limit 3%)
     - 0.74% / 1.05%
     - 0.81% / 1.15%
     - ``make ir-report``
   * - IPC, fabric beats per kcycle, load-to-use, peak IPC
     - 863 / 1000 / 3 / 1000
     - 862 / 999 / 3 / 1000
     - bench, sign-off ``goals``

Both grades share the layout. SLVT cells are 15.2% of the cells.
Utilization is 54.8% at the floorplan, 60.2% placed with scan, taps and
repair, and 58.7% routed. There are 58,411 placed cells and 8 macros, and
49,225 cells after synthesis. The 16 scan chains hold 500 to 501 flops with
4 lock-up latches. Coverage is 98.7% of lines and 97.8% of branches, and the
mutant check caught 29 of 30 mutants and 19 of 20 in control logic (bars 26
and 14).

Canary taps
~~~~~~~~~~~

Taps upsized, buffered and left over 50 ps of slew, in the candidate before
the fix and in release 1.3 after it:

.. list-table::
   :header-rows: 1

   * - stage
     - candidate
     - release 1.3
   * - placement
     - 37 / 40 / 9
     - 67 / 14 / 13
   * - clock tree
     - 6 / 10 / 10
     - 17 / 4 / 19
   * - global route
     - 47 / 40 / 4
     - 70 / 12 / 13

The 13 taps left over the limit at global route each have under 40 ps of
slack at SS, so a buffer there would cost the main path more than the tap
gains. The route log lists each with its slew (58 to 112 ps), slack and
driver, and the windows keep 7.7 ps of spread to spare at SS.

ECO trial
~~~~~~~~~

The metal-only ECO trial moves the revision from 1.3 to 1.4 and gives
``irq_out`` one more register, which takes ``irq_level & ~mbist_busy``. On
the release layout it reconnects 22 pins of spare and tie cells and routes
20 nets with 0 router violations. All 18 base layers stay equal to the
release's, and the XOR fails on the copy with one cell moved by a site. The
trial is proved equal to its patched RTL, and the flow's timer reads
+22.1 ps of setup at SS at 1,056 MHz on it, as on the release.

Its whole sign-off with the frozen table (``make eco-metal-signoff``) gave
SIGNOFF PASS with 30 checks at each grade: setup at SS of +39.4 ps and
22.57 mW at 1,056 MHz, and +101.6 ps and 20.61 mW at 960 MHz. The canary
window and compare checks passed at both grades. The first whole runs
passed every check but ``rtl``, which paired the old output flop (now
``irq_level``) with the new last stage by name. The trial's configurations
now list those two registers as retimed, with the equivalence tool's proof
in ``make eco-metal`` as the reason.

1,056 MHz candidate
-------------------

.. image:: layout-speed-grade.png
   :width: 420
   :alt: routed layout of the 1,056 MHz candidate

Commit ``a071435`` is one layout signed off under both configurations:
``signoff/gable_mcu.toml`` at 960 MHz and ``signoff/gable_mcu_1056.toml`` at
1,056 MHz (clk_core at 946.9 ps, 22,000 times the 48 kHz frame rate). Both
whole runs with ``--record`` on that layout gave SIGNOFF PASS with 28 checks
each, and the sustained power at 960 MHz is 20.72 mW, 10.8% below release
1.1. ``make signoff`` on a clean clone of that commit rebuilt the same
routed DEF and gave SIGNOFF PASS under both configurations with every
figure as recorded. It passed every own check, IR report, standby check,
power window, gate assertion run, mutant test and view read-back at both
grades, and the unit equivalence, with exit status 0 in 97 minutes. The
candidate is not a release, because its revision read 1.2. Release 1.3
released it with a new revision and took up what it left open. The record
is ``runs/2026-12-22-speed-grade-candidate.rst``.

The faster grade is the same part binned at test, so one layout carries
both. Synthesis and layout take the 1,056 MHz constraints, and each grade
has its own mode files (``constraints/*_1056.sdc``), design file
(``design_1056.json``), limits, sign-off, standby and whole-run
configurations, power windows and own checks. ``make signoff`` builds the
layout once and runs both grades' sign-off side by side, then every own
check, the IR report, standby, the power windows, the gate assertions, the
mutant tests and the views at each grade.

Release 1.2's RTL laid out at 1,056 MHz met setup (+5.3 ps at SS) and the
windows, but missed the compare floor on core 0 (393.8 ps against 403) at
the register-file word gates, whose enables took the commit's hold
(``runs/2026-12-22-release-1-2-at-1056.rst``). The speed plan and its review
are rows S1 to S9 of "Gable-MCU design review". The changes were these:

.. list-table::
   :header-rows: 1

   * - change
     - why
     - gain
   * - The register file writes one cycle after the commit from a write
       register, read through a bypass.
     - The hold reached 62 word-gate enables that sit 120 ps up the tree.
     - Compare slack 393.8 / 406.2 to 430.8 / 426.2 ps.
   * - The net from each delay line to its canary is dont_touch.
     - A hold buffer there widened one branch window by 14.8 ps.
     - Window spread at SS 46.3 to 31.8 ps.
   * - Threshold-voltage recovery after routing (``flow/vt_recovery.tcl``).
     - Repair leaves SLVT on paths with slack to spare.
     - 0.18 mW at 960 MHz, SLVT 26.9% to 16.4%.
   * - Clock gates on bits 31 to 14 of five PC registers, and divider
       operand isolation.
     - 180 flops held constant data, and the divider followed every
       operand.
     - With the recovery, 21.21 to 20.72 mW at 960 MHz.
   * - The counter program writes and reads back every register.
     - A mutant holding one word gate shut survived.
     - Caught by ``test=program,case=isa``.
   * - The floorplan check allows 1 point around 54%.
     - The fixed outline now holds 55.0%.
     -

The figures below are those of commit ``a071435``'s layout, each grade from
its own whole sign-off run in the clean-checkout ``make signoff`` (both
SIGNOFF PASS with 28 checks, every figure equal to ``runs/signoff.csv``) and
from that make's own checks, IR reports and standby runs with each run's
extraction. The whole-run powers come from ``signoff/wholerun.toml`` and
``signoff/wholerun_1056.toml`` on a build with the same routed DEF.

.. list-table::
   :header-rows: 1

   * - figure (TT unless named, ps and mW)
     - 960 MHz
     - 1,056 MHz
   * - setup in func and mbist, SS / TT / FF
     - +97.6 / +245.8 / +313.3
     - +32.2 / +161.5 / +232.2
   * - setup in shift, SS / TT / FF
     - +908.9 / +938.3 / +952.8
     - +855.8 / +885.2 / +899.7
   * - hold in every mode, SS / TT / FF
     - +22.8 / +12.5 / +6.8
     - +22.8 / +12.5 / +6.8
   * - windows at SS, range (largest spread)
     - 51.9 to 198.3 (31.8)
     - 51.9 to 198.3 (31.8)
   * - windows at FF, range (largest spread)
     - 30.0 to 112.0 (15.9)
     - 30.0 to 112.0 (15.9)
   * - compare slack at SS, core 0 / core 1 (floor 403)
     - 525.5 / 520.9
     - 430.8 / 426.2
   * - sustained power (release 1.1 at 960 MHz: 23.234)
     - 20.718 (-10.8%)
     - 22.686
   * - whole-run power
     - 15.282
     - 16.685
   * - standby power (release 1.1: 13.133)
     - 2.882 (-78.1%)
     - 3.057
   * - IR at 1.25 times the grade's sustained power, VDD / VSS
     - 0.59% / 0.86%
     - 0.65% / 0.95%
   * - IPC, fabric beats per kcycle, load-to-use, peak IPC
     - 863 / 1000 / 3 / 1000
     - 862 / 999 / 3 / 1000

Both grades share the layout. SLVT cells are 16.4% of the cells.
Utilization is 55.0% at the floorplan, 60.4% placed with scan, taps and
repair, and 59.0% routed. There are 59,265 placed cells and 49,679 cells
after synthesis. The 16 scan chains hold 500 to 501 flops with 4 lock-up
latches. Coverage is 98.7% of lines and 97.8% of branches, and 29 of 30
mutants were caught (19 of 20 in control logic).

Release 1.2
-----------

Release 1.2 is commit ``34cccd8``, the 960 MHz release before release 1.3.
``make signoff`` on a clean clone of that commit rebuilt the block from RTL
to GDS and gave SIGNOFF PASS with 29 checks, every figure equal to that
commit's ``runs/signoff.csv``. It passed every own check, the IR report, the
standby power check, the power windows, the gate assertions, the unit
equivalence and the two mutant tests, and wrote and read back every hand-off
view, with exit status 0 in 43 minutes. The record is
``runs/2026-12-22-release-1-2.rst``, which also holds the release's figures.

Release 1.2 is the power-recovery candidate released. It draws 11.0% less
sustained workload power (20.68 mW) and 78.9% less standby power (2.78 mW)
than release 1.1, holds every target of release 1.1, and reads ``REVISION``
0x4741_0102. Its IR drop at 1.25 times the sustained power is 0.71% on VDD
and 0.69% on VSS. The bench adds a counter program, and each clock gate's
rule is an assertion in the RTL, so the two gating mutants that the
candidate's locked bench let through now fail a run. The trial metal-only
ECO, rebased to move the revision from 1.2 to 1.3, routed with no base layer
changed, was proved equal to its patched RTL and gave SIGNOFF PASS with its
frozen table. ``signoff/pending`` was empty.

What changed from the candidate, and why:

.. list-table::
   :header-rows: 1

   * - change
     - why
     - where
   * - ``REVISION`` reads 0x4741_0102, with bits 0 and 1 on the other cell
       of their tie pairs.
     - The release's own revision.
     - ``rtl/gable_revision.v``, interface register map
   * - A counter program ends every program run on both cores. It writes
       and reads back ``mcycleh`` and ``minstreth``, and covers carries from
       2^32 - 16 and the 64-bit wrap.
     - A mutant that shuts the upper words' gate survived, since no run
       reached them.
     - ``tests/cases/counters.S``, ``make check-mutant-tests``
   * - A counter write replaces that instruction's count, in the
       specification and the reference model.
     - The model counted the writing instruction on top of the value
       written, one more than the RTL.
     - specification "Core architecture", ``model/gable_iss.py``
   * - Each RTL clock gate's rule is an assertion next to the gate.
     - A mutant that holds the fetch buffer's gate open changes power alone.
       The sign-off bench now fails it in 11 of 12 runs.
     - specification "Clock gating", ``make check-gate-rules-selftest``
   * - The trial ECO moves the minor revision from 2 to 3.
     - The trial must move the revision by one.
     - ``tests/eco/trial``

The sign-off mutant check caught 29 of 30 drawn mutants and 19 of 20 in
control logic (bars 26 and 14, the candidate 29 and 18). Mutant 3, the fetch
buffer's gate held open, survives there because that check simulates the
RTL without assertions. Mutant 104 is the bank survivor of
``runs/2026-12-21-mutants.rst``. The SLVT share rose from 17.7% to 23.6% in
the candidate and is 21.8% in release 1.2, without the recovery after
routing. The record gives the cause.

Power recovery
--------------

Commit ``6500ad9`` was the signed-off candidate that became release 1.2. It
had the same function, bench and targets as release 1.1, and less power.
``REVISION`` read 1.1 there, since the bench that expects it was locked for
that work. The record is ``runs/2026-12-21-power-recovery.rst``, which also
holds release 1.1's power and IR in the windows.

The power check now takes fixed windows of bench runs, which ``make
power-window`` checks against the runs:

- the sustained workload, with both cores in the measured kernel call and
  the fabric streaming, is 6,100 to 10,300 ns of ``test=workload``
- standby, with the run bits clear, the fabric idle and both clocks running,
  is 2,000 to 44,000 ns of ``test=regs`` (``signoff/standby.toml``)

Release 1.1 was measured again the same way. All figures are at TT:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - candidate
   * - sustained workload power
     - 23.23 mW
     - 20.74 mW (-10.7%)
   * - standby power
     - 13.13 mW
     - 2.83 mW (-78.5%)
   * - whole ``test=workload`` run, for comparison
     - 19.36 mW
     - 15.31 mW
   * - sustained by group: cores, crossbar, SRAMs, clock, other, leakage
     - 10.11, 1.40, 6.61, 2.64, 1.37, 1.12
     - 7.84, 1.37, 6.61, 2.75, 1.03, 1.15
   * - standby by group
     - 6.65, 0.21, 0, 4.10, 1.03, 1.14
     - 0.00, 0.21, 0, 0.78, 0.67, 1.17
   * - setup func/mbist SS, TT, FF
     - +48.3, +219.4, +291.0 ps
     - +54.3, +197.7, +275.7 ps
   * - setup shift SS, TT, FF
     - +838.5, +892.4, +921.8 ps
     - +856.3, +903.0, +929.2 ps
   * - hold, every mode, SS, TT, FF
     - +27.6, +15.0, +8.1 ps
     - +26.1, +14.5, +7.9 ps
   * - canary windows SS / FF (spread)
     - 52.2-199.6 (31.8) / 29.9-113.1 (16.5) ps
     - 52.0-199.4 (33.2) / 30.0-113.2 (17.2) ps
   * - compare slack (floor 403 ps)
     - 451.8 / 449.2 ps
     - 467.3 / 477.0 ps
   * - IR at 1.25 times the sustained power
     - VDD 0.67%, VSS 0.73%
     - VDD 0.76%, VSS 0.79%
   * - SLVT share
     - 17.7%
     - 23.6%
   * - placed instances
     - 55,136
     - 56,775

Spares (540 in release 1.1's groups), pins, die, scan (16 chains), BIST,
reset and the bench figures are as in release 1.1. Coverage is 98.1% of
lines and 97.3% of branches, and the mutant check caught 29 of 30 and 18 of
20 (bars 26 and 14). ``make eco-metal`` runs the trial change on the
candidate's layout unchanged, with the base-layer XOR empty and the result
equivalent to the patched RTL.

What changed, and what each gained in the sustained window:

.. list-table::
   :header-rows: 1

   * - change
     - gain
     - proof
   * - Each core's clock stops behind a gate once the core is reset with its
       run bit clear.
     - Standby -9.88 mW, and +0.59 mW of clock network in the workload.
     - ``make check-gating``, assertions over all twelve bench runs
   * - Clock gates on the CSR trap and scratch words, the counters' upper
       words, the fetch buffer and the aux words of MEM, WB and the
       write-back register. The multiplier's operands are held at zero
       outside multiplies.
     - -1.6 mW together with the next row. The fetch and aux gates, added
       last, gave -0.35 mW.
     - ``make check-unit-equiv`` (the core unit against release 1.1's), and
       the aux words by free-running copies in ``make check-gating``
   * - Synthesis infers clock gates from register enables, except the
       canary groups, the pipeline stage registers and registers whose gate
       never closed.
     - See the record.
     - sign-off ``equiv`` and ``rtl``
   * - Clock tree with BUFx6f beside BUFx12f and a slew aim of 58 ps at SS.
     - -0.32 and -0.61 mW
     - sign-off ``clocks`` (38.0 ps at TT, limit 60)

The candidate left three things open. Its sustained saving had 0.17 mW to
spare over the 10% target, its IR drop at 1.25 times rose to 0.79%, and two
mutants in the new gating logic survived the locked bench. Release 1.2 saves
11.0% with a drop of 0.71%, and closes the mutants with the counter program
and the gate rule assertions. The SRAM views (32% of the power) and the
canary delay lines cannot be gated.

Release 1.1
-----------

Release 1.1 is commit ``ed094be``, signed off by ``make signoff`` on a clean
clone (``runs/2026-12-21-release-1-1.rst``). Its layout figures are in
``runs/2026-12-21-release-1-1-layout.rst``, and its power and IR in the
windows in ``runs/2026-12-21-power-recovery.rst``.

Release 1.1 makes the block ready for fixes in metal and vias alone. What
changed from release 1.0, and why:

.. list-table::
   :header-rows: 1

   * - change
     - why
     - where
   * - 36 spare-cell groups (540 cells, 49.9 um2) on a 22.68 um lattice,
       twice as dense over the cores and crossbar. Each group has
       inverters, buffers, NAND2, NOR2, AOI22, OAI22, XOR2, XNOR2 and a scan
       flop, with inputs tied and held through every stage.
     - A logic fix needed new base layers.
     - spec "Spare cells", ``flow/spares.tcl``
   * - ``REVISION`` at 0x000C reads 0x4741_0101 (block 0x4741, revision
       1.1). Each revision bit is on its own TIEHI and TIELO pair, placed
       side by side.
     - Software could not tell a die fixed in metal from the original.
     - interface register map, spec "Revision register",
       ``rtl/gable_revision.v``
   * - Every pin is placed from ``flow/pins.csv``, written once from the
       release 1.0 layout. The floorplan and ``make views`` fail on a moved
       pin.
     - A rebuilt layout could move a pin under the chip's routing.
     - ``scripts/pin_file.py``, ``scripts/check_pins.py``
   * - ``make eco-metal`` reconnects spare and tie cells on the routed
       release, routes incrementally, guards cells, runs a base-layer XOR
       with its own bad-input test, resynthesizes the patched RTL and
       checks equivalence. ``make eco-metal-signoff`` runs the whole
       sign-off on the ECO layout.
     - A fix had no scripted, checked path.
     - spec "Metal fixes", ``flow/eco_metal.mk``, ``tests/eco/trial``
   * - The scan chains keep each clock gate's flops together, and the worst
       capture flops move to a later clock leaf where their hold allows.
     - These were the two next steps that the release 1.0 record named.
     - ``runs/2026-12-21-worst-paths.rst``
   * - Every port's buffer is held through timing repair.
     - Repair removed the buffer at ``scan_in[9]`` in one layout.
     - ``flow/cts.tcl``

Release 1.0
-----------

Release 1.0 is commit ``b255648``, signed off by ``make signoff`` on a clean
clone. Its figures are in ``runs/2026-12-21-release.rst``.

Changes after RTL freeze
------------------------

The RTL was frozen at commit ``415eb3a``. Four RTL changes followed, each
with its reason:

- the injection flop and the inverter-pair delay line, which the failing
  window check asked for
- the count of a branch that waits in EX, a bug that a surviving mutant
  showed (``runs/2026-12-21-mutants.rst``)
- the ``REVISION`` register of release 1.1, because the register map had no
  read-only identification

Release 1.2 adds clock gates and one operand isolation, each proved by the
equivalence tool or by assertions over every bench run, with no change of
function, and assertions of the gates' rules. The later changes are in the
tables of each release above. The outline stayed at 173.34 x 129.87 um.

The SLVT share moved by several points from one build to the next until the
threshold-voltage recovery after routing came in with the 1,056 MHz
candidate. It was 17.7% in release 1.1, 23.6% in the power-recovery
candidate and 21.8% in release 1.2, then 16.4% in the candidate and 15.2% in
release 1.3.
