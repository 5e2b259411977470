# Gable-MCU

Gable-MCU is the wearable sensor hub's microcontroller cluster: two in-order
RV32IMC cores with timing-error prediction on their deep paths, sharing 16 KB
of SRAM in eight banks behind a crossbar, with a 64-bit fabric port, a
register port and a regulator port on an always-on clock. It is hardened flat
in ASAP7 at 960 MHz with eight `fakeram_256x64` macros, on a power grid fed
from the package bumps. The same layout is signed off at 1,056 MHz as a
faster grade, binned at test.

<img src="doc/layout.png" width="420" alt="routed layout">

The picture is the released layout of release 1.3, drawn from its final DEF
with the signal wiring on M2 to M7: the eight SRAM banks stand in two rows of
four across the west and centre, the cores' logic fills the space around and
east of them, the fabric pins sit on the west edge and the other pins on the
north and south edges, and the keep-out in the southeast corner is empty.

## Status

**Signed off: release 1.3, the commit titled "RELEASE 1.3", at both grades.** One layout
carries both: `signoff/gable_mcu.toml` at 960 MHz and
`signoff/gable_mcu_1056.toml` at 1,056 MHz (clk_core at 946.9 ps, with
`FRAME` at 22,000). Both whole sign-off runs with `--record` on the layout
that `make final` built from commit `fa3ce3c`, which has the same sources,
gave **SIGNOFF PASS** (28 checks each). Every own check, IR report,
standby run, power window and gate assertion run passed at both grades, and
the mutant tests and view read-back at 960 MHz; the views and mutant tests at
1,056 MHz and the unit equivalence run again in the clean-clone `make
signoff`
([runs/2026-12-22-release-1-3.rst](runs/2026-12-22-release-1-3.rst)).
`make signoff` on a clean clone of that commit rebuilt the same routed DEF, gave SIGNOFF PASS under both configurations with every figure equal to `runs/signoff.csv`, and passed every own check, IR report, standby run, power window, gate assertion run, mutant test and view read-back at both grades and the unit equivalence, with exit status 0 in 189 minutes. Release 1.3 fixes two flow-script faults of
the candidate, reads `REVISION` 0x4741_0103, repairs the markers that the
router leaves, and rebases the metal-only ECO trial to 1.3 to 1.4; see
"Release 1.3" below.

Open, each with its reason in "Open items" of
[doc/integration.rst](doc/integration.rst): the sequential proof of the
register-file write register, which ended INCONCLUSIVE, so that register
rests on the bench and the sign-off equivalence of the whole block; the
fetch-gate mutant, which survives the sign-off mutant check because that
check simulates the RTL without the gate-rule assertions (the sign-off bench
fails it); standby measured with register-port traffic in the window; the
13 canary taps left over 50 ps of slew, each under the 40 ps slack margin
that pays for a buffer; and the kit-limited items (typical-only SRAM
abstract, the package's share of the drop, electromigration and dynamic
drop, the compare floor's time constant at SS alone, the assumed 16 um bump
pad, the monitor supply coupling, and spare flops outside scan).

**Earlier: the 1,056 MHz candidate, commit `a071435`**, one layout signed
off under both configurations: `signoff/gable_mcu.toml` at 960 MHz and
`signoff/gable_mcu_1056.toml` at 1,056 MHz (clk_core at 946.9 ps, 22,000
times the 48 kHz frame rate). Both whole runs with `--record` on that
layout gave **SIGNOFF PASS** (28 checks each), and the sustained power at
960 MHz is 20.72 mW, 10.8% below release 1.1. `make signoff` on a clean
clone of that commit rebuilt the same routed DEF, gave SIGNOFF PASS under
both configurations with every figure as recorded, passed every own check,
IR report, standby check, power window, gate assertion run, mutant test and
view read-back at both grades and the unit equivalence, with exit status 0
in 97 minutes. It is not a release: its
revision read 1.2. See "1,056 MHz candidate" below and
[runs/2026-12-22-speed-grade-candidate.rst](runs/2026-12-22-speed-grade-candidate.rst).
Release 1.3 released it with a new revision and took up what it left open.

