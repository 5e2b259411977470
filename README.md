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

The whole flow runs from RTL to a routed, streamed layout, and the whole
sign-off run on that layout ended in **SIGNOFF PASS** in every mode at every
corner ([runs/2026-12-21-signoff.rst](runs/2026-12-21-signoff.rst)). The
design is still **not signed off**: the project's own canary-window check fails
on the same layout, and that miss stands with its figures in
[signoff/pending](signoff/pending). Every other own check passes. `make
signoff` on a clean checkout of commit `72efe99` rebuilt the layout from RTL,
gave SIGNOFF PASS again with every figure within 2% of the record, and ended
with exit status 2 only because of the window check (38.5 minutes).

**RTL freeze: commit `415eb3a`.** The RTL is frozen there, and from then on an
RTL change needs a reason from a report, a review or a failing test. The
outline at freeze is 173.34 x 129.87 um. One change already has its reason:
moving the injection gate out of bit 0's canary path, which was tried and taken
back because of one congested gcell
([runs/2026-12-21-injection-flop.rst](runs/2026-12-21-injection-flop.rst)).

Figures come from the layout that `make final` built from the sources of
commit `525cf16`, which are identical in RTL, constraints, flow and testbench
to the frozen commit, and from the whole sign-off run on it recorded in
[runs/signoff.csv](runs/signoff.csv). The bench figures are that run's.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C with OCV, func and mbist | met at 1.0416 ns | +46.8 ps, extracted parasitics, propagated clocks | sign-off `slack` |
| setup at SS in shift, 100 MHz | met | +818.7 ps | sign-off `slack` |
| hold at SS and FF, every mode | met | +5.5 ps at FF, +17.9 ps at SS | sign-off `slack` |
| port budgets (fabric 470 ps, register 40%, regulator 50% of clk_aon) | as the limits | pass, port skew 15 ps | sign-off `sdc`, `clocks` |
| clock slew at TT | at most 60 ps | 37.2 ps (sign-off), 56.1 ps worst clock pin in the tree report | sign-off `clocks` |
| static IR drop at the workload's power | at most 2.4% per net | VSS 0.47% (3.27 mV), VDD 0.43% (3.03 mV) | sign-off `ir` |
| static IR drop at 1.25 times the workload's power | at most 3% | VSS 0.58%, VDD 0.54%; worst VSS beside the keep-out at (136, 31) um | `make ir-report` |
| power of the workload at TT | estimate | 19.7 mW, SRAMs 6.4 mW (0.64 to 1.00 mW each) | sign-off `power` |
| SRAM power against 2.0 mW per macro accessed every cycle | view at or above the estimate | the view charges 2.69 pJ a cycle, 2.7 mW at 960 MHz with leakage | Liberty of the macro |
| routing, DRC, LVS | no violations | 0 router violations, DRC no class beyond a stock block's, LVS pass | sign-off `routing`, `drc`, `lvs` |
| signals on M1 to M7, power alone on M8 and M9 | as the limits | pass | sign-off `routing` |
| `core_ipc_milli`, workload run | at least 800 | 863 | bench `test=workload` |
| `fabric_beats_per_kcycle`, workload run | at least 950 | 1000 | bench `test=workload` |
| load-to-use without a bank conflict | at most 4 cycles | 3 | bench `test=latency`, sign-off `goals` |
| peak throughput, straight-line code | one instruction per core per cycle | 1000 per 1000 cycles | bench `test=latency`, sign-off `goals` |
| bench on RTL and both netlists | BENCH PASS | 12 of 12 runs; gate simulation 24 of 24 | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 98.1% lines, 97.2% branches | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | sign-off `mutants` |
| equivalence, final netlist with synthesis and RTL | proved | pass | sign-off `equiv`, `rtl` |
| crossings | every one listed with its scheme | pass | sign-off `crossings` |
| placed instances | about 50,000 | 54,350 cells placed including clock-tree and hold buffers (sign-off's count), 50,006 after placement, 8 macros; `NUM_CORES` = 2 | sign-off `placement`, `make place` |
| utilization | 54% at the floorplan | 54.1% at the floorplan, 57.9% routed (cells, taps and macros) | `make floorplan`, sign-off `placement` |
| outline | 4:3 at 54% | die 173.34 x 129.87 um, keep-out 34.7 um square | sign-off `placement` |
| floorplan and layers: keep-out empty and blocked on M1 to M7, no supply below M8 over it, pin sides, macro pairs, chains | as the specification | pass on the final DEF | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of instances | 4.0% | `make check-vt` |
| canary compare to commit hold enables at SS | at least 200 ps | 315.7 ps (core 0), 318.0 ps (core 1) | `make check-compare` |
| canary windows at every setting, SS and FF | 0 to 250 ps, spread at most 40 ps | **missed**: 48.8 to 307.9 ps at SS setting 0, spread 259 ps | `make check-window` |
| full scan | 16 chains within one flop | 16 chains of 495 to 496 flops, 8 lock-up latches; shift simulated on the final netlist | `make check-scan` |
| memory BIST on the final netlist | passes | passes, all 2,048 words zero after | `make check-bist` |
| no control output unknown after reset, four-state | none unknown | none unknown on the final netlist | `make check-reset` |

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
| `make signoff` | the whole flow to GDS, the whole sign-off run, the own checks and the IR report |

Build outputs go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with pipeline, memory
  system, error prediction, clocks and resets, floorplan, grid and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  every pair of requests that can meet
- [doc/design_review.rst](doc/design_review.rst): the review table and the
  test or run that covers each finding
- [doc/models.rst](doc/models.rst): the Murphi models and what they found
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of runs and a record of each run that decided
  something
- [signoff/](signoff/): the sign-off configuration, the locked limits and the
  open items
