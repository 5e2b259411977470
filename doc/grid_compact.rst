Gable-MCU compact outline: bump and grid plan
=============================================

This is the bump and grid plan of the compact outline, the same block at
960 MHz on a die of 159.462 x 119.61 um. It has the sections of the standard
outline's plan ("Gable-MCU bump and grid plan"), and where the two are the
same it says so rather than repeat the reasoning. The mesh is the standard
one (``flow/pdn.tcl``, with the compact settings of
``flow/compact/outline.tcl``), and the bump array is in
``flow/compact/bumps.csv``. The tables marked as generated are written by
``make OUTLINE=compact doc-tables`` (``scripts/doc_tables.py``) from the
compact outline's routed DEF (sha256 21e908bd) and its whole sign-off run,
both recorded in ``runs/2026-12-23-compact-signoff.rst``. Every other figure
here names its source.

Bumps
-----

The array has four columns and three rows at 45 um, which is twelve sites,
centred on the compact die (specification, "Compact outline", "Bumps and
grid"). Its centres are those of ``flow/compact/bumps.csv``, measured from
the die's lower-left corner. The chip's bump grid must be placed on the
sites as listed: shifted by a fraction of the pitch, the array would lose
or gain sites at the edges and the keep-out.

Each bump is taken as a 16 um square pad on M9, our assumption as on the
standard outline, because the package has not given one. 16 um is more than
two strap pitches plus a strap width (12.85 um), so a pad covers at least
two M9 straps of its own net wherever it falls. On this grid every pad
covers three straps of each net. The sign-off IR run feeds each bump at five
points along each of its own net's straps under the pad
(``signoff/power_sources_compact.toml``, written by
``make OUTLINE=compact power-sources``).

.. generated: bump sites (written by scripts/doc_tables.py from flow/compact/bumps.csv and the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 811ca5bd88adaaeb); do not edit by hand)

.. list-table::
   :header-rows: 1

   * - bump
     - x (um)
     - y (um)
     - net
     - pad on M9 (um)
     - own net's M9 straps under the pad (x, um)
     - other net's M9 straps under the pad (x, um)
   * - ``B00``
     - 12.231
     - 14.805
     - VDD
     - 16 x 16
     - 7.212, 12.837, 18.462
     - 4.4, 10.025, 15.65
   * - ``B01``
     - 57.231
     - 14.805
     - VSS
     - 16 x 16
     - 49.4, 55.025, 60.65
     - 52.212, 57.837, 63.462
   * - ``B02``
     - 102.231
     - 14.805
     - VDD
     - 16 x 16
     - 97.212, 102.837, 108.462
     - 94.4, 100.025, 105.65
   * - ``B10``
     - 12.231
     - 59.805
     - VSS
     - 16 x 16
     - 4.4, 10.025, 15.65
     - 7.212, 12.837, 18.462
   * - ``B11``
     - 57.231
     - 59.805
     - VDD
     - 16 x 16
     - 52.212, 57.837, 63.462
     - 49.4, 55.025, 60.65
   * - ``B12``
     - 102.231
     - 59.805
     - VSS
     - 16 x 16
     - 94.4, 100.025, 105.65
     - 97.212, 102.837, 108.462
   * - ``B13``
     - 147.231
     - 59.805
     - VDD
     - 16 x 16
     - 142.212, 147.837, 153.462
     - 139.4, 145.025, 150.65
   * - ``B20``
     - 12.231
     - 104.805
     - VDD
     - 16 x 16
     - 7.212, 12.837, 18.462
     - 4.4, 10.025, 15.65
   * - ``B21``
     - 57.231
     - 104.805
     - VSS
     - 16 x 16
     - 49.4, 55.025, 60.65
     - 52.212, 57.837, 63.462
   * - ``B22``
     - 102.231
     - 104.805
     - VDD
     - 16 x 16
     - 97.212, 102.837, 108.462
     - 94.4, 100.025, 105.65
   * - ``B23``
     - 147.231
     - 104.805
     - VSS
     - 16 x 16
     - 139.4, 145.025, 150.65
     - 142.212, 147.837, 153.462

.. end of generated: bump sites

One site is left out. It lies over the keep-out in the southeast corner and
would have carried VSS, so VSS has five bumps and VDD six, as on the
standard outline.

