# Gable-MCU

Gable-MCU is the wearable sensor hub's microcontroller cluster: two in-order
RV32IMC cores with timing-error prediction on their deep paths, sharing 16 KB
of SRAM in eight banks behind a crossbar, with a 64-bit fabric port, a
register port and a regulator port on an always-on clock. It is hardened flat
in ASAP7 at 960 MHz with eight `fakeram_256x64` macros, on a power grid fed
from the package bumps.

<img src="doc/layout.png" width="420" alt="routed layout">

The picture shows the routed design: the eight banks in two rows west of
centre, the cores to the east, and the empty keep-out in the southeast corner.

## Status

**Signed off: release 1.1, commit `ed094be`.** `make signoff` on a clean
clone of that commit rebuilt the block from RTL to GDS, gave **SIGNOFF PASS**
(29 checks, every figure within 2% of [runs/signoff.csv](runs/signoff.csv)),
passed every own check and the IR report, and wrote and read back every
hand-off view, with exit status 0 in 35.6 minutes
([runs/2026-12-21-release-1-1.rst](runs/2026-12-21-release-1-1.rst)). The
commits up to `fac6b6b` change only documents and run records; the
power-recovery work follows them. `runs/signoff.csv` now holds the
candidate's figures; release 1.1's are in it at `ed094be`.

Release 1.1 adds spare cells, a metal-programmable `REVISION` register and
fixed pins, and a scripted metal-only ECO flow proven on a trial fix, and
keeps every target of release 1.0. The figures below come from the layout
built by `make final` from the sources of commit `a573aa3`, which are the
release's RTL, constraints and flow
([runs/2026-12-21-release-1-1-layout.rst](runs/2026-12-21-release-1-1-layout.rst)),
and the release run reproduced them exactly. The trial ECO (minor revision
1 to 2 and a delayed, gated `irq_out`, built from spares) routed with no
base layer changed, was proved equal to its patched RTL, and gave SIGNOFF
PASS in a whole sign-off run of its own
([runs/2026-12-21-eco-trial.rst](runs/2026-12-21-eco-trial.rst)).
[signoff/pending](signoff/pending) is empty.

**Power-recovery candidate: commit `6500ad9`** (not a release). It lowers
the sustained workload's power by 10.7% and standby power by 78.5% against
release 1.1, measured the same way, and holds every target of release 1.1;
`REVISION` still reads 1.1 (0x4741_0101) until release 1.2, because the
testbench that checks it is locked for this work. See "Power recovery"
below. `make signoff` on a clean clone of that commit gave **SIGNOFF PASS**
(29 checks, every figure equal to [runs/signoff.csv](runs/signoff.csv)),
passed every own check, the IR report, the standby power check, the
power-window check, the gate assertions and the unit equivalence, and wrote
and read back every hand-off view, with exit status 0 in 37.7 minutes
([runs/2026-12-21-power-recovery.rst](runs/2026-12-21-power-recovery.rst)).
Later commits change only documents and run records.

**Signed off before: release 1.0, commit `b255648`**, by `make signoff` on
a clean clone ([runs/2026-12-21-release.rst](runs/2026-12-21-release.rst)).

**RTL freeze: commit `415eb3a`.** Four RTL changes followed, each with its
reason: the injection flop and the inverter-pair delay line, which the
failing window check asked for, the count of a branch that waits in EX, a
bug that a surviving mutant showed
([runs/2026-12-21-mutants.rst](runs/2026-12-21-mutants.rst)), and the
`REVISION` register of release 1.1, because the register map had no
read-only identification. The power-recovery candidate adds clock gates and
one operand isolation, each proved by the equivalence tool or by bound
assertions over every bench run, with no change of function. The outline
stayed at 173.34 x 129.87 um.

What is open is listed under "Open items" in
[doc/integration.rst](doc/integration.rst): the SRAM is the platform's
abstract with a typical-only view, so every figure through the macros
(crossbar timing, SRAM power, IR drop) is an estimate, and the package's
share of the drop, electromigration and dynamic drop are not analysed.
The compare floor rests on a time constant simulated at SS alone, without
mismatch or variation.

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

Commit `6500ad9` is a signed-off candidate toward release 1.2 with the same
function, bench and targets as release 1.1, and less power. `REVISION`
reads 1.1 until release 1.2, since the bench that expects it is locked for
this work. The record is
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

