Compact outline: sign-off at 960 MHz
====================================

The layout of attempt 3 (``runs/2026-12-23-compact-floorplan.rst``) was
built from the committed files with ``make OUTLINE=compact final`` and
signed off with ``signoff/gable_mcu_compact.toml``, which includes the
derivative's locked limits (the standard block's at 960 MHz, with the die at
most 19,135 um2). Each whole run took -j 4 and ran beside other runs on the
machine.

First run: electrical
---------------------

The first whole run (commit ``1655be2``, routed DEF sha256 5f677d4f) passed
27 checks and failed ``electrical`` alone::

  fail slew/func/SS: 7 pins over; worst scan_en_l1_2_buffer/A 0.3312 ns (at most 0.32),
       scan_en_l1_0_buffer/A 0.3293 ns (at most 0.32)

The scan enable tree's top level is the port net itself. The SDC drives the
pin with a BUFx2, and that net runs to nine first-level buffers across the
die. On the released standard layout the same net reads 312.6 ps at the
worst buffer, 7.4 ps under the limit, and on the compact layout the buffers'
spread gave 331.2 ps. The tree builder now takes an outline setting for a
root buffer at the pin, and the compact outline sets a BUFx12f. The standard
outline sets none, and ``make final`` rebuilt its routed DEF with the same
sha256 (820eb7c7) after the change.

Second run
----------

The rebuilt layout (commit ``61990ad``, routed DEF sha256 21e908bd) routed
with no router violation and +41.2 ps at SS in the flow's timer, and
``make OUTLINE=compact power-sources`` wrote its supply sources. The whole
run with ``--record`` gave::

  PASS  electrical   19 of 19 items passed
  PASS  slack        66 of 66 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS gable_mcu_compact: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record

and wrote the derivative's 17 figures to ``runs/signoff.csv`` under
``gable_mcu_compact``. The own checks then ran on the same layout with that
run's extraction: SLVT, compare, windows, scan, BIST, reset, the IR report,
standby power, the power windows, the gate assertions, both mutant tests and
the views, all passing.

The canary window check first failed on this layout, on a test of its own
and not on a window: it read each setting bit on the nets named for the
delay lines' setting port, and placement repair had left the name of one
such net (``core[0].u_core.u_canary_mul.g_bit[0].u_delay_line.setting[2]``)
on the register's inverted side, behind a buffer of its QN. Equivalence of
the netlist with the RTL passed, so the name was wrong and the logic right.
The check now reads the setting at the ten cell inputs of each delay line
that take its bits, which are dont_touch and keep their names, and counts them (2,560
inputs for each setting, ten in each of the 256 canaries). It passes on this layout and on the standard one at both
grades, and a copy that holds the window register at the wrong polarity
fails on all 20,480 inputs.

Figures
-------

The standard outline's figures are release 1.3's at 960 MHz
(``runs/2026-12-22-release-1-3.rst``). Utilization is the floorplan check's
(``scripts/check_floorplan.py``), over the free core less the keep-out, for
both outlines. Track shares are ``scripts/grid_tracks.py`` on the floorplan
DEFs.

.. list-table::
   :header-rows: 1

   * - figure
     - standard outline (release 1.3)
     - compact outline
   * - die
     - 173.34 x 129.87 um, 22,512 um2
     - 159.462 x 119.61 um, 19,073 um2 (84.7%)
   * - utilization at the floorplan, placed, routed
     - 54.8%, 60.2%, 61.9%
     - 64.9%, 70.8%, 72.4%
   * - placed instances, synthesis cells
     - 58,411 cells and 8 macros, 49,225
     - 56,721 cells and 8 macros, 49,225
   * - setup at SS / TT / FF, func and mbist (ps)
     - +101.6 / +255.3 / +315.8
     - +39.9 / +209.5 / +289.0
   * - setup at SS / TT / FF, shift (ps)
     - +869.9 / +911.0 / +934.7
     - +821.4 / +881.4 / +916.4
   * - hold at SS / TT / FF, every mode (ps)
     - +18.0 / +12.6 / +8.2
     - +23.1 / +15.3 / +8.0
   * - port skew on clk_core at SS (limit 52.1 ps)
     - 9.1 ps
     - 9.9 ps
   * - canary windows at SS (largest spread)
     - 52.1 to 200.8 ps (32.3)
     - 52.8 to 201.9 ps (32.5)
   * - canary windows at FF (largest spread)
     - 30.0 to 113.6 ps (16.6)
     - 29.7 to 114.2 ps (16.8)
   * - canary compare, core 0 / core 1 (floor 403 ps)
     - 531.0 / 525.2 ps
     - 441.7 / 443.1 ps
   * - sustained power at TT (at most 20.91 mW)
     - 20.61 mW
     - 19.96 mW
   * - standby power at TT (at most 7.880 mW)
     - 2.84 mW
     - 2.76 mW
   * - static IR at 1.25 times, VDD / VSS (at most 3%)
     - 0.74% / 1.05%
     - 0.63% / 0.81%
   * - SLVT share (at most 28%)
     - 15.2%
     - 12.9%
   * - grid share of M2 / M5 / M6 / M7 tracks
     - 9.3% / 14.1% / 9.3% / 6.1%
     - 8.7% / 14.0% / 7.9% / 6.0%
   * - bumps
     - 11 (6 VDD, 5 VSS)
     - 11 (6 VDD, 5 VSS)
   * - spare cells
     - 36 groups, 540 cells
     - 40 groups, 600 cells
   * - bench: IPC, fabric beats, load-to-use
     - 863 / 1000 / 3
     - 863 / 1000 / 3
   * - coverage, lines and branches
     - 98.7% / 97.8%
     - 98.7% / 97.8%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The compact layout is built for 960 MHz alone, and the standard one for
1,056 MHz, so its setup slack at 960 MHz is smaller by design (the flow's
margin, 30 ps, over the threshold-voltage recovery), and the recovery left
less SLVT. The compare slack falls from about 530 to about 440 ps for the
same reason, 39 ps above the floor.

The plan had expected 1.2 to 1.5% of drop on VSS at 1.25 times, and the
report reads 0.81%: the worst VSS point lies 33 um from its bump (by a clock
buffer beside bank 3), against the 64 um that the plan took for the farthest
cell, and the power is 0.65 mW lower. The standard outline's drop figures in
the row are its report's, at its own power.

Not run
-------

The whole-run power over the entire workload (``signoff/wholerun.toml``)
has no compact copy, since no target uses it. The ECO trial applies to the
released standard layout only.