.. generated: left-out site (written by scripts/doc_tables.py from flow/compact/bumps.csv and the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 811ca5bd88adaaeb); do not edit by hand)

.. list-table::
   :header-rows: 1

   * - x (um)
     - y (um)
     - net it would carry
     - where it lies
   * - 147.231
     - 14.805
     - VSS
     - whole pad over the keep-out (x 127.548 to 159.462, y 0 to 32.13 um)

.. end of generated: left-out site

Grid by layer
-------------

The strap set is the standard outline's: a core grid over the whole core, a
bank grid of M5 straps over each macro that picks up the macros' M4 supply
bars and joins the core grid's M6, and no straps on M3 and M4, only the
landing pads of the via stacks from the M2 rails to M5. Signals use M1 to
M7, so every supply layer below M8 shares its tracks with signal routing.

.. generated: grid by layer (written by scripts/doc_tables.py from the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 811ca5bd88adaaeb); do not edit by hand)

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch per net (um)
     - straps (core grid)
     - sparser (um along the pitch axis)
     - straps over the keep-out
   * - M1
     - horizontal
     - 0.018
     - 0.54, rails on the row edges
     - 698 VDD and 698 VSS rail segments
     - none
     - none (the rows end at its west edge)
   * - M2
     - horizontal
     - 0.018
     - 0.54, rails on the row edges
     - 698 VDD and 698 VSS rail segments
     - none
     - none (the rows end at its west edge)
   * - M3
     - none
     - -
     - -
     - landing pads of the 15822 via stacks from M2 to M5
     - none
     - none
   * - M5
     - vertical
     - 0.12
     - 2.16
     - 64 VDD, 64 VSS, first at x VDD 3.66, VSS 2.58; 120 bank-grid straps over the macros
     - VDD 27.42 to 44.8 (5.5 apart); VDD 75.04 to 93.36 (6.44 apart); VSS 28.5 to 43.72 (6.58 apart); VSS 76.12 to 92.28 (7.52 apart)
     - none
   * - M6
     - horizontal
     - 0.288
     - 8.64
     - 13 VDD, 13 VSS, first at y VDD 6.9, VSS 2.58
     - none
     - none
   * - M7
     - vertical
     - 0.288
     - 11.25
     - 13 VDD, 14 VSS, first at x VDD 14.9, VSS 9.275
     - none
     - none
   * - M8
     - horizontal
     - 1.6
     - 5.625
     - 21 VDD, 21 VSS, first at y VDD 4.161, VSS 1.349
     - none
     - 6 VDD, 6 VSS
   * - M9
     - vertical
     - 1.6
     - 5.625
     - 27 VDD, 28 VSS, first at x VDD 7.212, VSS 4.4
     - none
     - 5 VDD, 6 VSS

.. end of generated: grid by layer

Positions are strap centres in um from the die's lower-left corner, and the
pitch is that of one net. Two layers are sparser where the routing is
densest:

- M5 runs at about twice its pitch over the two pin channels between the
  macro pairs, as on the standard outline.
- M6 runs at twice its pitch over the bank array. The compact array spans
  the whole core height (bank rows against the north and south core edges),
  so M6 is thinned everywhere and its pitch per net is 8.64 um.

The M8 and M9 pitch is the bump pitch over eight (5.625 um), so every bump
sees the same pattern of straps under its pad.

Keep-out
--------

.. generated: keep-out (written by scripts/doc_tables.py from the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 811ca5bd88adaaeb); do not edit by hand)

The keep-out is the box x 127.548 to 159.462 um, y 0 to 32.13 um. Over it lie 6 VDD straps on M8, 6 VSS straps on M8, 5 VDD straps on M9 and 6 VSS straps on M9, joined by 61 M8-M9 via arrays. No supply shape on M1, M2, M3, M5, M6 or M7, and no other via, lies over it.

.. end of generated: keep-out

As on the standard outline, the M1 and M2 rails end at the keep-out's west
edge and the M5, M6 and M7 straps stop short of it. The process monitor and
its quiet supply may use M1 to M7 inside the keep-out, and the chip must put
no bump, via or wire of its own on M8 or M9 over it.

Sizing
------