Open: the sustained saving has 0.17 mW to spare over the 10% target; the
SRAM views (32% of it) and the canary delay lines cannot be gated; the IR
drop at 1.25 times rose to 0.79%; and two mutants in the new gating logic
survive the locked bench (one changes power alone, one stops the counters'
upper words, which no run reaches; the unit equivalence fails on it).

## Targets and results

Figures are from the sign-off run and the own checks on the layout built
from commit `a573aa3`, with that run's extraction
([runs/2026-12-21-release-1-1-layout.rst](runs/2026-12-21-release-1-1-layout.rst)).
The power and IR rows are release 1.1's layout measured again in the power
check's windows (runs on a clone of `ed094be` with the window
configurations, [runs/2026-12-21-power-recovery.rst](runs/2026-12-21-power-recovery.rst)).
They replace the figures of the whole `test=workload` run (19.36 mW, IR
0.68% at 1.25 times), half of which was reset, image load and read-back, and
which understated the sustained power and its drop.
Release 1.0's figures are in [runs/2026-12-21-release.rst](runs/2026-12-21-release.rst).
Every IR percentage is of 0.70 V, the TT supply at which the workload's power
is taken, not of 0.63 V at SS.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C with OCV, func and mbist | met at 1.0416 ns | +48.3 ps, extracted parasitics, propagated clocks (+219.4 at TT, +291.0 at FF) | sign-off `slack` |
| setup at SS in shift, 100 MHz | met | +838.5 ps | sign-off `slack` |
| hold at SS, TT and FF, every mode | met | +8.1 ps at FF, +15.0 ps at TT, +27.6 ps at SS | sign-off `slack` |
| port budgets (fabric 470 ps, register 40%, regulator 50% of clk_aon) | as the limits | pass, port skew 10.5 ps | sign-off `sdc`, `clocks` |
| clock slew at TT | at most 60 ps | 36.9 ps | sign-off `clocks` |
| static IR drop at the sustained workload's power | at most 2.4% per net | VSS 0.59% (4.11 mV), VDD 0.54% (3.75 mV), of 0.70 V | sign-off `ir` in the sustained window, `make ir-report` |
| static IR drop at 1.25 times the sustained workload's power | at most 3% | VSS 0.73% (5.14 mV) at a clock buffer beside bank 2, VDD 0.67% (4.68 mV) beside bank 5, of 0.70 V | `make ir-report` |
| power of the sustained workload at TT (both cores in the measured kernel, fabric streaming) | estimate | 23.23 mW: cores 10.11, crossbar 1.40, SRAMs 6.61, clock 2.64, other 1.37, leakage 1.12 | sign-off `power` in the sustained window, `make ir-report` |
| standby power at TT (run bits clear, fabric idle, both clocks running) | estimate | 13.13 mW: cores 6.65, crossbar 0.21, clock 4.10, other 1.03, leakage 1.14 | sign-off `power` with `signoff/standby.toml` |
| SRAM power against 2.0 mW per macro accessed every cycle | view at or above the estimate | the view gives 2.71 mW for a macro clocked every cycle; 6.42 mW in the workload against 4.12 mW from the estimate | `make ir-report` |
| routing, DRC, LVS | no violations | 0 router violations, DRC no class beyond a stock block's, LVS pass | sign-off `routing`, `drc`, `lvs` |
| signals on M1 to M7, power alone on M8 and M9 | as the limits | pass | sign-off `routing` |
| `core_ipc_milli`, workload run | at least 800 | 863 | bench `test=workload` |
| `fabric_beats_per_kcycle`, workload run | at least 950 | 1000 | bench `test=workload` |
| load-to-use without a bank conflict | at most 4 cycles | 3 | bench `test=latency`, sign-off `goals` |
| peak throughput, straight-line code | one instruction per core per cycle | 1000 per 1000 cycles | bench `test=latency`, sign-off `goals` |
| bench on RTL and both netlists | BENCH PASS | every run passes (16 of 16 items); gate simulation 24 of 24 | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 98.1% lines, 97.2% branches | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | sign-off `mutants` |
| equivalence, final netlist with synthesis and RTL | proved | pass | sign-off `equiv`, `rtl` |
| crossings | every one listed with its scheme | pass | sign-off `crossings` |
| placed instances | about 50,000 | 55,136 cells placed including clock-tree and hold buffers and 540 spares, 8 macros; 47,257 cells after synthesis | sign-off `placement`, `size` |
| utilization | 54% at the floorplan | 54.2% at the floorplan in the fixed outline, 54.4% with the spares, 57.6% routed (cells, taps and macros) | `make floorplan`, sign-off `placement` |
| outline | 4:3 at 54%, die at most 22,512 um2 | die 173.34 x 129.87 um (22,512 um2), keep-out 34.7 um square | sign-off `placement`, `goals` |
| floorplan and layers: keep-out empty and blocked on M1 to M7, no supply below M8 over it, pin sides, macro pairs, chains | as the specification | pass on the floorplan DEF | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of instances | 17.7% | `make check-vt` |
| canary compare to commit hold enables at SS | the resolution floor, 403 ps for the simulated tau of 13.3 ps (200 ps before) | 451.8 ps (core 0), 449.2 ps (core 1) | `make check-compare`, `make tau` |
| canary windows at every setting, SS and FF | 0 to 250 ps, spread at most 40 ps | SS 52.2 to 199.6 ps, spread at most 31.8 ps; FF 29.9 to 113.1 ps, spread at most 16.5 ps | `make check-window` |
| canary pairs | beside the main flop, one clock leaf | at most 1.51 um apart, pair skew at most 1.2 ps at SS | layout `canary` report |
| full scan | 16 chains within one flop | 16 chains of 495 to 496 flops, 6 lock-up latches, each clock gate's flops together, spare flops off the chains; shift simulated on the final netlist | `make check-scan` |
| memory BIST on the final netlist | passes | passes, all 2,048 words zero after | `make check-bist` |
| no control output unknown after reset, four-state | none unknown | none unknown on the final netlist | `make check-reset` |
| spare cells | about 1% of the instances, spread, denser over cores and crossbar, none in the keep-out or halos | 36 groups, 540 cells (1.0%), 49.9 um2, 22.68 um pitch with 12 groups on the offset lattice; all 540 present with inputs tied at every stage | layout `spares` report |
| revision register | reads 1.1, each bit metal-programmable | `REVISION` reads 0x4741_0101 on RTL and both netlists; 32 tie cells in 16 abutting pairs (largest gap 0 um) | bench `test=regs`, sign-off `gatesim`, layout `revision` report |
| fixed pins | every pin as in release 1.0 | all 286 signal pins as in `flow/pins.csv`, none moved | `scripts/check_pins.py` in `make floorplan` and `make views` |
| metal-only ECO | base layers unchanged, equivalent, signed off | trial fix: base-layer XOR empty on all 18 base layers, equivalent to the patched RTL, SIGNOFF PASS with `frozen` (0 changes in base layers, placement, pins, outline, M8, M9) | `make eco-metal`, `make eco-metal-signoff` |

