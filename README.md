# Gable-MCU

Gable-MCU is the wearable sensor hub's microcontroller cluster: two in-order
RV32IMC cores with timing-error prediction on their deep paths, sharing 16 KB
of SRAM in eight banks behind a crossbar, with a 64-bit fabric port, a
register port and a regulator port on an always-on clock. It is hardened flat
in ASAP7 at 960 MHz with eight `fakeram_256x64` macros, on a power grid fed
from the package bumps. The same layout is signed off at 1,056 MHz as a
faster grade, binned at test.

<img src="doc/layout.png" width="420" alt="routed layout of the standard outline"> <img src="doc/layout-compact.png" width="386" alt="routed layout of the compact outline">

*The routed layouts of commit `71abda6`, shown with widths in proportion to the dies: the standard outline (left) and the compact outline (right), with signal wiring on M2 to M7, the eight banks in two rows of four and the southeast keep-out empty.*

## Status

**Signed off on main: the logic fixes of commit `71abda6`.** They mend four
faults of release 1.4's logic (the design review's "Logic faults of release
1.4"): `mstatus`.MPP reads 3, the machine identity CSRs and the other
read-zero CSRs of the privileged architecture's version 1.12 read 0, a
pending interrupt is taken at most a replay late under any injection
interval, and the clk_core reset asserts on a clk_core edge so that it
reaches no SRAM input through logic. `REVISION` reads 0x4741_0105. Both
outlines were laid out again from these sources:

- the standard outline at 960 and 1,056 MHz (`signoff/gable_mcu.toml`,
  `signoff/gable_mcu_1056.toml`), routed DEF sha256 58588c43, built by
  `make signoff`;
- the compact outline at 960 MHz (`signoff/gable_mcu_compact.toml`), a die
  of 159.462 x 119.61 um, routed DEF sha256 811ca5bd, built by
  `make OUTLINE=compact signoff`.

Both makes ran side by side on clean clones of `71abda6` with an empty
HOME, no build folder and `SIGNOFF_FLAGS=--record`: both exited 0 and gave
SIGNOFF PASS at each outline and grade with 28 checks, `lock` among them,
and every own check, IR report, standby run, power window, gate assertion,
mutant test, view read-back and the unit equivalence passed
([runs/2026-12-24-logic-fixes.rst](runs/2026-12-24-logic-fixes.rst)). The
commits after it change documents, records and `runs/signoff.csv` only.

**Last release: 1.4, the commit titled "RELEASE 1.4" (`56287c0`).** It has
the four faults above. Its record is
[runs/2026-12-23-release-1-4.rst](runs/2026-12-23-release-1-4.rst), and it
and every earlier release are in [doc/releases.rst](doc/releases.rst).
[signoff/pending](signoff/pending) is empty.

Open items, each with its reason in "Open items" of
[doc/integration.rst](doc/integration.rst) (the compact outline's own in
[doc/integration_compact.rst](doc/integration_compact.rst)):