**Release 1.2, commit `34cccd8`**, the 960 MHz release before. `make signoff` on a clean
clone of that commit rebuilt the block from RTL to GDS, gave **SIGNOFF PASS**
(29 checks, every figure equal to that commit's `runs/signoff.csv`),
passed every own check, the IR report, the standby power check, the power
windows, the gate assertions, the unit equivalence and the two mutant tests,
and wrote and read back every hand-off view, with exit status 0 in 43
minutes ([runs/2026-12-22-release-1-2.rst](runs/2026-12-22-release-1-2.rst)).

Release 1.2 is the power-recovery candidate released: 11.0% less sustained
workload power (20.68 mW) and 78.9% less standby power (2.78 mW) than
release 1.1, every target of release 1.1 held, and `REVISION` reading
0x4741_0102. The bench adds a counter program, and each clock gate's rule is
an assertion in the RTL, so that the two gating mutants that the
candidate's locked bench let through now fail a run. The trial metal-only
ECO, rebased to move the revision from 1.2 to 1.3, routed with no base layer
changed, was proved equal to its patched RTL and gave SIGNOFF PASS with its
frozen table. [signoff/pending](signoff/pending) is empty.

**Earlier releases: release 1.1, commit `ed094be`, and release 1.0, commit
`b255648`**, each signed off by `make signoff` on a clean clone
([runs/2026-12-21-release-1-1.rst](runs/2026-12-21-release-1-1.rst),
[runs/2026-12-21-release.rst](runs/2026-12-21-release.rst)).

**RTL freeze: commit `415eb3a`.** Four RTL changes followed, each with its
reason: the injection flop and the inverter-pair delay line, which the
failing window check asked for, the count of a branch that waits in EX, a
bug that a surviving mutant showed
([runs/2026-12-21-mutants.rst](runs/2026-12-21-mutants.rst)), and the
`REVISION` register of release 1.1, because the register map had no
read-only identification. Release 1.2 adds clock gates and one operand
isolation, each proved by the equivalence tool or by assertions over every
bench run, with no change of function, and assertions of the gates' rules.
The outline stayed at 173.34 x 129.87 um.

Every figure through the macros (crossbar timing, SRAM power, IR drop) is
an estimate, because the SRAM is the platform's abstract with a
typical-only view. The SLVT share, which moved by several points from one
build to the next before the threshold-voltage recovery after routing, was
16.4% in the candidate and is 15.2% in release 1.3.

## Release 1.3

Release 1.3 is the 1,056 MHz candidate released at both grades. What changed
from the candidate, and why:

| change | why | gain |
|---|---|---|
| a canary tap gets a buffer only where its main flop keeps 40 ps of slack at SS (`flow/canary.tcl`) | the slack was scaled by 1e12 although the timer gives ps, so every weak tap was buffered | 12 buffered taps at global route in place of 40; `make check-canary-taps` passes, and its copy with the old scaling fails |
| the list of registers kept without an inferred clock gate names `restart_pc_low_q` (`tools/synth.tcl`), and synthesis stops on a pattern that names no register | the list named `restart_pc_q`, which no longer exists, so the restart PC's lower bits were gated | measured at 960 MHz: the gates' enables never fell, and the 28 registers drew 61.7 uW with gates against 40.8 uW with the multiplexer |
| `REVISION` reads 0x4741_0103 | the release's own revision | `test=regs`, gate simulation |
| the route stage repairs what the router leaves (`flow/route_repair.tcl`) | six end-of-line markers on M2 between abutting OAI31xp67 cells, which no reroute cleared | two cells moved 0.108 um, 0 markers |
| the ECO trial is rebased to 1.3 to 1.4 and gates `irq_level` before the new register | gating after the register missed the output budget at 1,056 MHz by 121.6 ps in the flow's timer | see the table below |

Figures of the release layout, each grade from its own whole sign-off run
with `--record` (both SIGNOFF PASS, 28 checks, figures in
[runs/signoff.csv](runs/signoff.csv)) and from the own checks, IR report,
standby run and whole-run power check with that run's extraction
([runs/2026-12-22-release-1-3.rst](runs/2026-12-22-release-1-3.rst)).

| figure (TT unless named; ps and mW) | 960 MHz | 1,056 MHz | run |
|---|---|---|---|
| setup in func and mbist, SS / TT / FF | +101.6 / +255.3 / +315.8 | +39.4 / +172.9 / +240.3 | sign-off `slack` |
| setup in shift, SS / TT / FF | +869.9 / +911.0 / +934.7 | +816.8 / +857.9 / +881.6 | sign-off `slack` |
| hold in every mode, SS / TT / FF | +18.0 / +12.6 / +8.2 | +18.0 / +12.6 / +8.2 | sign-off `slack` |
| windows at SS, range (largest spread, limit 40) | 52.1 to 200.8 (32.3) | 52.1 to 200.8 (32.3) | `make check-window` |
| windows at FF, range (largest spread) | 30.0 to 113.6 (16.6) | 30.0 to 113.6 (16.6) | `make check-window` |
| compare slack at SS, core 0 / core 1 (floor 403) | 531.0 / 525.2 | 436.3 / 430.5 | `make check-compare` |
| sustained power (bar 20.91 at 960 MHz) | 20.606 | 22.564 | sign-off `power` |
| whole-run power | 15.21 | 16.607 | `signoff/wholerun*.toml` |
| standby power (bar 7.880) | 2.843 (-78.4%) | 3.014 (-77.1%) | `make standby` |
| IR at 1.25 times the grade's sustained power, VDD / VSS (limit 3%) | 0.74% / 1.05% | 0.81% / 1.15% | `make ir-report` |
| IPC, fabric beats per kcycle, load-to-use, peak IPC | 863 / 1000 / 3 / 1000 | 862 / 999 / 3 / 1000 | bench, sign-off `goals` |

Both grades share the layout: SLVT 15.2% of the cells; utilization 54.8%
at the floorplan, 60.2% placed with scan, taps and repair, and 58.7% routed;
58,411 placed cells and 8 macros, 49,225 cells after synthesis; 16 scan
chains of 500 to 501 flops with 4 lock-up latches; coverage 98.7% of lines
and 97.8% of branches; 29 of 30 mutants and 19 of 20 in control logic
caught (bars 26 and 14).

Canary taps upsized, buffered and left over 50 ps of slew, before the fix
(the candidate) and after it:

| stage | candidate | release 1.3 |
|---|---|---|
| placement | 37 / 40 / 9 | 67 / 14 / 13 |
| clock tree | 6 / 10 / 10 | 17 / 4 / 19 |
| global route | 47 / 40 / 4 | 70 / 12 / 13 |

The 13 taps left over the limit at global route each have under 40 ps of
slack at SS, so a buffer there would cost the main path more than the tap
gains. Each is listed in the route log with its slew (58 to 112 ps), slack
and driver, and the windows keep 7.7 ps of spread to spare at SS.

The metal-only ECO trial moves the revision from 1.3 to 1.4 and gives
`irq_out` one more register, which takes `irq_level & ~mbist_busy`. On the
release layout it reconnects 22 pins of spare and tie cells and routes 20
nets with 0 router violations, leaves all 18 base layers equal to the
release's (the XOR fails on the copy with one cell moved by a site), and is
proved equal to its patched RTL. The flow's timer reads +22.1 ps of setup at
SS at 1,056 MHz on it, as on the release. Its whole sign-off with the
frozen table (`make eco-metal-signoff`) gave **SIGNOFF PASS** with 30
checks at each grade (setup at SS +39.4 ps and 22.57 mW at 1,056 MHz,
+101.6 ps and 20.61 mW at 960 MHz), with the canary window and compare checks passing at both. The
first whole runs passed every check but `rtl`, which paired the old output
flop, now `irq_level`, with the new last stage by name; the trial's
configurations list those two registers as retimed, with the equivalence
tool's proof in `make eco-metal` as the reason.

## 1,056 MHz candidate

<img src="doc/layout-speed-grade.png" width="420" alt="routed layout of the 1,056 MHz candidate">

The faster grade is the same part binned at test, so one layout carries both.
Synthesis and layout take the 1,056 MHz constraints, and each grade has its
own mode files (`constraints/*_1056.sdc`), design file (`design_1056.json`),
limits, sign-off, standby and whole-run configurations, power windows and
own checks. `make signoff` builds the layout once and runs both grades'
sign-off side by side, then every own check, the IR report, standby, the
power windows, the gate assertions, the mutant tests and the views at each
grade.

Release 1.2's RTL laid out at 1,056 MHz met setup (+5.3 ps at SS) and the
windows but missed the compare floor on core 0 (393.8 ps against 403) at the
register-file word gates, whose enables took the commit's hold
([runs/2026-12-22-release-1-2-at-1056.rst](runs/2026-12-22-release-1-2-at-1056.rst)).
The changes, with the speed plan and its review in rows S1 to S9 of
[doc/design_review.rst](doc/design_review.rst):

| change | why | gain |
|---|---|---|
| the register file writes one cycle after the commit from a write register, read through a bypass | the hold reached 62 word-gate enables that sit 120 ps up the tree | compare 393.8 / 406.2 to 430.8 / 426.2 ps |
| the net from each delay line to its canary is dont_touch | a hold buffer there widened one branch window by 14.8 ps | window spread at SS 46.3 to 31.8 ps |
| threshold-voltage recovery after routing (`flow/vt_recovery.tcl`) | repair leaves SLVT on paths with slack to spare | 0.18 mW at 960 MHz; SLVT 26.9% to 16.4% |
| clock gates on bits 31 to 14 of five PC registers, divider operand isolation | 180 flops held constant data; the divider followed every operand | with the recovery, 21.21 to 20.72 mW at 960 MHz |
| the counter program writes and reads back every register | a mutant holding one word gate shut survived | caught by `test=program,case=isa` |
| the floorplan check allows 1 point around 54% | the fixed outline now holds 55.0% | |

Figures of commit `a071435`'s layout, each grade from its own whole sign-off
run in the clean-checkout `make signoff` (both SIGNOFF PASS, 28 checks, every
figure equal to [runs/signoff.csv](runs/signoff.csv)) and from that make's own
checks, IR reports and standby runs with each run's extraction. The
whole-run powers come from `signoff/wholerun.toml` and
`signoff/wholerun_1056.toml` on a build with the same routed DEF.

| figure (TT unless named; ps and mW) | 960 MHz | 1,056 MHz |
|---|---|---|
| setup in func and mbist, SS / TT / FF | +97.6 / +245.8 / +313.3 | +32.2 / +161.5 / +232.2 |
| setup in shift, SS / TT / FF | +908.9 / +938.3 / +952.8 | +855.8 / +885.2 / +899.7 |
| hold in every mode, SS / TT / FF | +22.8 / +12.5 / +6.8 | +22.8 / +12.5 / +6.8 |
| windows at SS, range (largest spread) | 51.9 to 198.3 (31.8) | 51.9 to 198.3 (31.8) |
| windows at FF, range (largest spread) | 30.0 to 112.0 (15.9) | 30.0 to 112.0 (15.9) |
| compare slack at SS, core 0 / core 1 (floor 403) | 525.5 / 520.9 | 430.8 / 426.2 |
| sustained power (release 1.1 at 960 MHz: 23.234) | 20.718 (-10.8%) | 22.686 |
| whole-run power | 15.282 | 16.685 |
| standby power (release 1.1: 13.133) | 2.882 (-78.1%) | 3.057 |
| IR at 1.25 times the grade's sustained power, VDD / VSS | 0.59% / 0.86% | 0.65% / 0.95% |
| IPC, fabric beats per kcycle, load-to-use, peak IPC | 863 / 1000 / 3 / 1000 | 862 / 999 / 3 / 1000 |

Both grades share the layout: SLVT 16.4% of the cells, utilization 55.0%
at the floorplan, 60.4% placed with scan, taps and repair and 59.0% routed,
59,265 placed cells and 49,679 cells after synthesis, 16
scan chains of 500 to 501 flops with 4 lock-up latches, coverage
98.7% of lines and 97.8% of branches, and 29 of 30 mutants caught
(19 of 20 in control logic).

## Release 1.2

Release 1.2 turns the power-recovery candidate (commit `6500ad9`, "Power
recovery" below) into a release. What changed from the candidate, and why:

| change | why | where |
|---|---|---|
| `REVISION` reads 0x4741_0102: bits 0 and 1 on the other cell of their tie pairs | the release's own revision | `rtl/gable_revision.v`, interface register map |
| a counter program ends every program run on both cores: `mcycleh` and `minstreth` written and read back, carries from 2^32 - 16 and the 64-bit wrap | a mutant that shuts the upper words' gate survived, since no run reached them | `tests/cases/counters.S`, `make check-mutant-tests` |
| a counter write replaces that instruction's count, in the specification and the reference model | the model counted the writing instruction on top of the value written, one more than the RTL | specification "Core architecture", `model/gable_iss.py` |
| each RTL clock gate's rule is an assertion next to the gate | a mutant that holds the fetch buffer's gate open changes power alone; the sign-off bench now fails it in 11 of 12 runs | specification "Clock gating", `make check-gate-rules-selftest` |
| the trial ECO moves the minor revision from 2 to 3 | the trial must move the revision by one | `tests/eco/trial` |

The sign-off mutant check caught 29 of 30 drawn mutants and 19 of 20 in
control logic (bars 26 and 14; the candidate 29 and 18). Mutant 3, the
fetch buffer's gate held open, survives there because that check simulates
the RTL without assertions, and mutant 104 is the bank survivor of
[runs/2026-12-21-mutants.rst](runs/2026-12-21-mutants.rst). The SLVT share
rose from 17.7% to 23.6% in the candidate and is 21.8% in release 1.2; the
record gives the cause.

## Release 1.1

Release 1.1 makes the block ready for fixes in metal and vias alone. What
changed from release 1.0, and why:

| change | why | where |
|---|---|---|
| 36 spare-cell groups (540 cells, 49.9 um2) on a 22.68 um lattice, twice as dense over the cores and crossbar, each with inverters, buffers, NAND2, NOR2, AOI22, OAI22, XOR2, XNOR2 and a scan flop, inputs tied and held through every stage | a logic fix needed new base layers | spec "Spare cells", `flow/spares.tcl` |
| `REVISION` at 0x000C, reading 0x4741_0101 (block 0x4741, revision 1.1), each revision bit on its own TIEHI and TIELO pair placed side by side | software could not tell a die fixed in metal from the original | interface register map, spec "Revision register", `rtl/gable_revision.v` |
| every pin placed from `flow/pins.csv`, written once from the release 1.0 layout; the floorplan and `make views` fail on a moved pin | a rebuilt layout could move a pin under the chip's routing | `scripts/pin_file.py`, `scripts/check_pins.py` |
| `make eco-metal`: reconnection of spare and tie cells on the routed release, incremental routing, a cell guard, a base-layer XOR with its own bad-input test, resynthesis of the patched RTL and equivalence; `make eco-metal-signoff` runs the whole sign-off on the ECO layout | a fix had no scripted, checked path | spec "Metal fixes", `flow/eco_metal.mk`, `tests/eco/trial` |
| the scan chains keep each clock gate's flops together, and the worst capture flops move to a later clock leaf where their hold allows | the two next steps that the release 1.0 record named | [runs/2026-12-21-worst-paths.rst](runs/2026-12-21-worst-paths.rst) |
| every port's buffer is held through timing repair | repair removed the buffer at `scan_in[9]` in one layout | `flow/cts.tcl` |

Release 1.1 is commit `ed094be` and release 1.0 is commit `b255648`. Each
release contains the RTL, testbench,
constraints, layout flow and sign-off configuration from which `make
signoff` rebuilds the routed, signed-off block, and `make views` builds the
hand-off views (routed database, GDS with fill, LEF abstract, Liberty at SS,
TT and FF, netlists with and without physical cells, SPEF at each corner and
the SDC of each mode) into `build/views/`. It contains no built view, GDS,
netlist or SPEF, and no real SRAM: the chip must merge the real macro's
layout and run its own sign-off with the macro's views. The bump and grid
plan is [doc/grid.rst](doc/grid.rst), the pins are in
[doc/pins.rst](doc/pins.rst), and [doc/integration.rst](doc/integration.rst)
has what the chip must provide and what is open.

## Power recovery

Commit `6500ad9` was the signed-off candidate that became release 1.2. It
had the same function, bench and targets as release 1.1, and less power.
`REVISION` read 1.1 there, since the bench that expects it was locked for
that work. The record is
[runs/2026-12-21-power-recovery.rst](runs/2026-12-21-power-recovery.rst).

The power check now takes fixed windows of bench runs, checked against the
runs by `make power-window`: the sustained workload (both cores in the
measured kernel call, fabric streaming: 6,100 to 10,300 ns of
`test=workload`) and standby (run bits clear, fabric idle, both clocks
running: 2,000 to 44,000 ns of `test=regs`, `signoff/standby.toml`).
Release 1.1 was measured again the same way. All figures at TT:

| figure | release 1.1 | candidate |
|---|---|---|
| sustained workload power | 23.23 mW | **20.74 mW (-10.7%)** |
| standby power | 13.13 mW | **2.83 mW (-78.5%)** |
| whole `test=workload` run, for comparison | 19.36 mW | 15.31 mW |
| sustained by group: cores, crossbar, SRAMs, clock, other, leakage | 10.11, 1.40, 6.61, 2.64, 1.37, 1.12 | 7.84, 1.37, 6.61, 2.75, 1.03, 1.15 |
| standby by group | 6.65, 0.21, 0, 4.10, 1.03, 1.14 | 0.00, 0.21, 0, 0.78, 0.67, 1.17 |
| setup func/mbist SS, TT, FF | +48.3, +219.4, +291.0 ps | +54.3, +197.7, +275.7 ps |
| setup shift SS, TT, FF | +838.5, +892.4, +921.8 ps | +856.3, +903.0, +929.2 ps |
| hold, every mode, SS, TT, FF | +27.6, +15.0, +8.1 ps | +26.1, +14.5, +7.9 ps |
| canary windows SS / FF (spread) | 52.2-199.6 (31.8) / 29.9-113.1 (16.5) ps | 52.0-199.4 (33.2) / 30.0-113.2 (17.2) ps |
| compare slack (floor 403 ps) | 451.8 / 449.2 ps | 467.3 / 477.0 ps |
| IR at 1.25 times the sustained power | VDD 0.67%, VSS 0.73% | VDD 0.76%, VSS 0.79% |
| SLVT share | 17.7% | 23.6% |
| placed instances | 55,136 | 56,775 |

Spares (540 in release 1.1's groups), pins, die, scan (16 chains), BIST,
reset and the bench figures are as in release 1.1; coverage is 98.1% of
lines and 97.3% of branches, and the mutant check caught 29 of 30 and 18 of
20 (bars 26 and 14); and
`make eco-metal` runs the trial change on the candidate's layout unchanged
(base-layer XOR empty, equivalent to the patched RTL).

What changed, and what each gained in the sustained window:

| change | gain | proof |
|---|---|---|
| each core's clock stops behind a gate once the core is reset with its run bit clear | standby -9.88 mW; +0.59 mW of clock network in the workload | `make check-gating`: assertions over all twelve bench runs |
| clock gates on the CSR trap and scratch words, the counters' upper words, the fetch buffer and the aux words of MEM, WB and the write-back register; the multiplier's operands held at zero outside multiplies | with the next row -1.6 mW; the fetch and aux gates, added last, -0.35 mW | `make check-unit-equiv` (core unit against release 1.1's); the aux words by free-running copies in `make check-gating` |
| synthesis infers clock gates from register enables, except the canary groups, the pipeline stage registers and registers whose gate never closed | see the record | sign-off `equiv` and `rtl` |
| clock tree: BUFx6f beside BUFx12f, slew aim 58 ps at SS | -0.32 and -0.61 mW | sign-off `clocks` (38.0 ps at TT, limit 60) |

The candidate left open that its sustained saving had 0.17 mW to spare
over the 10% target, that its IR drop at 1.25 times rose to 0.79%, and that
two mutants in the new gating logic survived the locked bench. Release 1.2
saves 11.0% with a drop of 0.71%, and closes the mutants with the counter
program and the gate rule assertions. The SRAM views (32% of the power) and
the canary delay lines cannot be gated.

## Targets and results

Figures are release 1.3's at 960 MHz, the base grade: the whole sign-off run
with `--record` and the own checks on the layout that `make final` built
from the sources of commit `fa3ce3c`, with that run's extraction
([runs/2026-12-22-release-1-3.rst](runs/2026-12-22-release-1-3.rst)). The
1,056 MHz figures are in "Release 1.3" above. Release 1.2's are in
[runs/2026-12-22-release-1-2.rst](runs/2026-12-22-release-1-2.rst), release
1.1's in
[runs/2026-12-21-release-1-1-layout.rst](runs/2026-12-21-release-1-1-layout.rst)
and, for power and IR in the windows,
[runs/2026-12-21-power-recovery.rst](runs/2026-12-21-power-recovery.rst).
Release 1.0's are in [runs/2026-12-21-release.rst](runs/2026-12-21-release.rst).
Every IR percentage is of 0.70 V, the TT supply at which the workload's power
is taken, not of 0.63 V at SS.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C with OCV, func and mbist | met at 1.0416 ns | +101.6 ps, extracted parasitics, propagated clocks (+255.3 at TT, +315.8 at FF) | sign-off `slack` |
| setup at SS in shift, 100 MHz | met | +869.9 ps (+911.0 at TT, +934.7 at FF) | sign-off `slack` |
| hold at SS, TT and FF, every mode | met | +8.2 ps at FF, +12.6 ps at TT, +18.0 ps at SS | sign-off `slack` |
| port budgets (fabric 470 ps, register 40%, regulator 50% of clk_aon) | as the limits | pass, port skew 9.1 ps at SS on clk_core (limit 52.1) | sign-off `sdc`, `clocks` |
| clock slew at TT | at most 60 ps | 39.1 ps | sign-off `clocks` |
| static IR drop at the sustained workload's power | at most 2.4% per net | VDD 0.59% (4.13 mV), VSS 0.84% (5.88 mV), of 0.70 V | sign-off `ir` in the sustained window, `make ir-report` |
| static IR drop at 1.25 times the sustained workload's power | at most 3% | VDD 0.74% (5.17 mV) at a clock buffer beside bank 7, VSS 1.05% (7.35 mV) at a core 1 flop beside bank 2, of 0.70 V (release 1.2: VDD 0.71%, VSS 0.69%) | `make ir-report` |
| power of the sustained workload at TT (both cores in the measured kernel, fabric streaming) | 10% below release 1.1's 23.23 mW | 20.61 mW (-11.3%): cores 7.72, crossbar 1.35, SRAMs 6.61, clock 2.80, other 1.00, leakage 1.12 | sign-off `power` in the sustained window, `make ir-report` |
| standby power at TT (run bits clear, fabric idle, both clocks running) | 40% below release 1.1's 13.13 mW | 2.84 mW (-78.4%) | sign-off `power` with `signoff/standby.toml` |
| SRAM power against 2.0 mW per macro accessed every cycle | view at or above the estimate | the view gives 2.71 mW for a macro clocked every cycle; 7.64 mW in the sustained window against 5.03 mW from the estimate | `make ir-report` |
| routing, DRC, LVS | no violations | 0 violations after the route repair (the router left 6), DRC no class beyond a stock block's, LVS pass | sign-off `routing`, `drc`, `lvs` |
| signals on M1 to M7, power alone on M8 and M9 | as the limits | pass | sign-off `routing` |
| `core_ipc_milli`, workload run | at least 800 | 863 | bench `test=workload` |
| `fabric_beats_per_kcycle`, workload run | at least 950 | 1000 | bench `test=workload` |
| load-to-use without a bank conflict | at most 4 cycles | 3 | bench `test=latency`, sign-off `goals` |
| peak throughput, straight-line code | one instruction per core per cycle | 1000 per 1000 cycles | bench `test=latency`, sign-off `goals` |
| bench on RTL and both netlists | BENCH PASS | every run passes (16 of 16 items); gate simulation 24 of 24 | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 98.7% lines, 97.8% branches | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (survivors: the fetch gate held open, caught by the bench's assertions but simulated without them; the bank survivor of the mutant record) | sign-off `mutants` |
| equivalence, final netlist with synthesis and RTL | proved | pass | sign-off `equiv`, `rtl` |
| crossings | every one listed with its scheme | pass | sign-off `crossings` |
| placed instances | about 50,000 | 58,411 cells placed including clock-tree and hold buffers and 540 spares, 8 macros; 49,225 cells after synthesis | sign-off `placement`, `size` |
| utilization | 54% at the floorplan | 54.8% at the floorplan in the fixed outline, 60.2% placed with scan, taps and repair, 58.7% routed (cells, taps and macros) | `make floorplan`, sign-off `placement` |
| outline | 4:3 at 54%, die at most 22,512 um2 | die 173.34 x 129.87 um (22,512 um2), keep-out 34.7 um square | sign-off `placement`, `goals` |
| floorplan and layers: keep-out empty and blocked on M1 to M7, no supply below M8 over it, pin sides, macro pairs, chains | as the specification | pass on the floorplan DEF | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of instances | 15.2% (release 1.2, without the recovery after routing: 21.8%; the candidate, with it: 16.4%) | `make check-vt` |
| canary compare to commit hold enables at SS | the resolution floor, 403 ps for the simulated tau of 13.3 ps (200 ps before) | 531.0 ps (core 0), 525.2 ps (core 1) | `make check-compare`, `make tau` |
| canary windows at every setting, SS and FF | 0 to 250 ps, spread at most 40 ps | SS 52.1 to 200.8 ps, spread at most 32.3 ps; FF 30.0 to 113.6 ps, spread at most 16.6 ps | `make check-window` |
| canary pairs | beside the main flop, one clock leaf | at most 1.51 um apart, pair skew at most 1.0 ps at SS | layout `canary` report |
| full scan | 16 chains within one flop | 16 chains of 500 to 501 flops, 4 lock-up latches, each clock gate's flops together, spare flops off the chains; shift simulated on the final netlist | `make check-scan` |
| memory BIST on the final netlist | passes | passes, all 2,048 words zero after | `make check-bist` |
| no control output unknown after reset, four-state | none unknown | none unknown on the final netlist | `make check-reset` |
| spare cells | about 1% of the instances, spread, denser over cores and crossbar, none in the keep-out or halos | 36 groups, 540 cells (1.0%), 49.9 um2, 22.68 um pitch with 12 groups on the offset lattice; all 540 present with inputs tied at every stage | layout `spares` report |
| revision register | reads 1.3, each bit metal-programmable | `REVISION` reads 0x4741_0103 on RTL and both netlists; 32 tie cells in 16 abutting pairs (largest gap 0 um) | bench `test=regs`, sign-off `gatesim`, layout `revision` report |
| fixed pins | every pin as in release 1.0 | all 286 signal pins as in `flow/pins.csv`, none moved | `scripts/check_pins.py` in `make floorplan` and `make views` |
| metal-only ECO | base layers unchanged, equivalent, signed off | trial fix (revision 1.3 to 1.4, delayed and gated `irq_out`): 22 pins on 20 nets, 0 router violations, base-layer XOR empty on all 18 base layers and failing on the moved-cell copy, equivalent to the patched RTL, SIGNOFF PASS with `frozen` at 1,056 MHz and at 960 MHz | `make eco-metal`, `make eco-metal-signoff` |

## Using it

Required tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD and OpenSTA, Python 3, GNU make, and the team's synthesis, layout,
equivalence and simulation tools, whose versions and roles are in
[tools/README.rst](tools/README.rst). The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: the check of `design_1056.json`, `signoff run signoff/gable_mcu.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/gable_mcu_1056.toml --only lock,design,bench`, then `make ci` |
| `make ci` | synthesis, floorplan, placement, setup and hold of every mode, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan check |
| `make sim` | every testbench run in Verilator (`RUN=test=regs` for one) |
| `make synth` | synthesis at SS, with the constraint check of every mode |
| `make place` | floorplan, power grid, scan insertion and placement |
| `make model` | the Murphi models of the bank protocol and of the commit and replay pipeline (outside CI) |
| `make final` | clock tree, routing, fill and the GDS, DEF and netlist in `build/final` |
| `make checks` | the project's own checks on the final design (`CHECK_STAGE=place` for the placed one; `GRADE=1056` for the faster grade, as for every own check) |
| `make recovery` | the threshold-voltage recovery on the routed database, from which `make final` builds the views |
| `make path-classes` | setup endpoints of a saved stage sorted into the speed plan's classes (`PATH_DB`, `PATH_SPEF`, `PATH_SLACK`) |
| `make signoff` | the whole flow to GDS, the whole sign-off runs of both grades side by side, and at each grade the own checks with that run's extraction, the IR report, standby power, the power-window check, the gate assertions, the two mutant tests and the hand-off views, then the unit equivalence |
| `make standby` | the sign-off power check on the standby window (`signoff/standby.toml`, or `standby_1056.toml` with `GRADE=1056`) in `build/signoff/standby` |
| `make power-window` | the bench runs with the power monitor, and the check that each power window lies in its span |
| `make check-gating` | all twelve bench runs with the assertions of the stopped-core gates and the aux-word copies (`make check-gating-selftest` shows them failing on two bad gates) |
| `make check-mutant-tests` | the two gating mutants that the candidate's bench let through, each in a copy of the RTL, must fail `test=program,case=isa` (`make check-gate-rules-selftest` holds each other gate open in turn) |
| `make check-unit-equiv` | the core unit's RTL against release 1.1's, by the equivalence tool (`make check-unit-equiv-selftest` shows it failing on a bad gate) |
| `make ir-report` | the static drop of both nets at 1.0 and 1.25 times the workload's power, with the power by group, from the sign-off run |
| `make views` | the hand-off views of the routed block in `build/views/`, each read back by the tool that takes it |
| `make tau` | the canary flop's time constant at SS from the kit's transistor models, and the compare floor it gives (outside CI) |
| `make eco-metal` | the metal-only ECO of `tests/eco/trial` on the routed release: reconnection, routing, the base-layer XOR and its bad-input test, resynthesis of the patched RTL and equivalence, in `build/eco_metal` |
| `make eco-metal-signoff` | `make eco-metal`, then the whole sign-off run on the ECO layout (`build/signoff/eco_metal`) and the canary checks with its extraction |
| `make doc-tables` | the generated tables of the grid plan, pins and integration notes, from the routed DEF and the sign-off run |

Build outputs go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with pipeline, memory
  system, error prediction, clocks and resets, floorplan, grid and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  every pair of requests that can meet
- [doc/design_review.rst](doc/design_review.rst): the review table and the
  test or run that covers each finding
- [doc/models.rst](doc/models.rst): the Murphi models and what they found
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  with the views, the port budgets and the open items
- [doc/grid.rst](doc/grid.rst): the bump and grid plan, with the strap
  sizing and the measured drop by region
- [doc/pins.rst](doc/pins.rst): every signal pin with its layer and centre
- [doc/checks.rst](doc/checks.rst): the project's own checks and the bad
  input each was seen to fail on
- [runs/](runs/): the table of runs and a record of each run that decided
  something
- [signoff/](signoff/): the sign-off configuration, the locked limits and the
  open items