The sizing takes the standard outline's method to the compact layout's own
power, straps and bumps. The specification's plan sized this grid before the
layout existed, from the sustained-power limit (specification, "Compact
outline", "Bumps and grid"). The table below is written from the routed
layout and its sign-off run.

.. generated: sizing (written by scripts/doc_tables.py from the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 811ca5bd88adaaeb), its sign-off run in runs/2026-12-24-logic-fixes.rst and the platform's layer resistances; do not edit by hand)

The sign-off run's sustained workload draws 19.79 mW at TT (the power check's window). At 1.25 times that power, 24.74 mW at 0.70 V is 35.3 mA on each net. Spread over the 18,048 um2 of the die outside the keep-out, that is 1.96 uA/um2. The limit is 3.0% of 0.70 V, 21.0 mV on each net at 1.25 times the power. Sheet resistances are the platform's layer resistances times the layers' widths (M1 1.268, M2 0.832, M5 0.463, M6 0.380, M7 0.401 ohm per square), with M7's value for M8 and M9, for which the platform gives none.

A strap of resistance r per um that collects a current i per um, fed at both ends a length L apart, drops at most i r L^2 / 8. Each level collects the strip of its own pitch and is fed by the straps of the next level up, with the normal pitches and, pessimistically, the widest gaps of both together (the rails collect their row pitch per net):

.. list-table::
   :header-rows: 1

   * - level
     - r (ohm/um)
     - collects a strip of (um)
     - fed every (um)
     - drop at 1.25 times, normal pitch (mV)
     - drop at 1.25 times, widest gaps (mV)
   * - M1 and M2 rails in parallel
     - 27.91
     - 0.54
     - 2.16, up to 7.52
     - 0.02
     - 0.21
   * - M5
     - 3.86
     - 2.16, up to 7.52
     - 8.64
     - 0.15
     - 0.53
   * - M6
     - 1.32
     - 8.64
     - 11.25
     - 0.35
     - 0.35
   * - M7
     - 1.39
     - 11.25
     - 5.625
     - 0.12
     - 0.12

The lower levels take at most 1.21 mV, and the rest of the 21.0 mV is left for the M8 and M9 mesh. One net's straps of width 1.6 um every 5.625 um act as a sheet of 1.41 ohm per square. A sheet fed at the centre of a disc of radius a through a pad of radius b (8 um), with a uniform current density J drawn from it, drops J R_sheet (a^2 ln(a/b) - (a^2 - b^2) / 2) / 2 from the pad to the rim. Taking as a the distance from the cell farthest from its net's nearest bump gives a pessimistic estimate, since the cells there also draw on other bumps:

.. list-table::
   :header-rows: 1

   * - net
     - current per bump at 1.25 times
     - farthest cell from a bump (a)
     - mesh drop, estimate (mV)
     - with the lower levels at worst (mV)
     - strap width for 21.0 mV (um)
   * - VDD (6 bumps)
     - 5.9 mA
     - 57.8 um, ``PHY_EDGE_ROW_434_5_Right_2629`` at (158.3, 118.5) um
     - 6.84
     - 8.05
     - 0.55
   * - VSS (5 bumps)
     - 7.1 mA
     - 63.9 um, ``PHY_EDGE_ROW_0_5_Right_2195`` at (127.5, 1.1) um
     - 8.95
     - 10.16
     - 0.72

.. end of generated: sizing

The estimate for the mesh is taken out to the cell farthest from its net's
nearest bump, which is an end-of-row cell at the die's edge or the
keep-out's corner. Even there the estimate with the lower levels at their
widest gaps stays under half the limit, and the 1.6 um straps are more than
twice the width that the limit needs on either net. The measured worst drop
below is lower still, because the cells at that distance also draw on other
bumps.

Measured drop
-------------