| open item | state |
|---|---|
| register-file write register | its sequential proof ended INCONCLUSIVE, so it rests on the bench and the block's sign-off equivalence |
| fetch-gate mutant | survives the sign-off mutant check, which simulates the RTL without the gate-rule assertions (the sign-off bench fails it) |
| standby power | measured with register-port traffic in the window |
| canary taps | 17 on the standard layout and 11 on the compact one stay over 50 ps of slew after global routing, each under the 40 ps slack margin that pays for a buffer |
| canary setting nets | a window step reaches some canaries more than a period late (392.2 ps past the edge at SS on the standard layout), so it can flag predictions in more than one cycle; the canary D pins carry no setup check |
| SRAM | a typical-only abstract, so every figure through the macros is an estimate |
| IR drop | the package's share is not analysed, and electromigration, dynamic drop and drop at SS are not checked |
| M8 and M9 resistance | the platform gives none, so the IR analysis uses M7's |
| compare floor | the canary flop's time constant is simulated at SS alone |
| bump pad | 16 um is assumed until the package confirms it |
| monitor supply | coupling from the straps that cross the keep-out is not analysed |
| spare flops | outside scan and without reset, by choice |
| clk_core reset in scan | the domain reset comes from its synchronizer's second stage, a scan flop; shift is simulated on both netlists, capture and pattern generation are not run |
| test-mode bypass mutant | a stuck input on the test-mode arm of the clk_aon reset synchronizers' bypass survives the sign-off mutant check, because the bench never drives `test_mode` high; `make check-scan` drives it on the netlist |
| one cell name for both outlines | both outlines' views are named `gable_mcu`; the chip tells them apart by the abstract's size, the DEF hash and the folder ("Telling the views apart" in [doc/integration_compact.rst](doc/integration_compact.rst)) |
| ECO trial with renamed flops | signed off at both grades on release 1.4 with `lock` passing ([runs/2026-12-23-eco-main.rst](runs/2026-12-23-eco-main.rst)); it fits release 1.4's layout, runs at commit `a39c19b` and was not run on the new layouts; `frozen` excepts the two old names, and the trial is not applied to the compact outline |

## Targets and results

Each column gives one outline at 960 MHz, the base grade, from the whole
sign-off run with `--record` and the own checks that `make signoff` and
`make OUTLINE=compact signoff` ran on clean clones of commit `71abda6`, with
that run's extraction ([runs/2026-12-24-logic-fixes.rst](runs/2026-12-24-logic-fixes.rst)).
The 1,056 MHz figures are in the same record and in
[doc/releases.rst](doc/releases.rst). The compact outline's limits are the
standard block's at 960 MHz, with the die at most 19,135 um2.

Every figure through the macros (crossbar timing, SRAM power, IR drop) is
an estimate, because the SRAM is the platform's abstract with a
typical-only view. Every IR percentage is of 0.70 V, the TT supply at which
the workload's power is taken, not of 0.63 V at SS.