## Using it

Required tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD and OpenSTA, Python 3, GNU make, and the team's synthesis, layout,
equivalence and simulation tools, whose versions and roles are in
[tools/README.rst](tools/README.rst). The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: `signoff run signoff/gable_mcu.toml --only lock,design,bench,coverage,mutants`, then `make ci` |
| `make ci` | synthesis, floorplan, placement, setup and hold of every mode, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan check |
| `make sim` | every testbench run in Verilator (`RUN=test=regs` for one) |
| `make synth` | synthesis at SS, with the constraint check of every mode |
| `make place` | floorplan, power grid, scan insertion and placement |
| `make model` | the Murphi models of the bank protocol and of the commit and replay pipeline (outside CI) |
| `make final` | clock tree, routing, fill and the GDS, DEF and netlist in `build/final` |
| `make checks` | the project's own checks on the final design (`CHECK_STAGE=place` for the placed one) |
| `make signoff` | the whole flow to GDS, the whole sign-off run, the own checks with that run's extraction, the IR report, standby power, the power-window check, the gate assertions, the unit equivalence and the hand-off views |
| `make standby` | the sign-off power check on the standby window (`signoff/standby.toml`) in `build/signoff/standby` |
| `make power-window` | the bench runs with the power monitor, and the check that each power window lies in its span |
| `make check-gating` | all twelve bench runs with the assertions of the stopped-core gates and the aux-word copies (`make check-gating-selftest` shows them failing on two bad gates) |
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
