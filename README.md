# Gable-MCU

Gable-MCU is the wearable sensor hub's microcontroller cluster: two in-order
RV32IMC cores with timing-error prediction on their deep paths, sharing 16 KB
of SRAM in eight banks behind a crossbar, with a 64-bit fabric port, a
register port and a regulator port on an always-on clock. It is hardened flat
in ASAP7 at 960 MHz with eight `fakeram_256x64` macros, on a power grid fed
from the package bumps.

<img src="doc/layout.png" width="420" alt="placed layout">

The picture shows the placed design: the eight banks in two rows west of
centre, the cores to the east, and the keep-out in the southeast corner.

## Status

The RTL, testbench, reference and Murphi models, constraints of the three
modes and the flow through placement are in place, and CI runs them. The
design has not been signed off: no whole sign-off run on a routed layout has
been recorded yet, and the open items stand in
[signoff/pending](signoff/pending). The RTL is not frozen.

Figures below come from commit `4623cfc` unless a row says otherwise:
the function checks from `make test` (sign-off `--only
lock,design,bench,coverage,mutants`), the placed figures from `make ci`, both
run on a clean checkout of that commit.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at SS in func and mbist (placed, ideal clocks) | within 52 ps of 1041.6 ps | +17.9 ps, TNS 0 | `make timing-modes` |
| setup at SS in shift, 100 MHz (placed) | met | +738 ps | `make timing-modes` |
| hold at FF (placed, before the clock tree and hold repair) | met after repair | -27.6 ps (shift), -7.8 ps (func) | `make timing-modes` |
| `core_ipc_milli`, workload run | at least 800 | 863 | bench `test=workload` |
| `fabric_beats_per_kcycle`, workload run | at least 950 | 1000 | bench `test=workload` |
| load-to-use without a bank conflict | at most 4 cycles | 3 | bench `test=latency` |
| peak throughput, straight-line code | one instruction per core per cycle | 1000 per 1000 cycles | bench `test=latency` |
| bench, coverage, mutants | BENCH PASS; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs pass; pass; 27 of 30 and 18 of 20 | `make test` |
| equivalence of the placed netlist with the RTL | proved | proved (scan held off) | `make equiv-placed` |
| early sign-off of the placed DEF | pass | PARTIAL, every check run passed | `make early` |
| placed instances | about 50,000 | 50,006 standard cells and 8 macros (3,600 taps not counted), `NUM_CORES` = 2 | `make place` |
| utilization at the floorplan | 54% | 54.1%, die 173.3 x 129.9 um | `make floorplan` |
| SLVT share | at most 28% of instances | 8.1% | `make check-vt CHECK_STAGE=place` |
| canary compare to commit hold enables at SS | at least 200 ps | 362.8 ps (core 0), 333.4 ps (core 1), placed | `make check-compare CHECK_STAGE=place` |
| canary windows at every setting, SS and FF | 0 to 250 ps, spread at most 40 ps | **missed**: 59 to 312 ps at SS setting 0, spread 253 ps (listed in signoff/pending) | `make check-window CHECK_STAGE=place` |
| scan | 16 chains within one flop | 16 chains of 495 to 496 flops, 8 lock-up latches, shift simulated on the placed netlist | `make check-scan CHECK_STAGE=place` |
| memory BIST on the netlist | passes | passes on the placed netlist | `make check-bist CHECK_STAGE=place` |
| no control output unknown after reset, four-state | none unknown | none unknown on the placed netlist | `make check-reset CHECK_STAGE=place` |
| static IR drop at 1.25 times the workload's power | at most 3% (2.4% at 1.0 times) | not yet run | sign-off `ir` |
| routing, DRC, LVS, timing with extracted parasitics | sign-off | not yet run | `make signoff` |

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
| `make signoff` | the whole flow to GDS and the whole sign-off run |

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