| target | limit | run | standard outline, 960 MHz (`71abda6`) | compact outline, 960 MHz (`71abda6`) |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C with OCV, func and mbist | met at 1.0416 ns | sign-off `slack` | +88.3 ps, extracted parasitics, propagated clocks (+221.7 at TT, +295.5 at FF) | +38.5 ps (+210.0 at TT, +286.6 at FF) |
| setup at SS in shift, 100 MHz | met | sign-off `slack` | +910.3 ps (+938.9 at TT, +952.9 at FF) | +859.1 ps (+907.5 at TT, +933.0 at FF) |
| hold at SS, TT and FF, every mode | met | sign-off `slack` | +7.8 ps at FF, +14.5 ps at TT, +22.5 ps at SS | +7.5 ps at FF, +14.0 ps at TT, +23.5 ps at SS |
| port budgets (fabric 470 ps, register 40%, regulator 50% of clk_aon) | as the limits | sign-off `sdc`, `clocks` | pass, port skew 10.2 ps at SS on clk_core (limit 52.1) | pass, port skew 8.3 ps at SS on clk_core |
| clock slew at TT | at most 60 ps | sign-off `clocks` | 38.4 ps | 41.0 ps |
| static IR drop at the sustained workload's power | at most 2.4% per net | sign-off `ir` in the sustained window, `make ir-report` | VDD 0.52% (3.61 mV), VSS 0.49% (3.43 mV), of 0.70 V | VDD 0.60% (4.19 mV), VSS 0.81% (5.67 mV) |
| static IR drop at 1.25 times the sustained workload's power | at most 3% | `make ir-report` | VDD 0.65% (4.52 mV) at a clock buffer beside bank 4, VSS 0.61% (4.28 mV) at a clock buffer, of 0.70 V | VDD 0.75% (5.24 mV), VSS 1.01% (7.08 mV) |
| power of the sustained workload at TT (both cores in the measured kernel, fabric streaming) | 10% below release 1.1's 23.23 mW | sign-off `power` in the sustained window, `make ir-report` | 20.51 mW (-11.7%): cores 7.37, crossbar 1.33, SRAMs 6.62, clock 3.10, other 0.97, leakage 1.12 | 19.79 mW: cores 6.97, crossbar 1.29, SRAMs 6.69, clock 2.83, other 0.91, leakage 1.10 |
| standby power at TT (run bits clear, fabric idle, both clocks running) | 40% below release 1.1's 13.13 mW | sign-off `power` with `signoff/standby.toml` | 2.75 mW (-79.0%) | 2.63 mW |
| SRAM power against 2.0 mW per macro accessed every cycle | view at or above the estimate | `make ir-report` | the view gives 2.71 mW for a macro clocked every cycle; 7.65 mW in the sustained window against 5.03 mW from the estimate | 7.72 mW in the sustained window from the view |
| routing, DRC, LVS | no violations | sign-off `routing`, `drc`, `lvs` | 0 violations from the router, DRC no class beyond a stock block's, LVS pass | 0 violations from the router, DRC no class beyond a stock block's, LVS pass |
| signals on M1 to M7, power alone on M8 and M9 | as the limits | sign-off `routing` | pass | pass |
| `core_ipc_milli`, workload run | at least 800 | bench `test=workload` | 863 | 863 |
| `fabric_beats_per_kcycle`, workload run | at least 950 | bench `test=workload` | 1000 | 1000 |
| load-to-use without a bank conflict | at most 4 cycles | bench `test=latency`, sign-off `goals` | 3 | 3 |
| peak throughput, straight-line code | one instruction per core per cycle | bench `test=latency`, sign-off `goals` | 1000 per 1000 cycles | 1000 per 1000 cycles |
| bench on RTL and both netlists | BENCH PASS | sign-off `bench`, `gatesim` | every run passes (16 of 16 items); gate simulation 24 of 24 | every run passes (16 of 16); gate simulation 24 of 24 |
| coverage | 90% of lines and branches | sign-off `coverage` | 98.7% lines, 97.8% branches | 98.7% lines, 97.8% branches |
| mutants | 26 of 30 and 14 of 20 | sign-off `mutants` | 28 of 30 and 19 of 20 (survivors: the fetch gate held open, caught by the bench's assertions but simulated without them; a stuck input on the clk_aon reset bypass's test-mode arm; the bank survivor of the mutant record) | 28 of 30 and 19 of 20, the same survivors |
| equivalence, final netlist with synthesis and RTL | proved | sign-off `equiv`, `rtl` | pass | pass |
| crossings | every one listed with its scheme | sign-off `crossings` | pass | pass |
| placed instances | about 50,000 | sign-off `placement`, `size` | 58,899 cells placed including clock-tree and hold buffers and 540 spares, 8 macros; 47,872 cells after synthesis | 56,230 cells and 8 macros; 47,872 after synthesis (the same netlist) |
| utilization | 54% at the floorplan | `make floorplan`, sign-off `placement` | 54.4% at the floorplan in the fixed outline; 58.9% routed as the router's design area over the whole core | 64.3% at the floorplan (its own target 65%), 68.5% routed as the router's design area |
| outline | 4:3 at 54%, die at most 22,512 um2 | sign-off `placement`, `goals` | die 173.34 x 129.87 um (22,512 um2), keep-out 34.7 um square | die 159.462 x 119.61 um (19,073 um2, limit 19,135), keep-out 31.9 um square |
| floorplan and layers: keep-out empty and blocked on M1 to M7, no supply below M8 over it, pin sides, macro pairs, chains | as the specification | `scripts/check_floorplan.py` | pass on the floorplan DEF | pass on the floorplan DEF; fails on the standard die (`make check-floorplan-selftest` in `make ci`) |
| SLVT share | at most 28% of instances | `make check-vt` | 14.8% | 13.0% |
| canary compare to commit hold enables at SS | the resolution floor, 403 ps for the simulated tau of 13.3 ps | `make check-compare`, `make tau` | 530.0 ps (core 0), 530.1 ps (core 1) | 440.2 ps (core 0), 442.8 ps (core 1) |
| canary windows at every setting, SS and FF | 0 to 250 ps, spread at most 40 ps | `make check-window` | SS 52.3 to 201.6 ps, spread at most 32.5 ps; FF 30.0 to 114.6 ps, spread at most 17.2 ps | SS 52.8 to 200.5 ps, spread at most 31.3 ps; FF 30.0 to 113.5 ps, spread at most 16.3 ps |
| canary pairs | beside the main flop, one clock leaf | layout `canary` report | at most 1.51 um apart, no cell between a delay line and its canary, pair skew at most 2.5 ps at SS | at most 1.51 um apart, no cell between, pair skew at most 0.6 ps at SS |
| full scan | 16 chains within one flop | `make check-scan` | 16 chains of 500 to 501 flops, 8 lock-up latches, each clock gate's flops together, spare flops off the chains; shift simulated on the final netlist | 16 chains of 500 to 501 flops, 7 lock-up latches, shift simulated on the final netlist |
| memory BIST on the final netlist | passes | `make check-bist` | passes, all 2,048 words zero after | passes |
| no control output unknown after reset, four-state | none unknown | `make check-reset` | none unknown on the final netlist | none unknown |
| spare cells | about 1% of the instances, spread, denser over cores and crossbar, none in the keep-out or halos | layout `spares` report | 36 groups, 540 cells (1.0%), 49.9 um2, 12 groups on the offset lattice; all 540 present with inputs tied at every stage | 40 groups, 600 cells (1.04%), 16 on the offset lattice, all present with inputs tied |
| revision register | the logic's revision, each bit metal-programmable | bench `test=regs`, sign-off `gatesim`, layout `revision` report | `REVISION` reads 0x4741_0105 on RTL and both netlists; 32 tie cells in 16 abutting pairs (largest gap 0 um) | 0x4741_0105, tie pairs abutting |
| fixed pins | every pin as in release 1.0 | `scripts/check_pins.py` in `make floorplan` and `make views` | all 286 signal pins as in `flow/pins.csv`, none moved | all 286 signal pins as in `flow/compact/pins.csv` |
| metal-only ECO | base layers unchanged, equivalent, signed off | `make eco-metal`, `make eco-metal-signoff` | on release 1.4's layout at commit `a39c19b`: trial fix (revision 1.3 to 1.4, delayed and gated `irq_out`), 22 pins on 20 nets, 0 router violations, base-layer XOR empty on all 18 base layers and failing on the moved-cell copy, equivalent to the patched RTL, SIGNOFF PASS at 960 and 1,056 MHz with `lock` and `frozen` ([runs/2026-12-23-eco-main.rst](runs/2026-12-23-eco-main.rst)); not run on the layouts of `71abda6` | not applied to the derivative |