``make OUTLINE=compact ir-report`` reads the node voltages of the sign-off
run's static IR analysis, which takes the sustained workload's power at TT
(the power check's window) and feeds 0.7 V, the TT supply, so every
percentage here is of 0.7 V. The drop is linear in the cell currents, so the
drop at 1.25 times the power is 1.25 times the drop that the run measured.

.. generated: worst drop (written by scripts/doc_tables.py from the IR run of runs/2026-12-24-logic-fixes.rst; do not edit by hand)

Worst static drop of each net against the TT supply of 0.70 V that the IR run feeds. The limit is 21.0 mV at 1.25 times the power.

.. list-table::
   :header-rows: 1

   * - net
     - worst at 1.00 times
     - worst at 1.25 times
     - margin to 21.0 mV
     - where
   * - VDD
     - 4.19 mV (0.60%)
     - 5.24 mV (0.75%)
     - 15.8 mV
     - (36.5, 59.7) um, ``core[0].u_core.u_canary_alu.g_bit[28].u_delay_line.u_delay2_0``: nearest VDD bump B11 at 20.8 um, bank 5 at 18.1 um, bank 4 at 18.3 um, keep-out at 95.1 um
   * - VSS
     - 5.67 mV (0.81%)
     - 7.08 mV (1.01%)
     - 13.9 mV
     - (42.4, 114.5) um, ``hold11585``: nearest VSS bump B21 at 17.7 um, bank 1 at 1.3 um, bank 0 at 13.8 um, keep-out at 118.5 um

.. end of generated: worst drop

Both worst nodes are clock buffers within a few um of a bank and some 30 um
from their nearest bump, in the northern half of the array, where M6 is
thinned as everywhere on this outline. The drop there moves with the cells
that a layout puts beside the banks, as on the standard outline.

.. generated: drop map (written by scripts/doc_tables.py from the IR run of runs/2026-12-24-logic-fixes.rst; do not edit by hand)

Worst drop in each region at 1.25 times the workload's power, VDD / VSS in mV, north at the top. The limit is 21.0 mV.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 0 to 40
     - x 40 to 80
     - x 80 to 120
     - x 120 to 159
   * - 90 to 120
     - 3.46 / 6.98
     - 3.51 / 7.08
     - 3.70 / 5.37
     - 2.60 / 2.91
   * - 60 to 90
     - 4.19 / 5.21
     - 4.32 / 6.50
     - 3.56 / 5.69
     - 3.51 / 3.51
   * - 30 to 60
     - 5.24 / 5.29
     - 4.10 / 4.80
     - 3.22 / 4.31
     - 3.70 / 4.09
   * - 0 to 30
     - 3.13 / 2.65
     - 2.59 / 2.62
     - 2.57 / 3.63
     - 2.04 / 3.50

.. end of generated: drop map

.. generated: unscaled drop map (written by scripts/doc_tables.py from the IR run of runs/2026-12-24-logic-fixes.rst; do not edit by hand)

Worst drop in each region at 1.00 times the workload's power, VDD / VSS in mV, north at the top. The limit is 21.0 mV at 1.25 times the power, so 16.8 mV at 1.00 times.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 0 to 40
     - x 40 to 80
     - x 80 to 120
     - x 120 to 159
   * - 90 to 120
     - 2.77 / 5.58
     - 2.81 / 5.67
     - 2.96 / 4.29
     - 2.08 / 2.33
   * - 60 to 90
     - 3.35 / 4.17
     - 3.45 / 5.20
     - 2.85 / 4.55
     - 2.81 / 2.81
   * - 30 to 60
     - 4.19 / 4.23
     - 3.28 / 3.84
     - 2.57 / 3.45
     - 2.96 / 3.28
   * - 0 to 30
     - 2.51 / 2.12
     - 2.08 / 2.10
     - 2.06 / 2.91
     - 1.63 / 2.80

.. end of generated: unscaled drop map

The SRAM share of the power rests on the typical-only macro view, which
charges more than the specification's estimate of 2.0 mW per macro accessed
every cycle (``make OUTLINE=compact ir-report`` gives 7.72 mW from the view
against 5.03 mW from the estimate), so these figures err on the high side
for the macros.

What the chip must provide
--------------------------

- Bumps on the eleven sites above, each joined to every M9 strap of its own
  net under its pad and to none of the other net.
- No bump over the keep-out, and nothing of the chip's own on M8 or M9 over
  it.
- A share of the drop for the package, the bumps and any chip wiring above
  M9, within 3% less the block's 0.81% (VSS at 1.25 times its sustained
  power), that is 2.19% of 0.7 V (15.4 mV), if the 3% is to hold from the
  package to the cells.

Not checked
-----------

The same items as on the standard outline stay unchecked here:
electromigration (the kit has no current-density rules), dynamic drop and
the drop at SS, the resistance of the bumps, pads and vias to M9, and the
sheet resistance of M8 and M9, which is M7's value.