## Building

Required tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD and OpenSTA, Python 3, GNU make, and the team's synthesis, layout,
equivalence and simulation tools, whose versions and roles are in
[tools/README.rst](tools/README.rst). The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. Build outputs go to `build/`, which may be a
link to a cache folder.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: the check of `design_1056.json`, `signoff run signoff/gable_mcu.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/gable_mcu_1056.toml --only lock,design,bench`, then `make ci` |
| `make ci` | synthesis, floorplan, placement, setup and hold of every mode, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan check; then the compact outline's floorplan and its check's failure on the standard die |
| `make OUTLINE=compact TARGET` | any target below on the compact outline, in `build/compact` from the shared netlist in `build/synth`, at 960 MHz alone; `make OUTLINE=compact signoff` is the derivative's whole sign-off |
| `make sim` | every testbench run in Verilator (`RUN=test=regs` for one) |
| `make synth` | synthesis at SS, with the constraint check of every mode |
| `make place` | floorplan, power grid, scan insertion and placement |
| `make model` | the Murphi models of the bank protocol and of the commit and replay pipeline (outside CI) |
| `make final` | clock tree, routing, fill and the GDS, DEF and netlist in `build/final` |
| `make checks` | the project's own checks on the final design (`CHECK_STAGE=place` for the placed one; `GRADE=1056` for the faster grade, as for every own check); `make check-window-selftest` shows the window check failing on a layout copy with one delay line on its canary's output |
| `make recovery` | the threshold-voltage recovery on the routed database, from which `make final` builds the views |
| `make path-classes` | setup endpoints of a saved stage sorted into the speed plan's classes (`PATH_DB`, `PATH_SPEF`, `PATH_SLACK`) |
| `make signoff` | for the standard outline, the whole flow to GDS, the whole sign-off runs of both grades side by side, and at each grade the own checks with that run's extraction, the IR report, standby power, the power-window check, the gate assertions, the two mutant tests and the hand-off views, then the unit equivalence; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures |
| `make standby` | the sign-off power check on the standby window (`signoff/standby.toml`, or `standby_1056.toml` with `GRADE=1056`) in `build/signoff/standby` |
| `make power-window` | the bench runs with the power monitor, and the check that each power window lies in its span |
| `make check-gating` | all twelve bench runs with the assertions of the stopped-core gates and the aux-word copies (`make check-gating-selftest` shows them failing on two bad gates) |
| `make check-mutant-tests` | the two gating mutants that the candidate's bench let through, each in a copy of the RTL, must fail `test=program,case=isa` (`make check-gate-rules-selftest` holds each other gate open in turn) |
| `make check-unit-equiv` | the core unit's RTL against release 1.1's, by the equivalence tool (`make check-unit-equiv-selftest` shows it failing on a bad gate) |
| `make ir-report` | the static drop of both nets at 1.0 and 1.25 times the workload's power, with the power by group, from the sign-off run |
| `make views` | the hand-off views of the routed block in `build/views/`, each read back by the tool that takes it |
| `make tau` | the canary flop's time constant at SS from the kit's transistor models, and the compare floor it gives (outside CI) |
| `make eco-metal` | the metal-only ECO of `tests/eco/trial` on the routed release: reconnection, routing, the base-layer XOR and its bad-input test, resynthesis of the patched RTL and equivalence, in `build/eco_metal`; the trial fits release 1.4's sources and layout, so it runs at commit `a39c19b` |
| `make eco-metal-signoff` | `make eco-metal`, then the whole sign-off run on the ECO layout (`build/signoff/eco_metal`) and the canary checks with its extraction |
| `make doc-tables` | the generated tables of the grid plan, pins and integration notes, from the routed DEF and the sign-off run (`OUTLINE=compact` writes the compact outline's documents) |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, from pipeline and memory system to floorplan, grid and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of every pair of requests that can meet
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the views, the port budgets and the open items
- [doc/grid.rst](doc/grid.rst): the bump and grid plan, with the strap sizing and the measured drop by region
- [doc/pins.rst](doc/pins.rst): every signal pin with its layer and centre
- [doc/integration_compact.rst](doc/integration_compact.rst), [doc/grid_compact.rst](doc/grid_compact.rst), [doc/pins_compact.rst](doc/pins_compact.rst): the same for the compact outline, and how to tell the outlines' views apart
- [doc/design_review.rst](doc/design_review.rst): the review table and the test or run that covers each finding
- [doc/models.rst](doc/models.rst): the Murphi models and what they found
- [doc/checks.rst](doc/checks.rst): the project's own checks and the bad input each was seen to fail on
- [doc/releases.rst](doc/releases.rst): every release and candidate, newest first, with its changes and figures
- [runs/](runs/): the table of runs and a record of each run that decided something
- [signoff/](signoff/): the sign-off configurations, the locked limits and the pending misses
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step
