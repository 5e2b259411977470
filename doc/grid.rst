Gable-MCU bump and grid plan
============================

``gable_mcu`` takes its supply only from the package bumps above it. Eleven
bumps, VDD and VSS alternating on a 45 um checkerboard, land on a mesh of wide
M9 and M8 straps. Thin M7 straps, M6 and M5 straps and the M1 and M2 rails of
every row carry the current down to the cells. The mesh and the bump array
are written in ``flow/pdn.tcl`` and ``flow/bumps.csv``. The tables marked as
generated are written by ``make doc-tables`` (``scripts/doc_tables.py``) from
the routed DEF and the sign-off run. Every measured figure here comes from
the layout of release 1.2 and its whole sign-off run, both recorded in
``runs/2026-12-22-release-1-2.rst``, unless it names another layout. When the
layout is rebuilt, ``make doc-tables`` and
``make ir-report`` refresh the tables and the drop figures.

Bumps
-----

The array has four columns and three rows at 45 um, which is twelve sites.
Its centres are those of ``flow/bumps.csv``, measured from the die's
lower-left corner. The array was centred on the outline of the first
floorplan (171.666 x 128.790 um). On the frozen outline (173.34 x 129.87 um)
its centre lies 0.84 um west and 0.54 um south of the die's centre, so the
chip's bump grid must be placed on the sites as listed, not on the die's
centre.

Each bump is taken as a 16 um square pad on M9. That size is our assumption
for the analysis, because the package has not given one. It was chosen so
that a pad covers at least two M9 straps of its own net wherever it falls,
since 16 um is more than two strap pitches plus a strap width
(2 x 5.625 + 1.6 = 12.85 um), and so that 29 um stay free between pads. On
this grid every pad covers three straps of each net. The sign-off IR run
feeds each bump at five points along each of its own net's straps under the
pad (``signoff/power_sources.toml``, written by ``make power-sources``).

.. generated: bump sites (written by scripts/doc_tables.py from flow/bumps.csv and the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 58588c436231c123); do not edit by hand)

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
     - 18.333
     - 19.395
     - VDD
     - 16 x 16
     - 13.314, 18.939, 24.564
     - 10.502, 16.127, 21.752
   * - ``B01``
     - 63.333
     - 19.395
     - VSS
     - 16 x 16
     - 55.502, 61.127, 66.752
     - 58.314, 63.939, 69.564
   * - ``B02``
     - 108.333
     - 19.395
     - VDD
     - 16 x 16
     - 103.314, 108.939, 114.564
     - 100.502, 106.127, 111.752
   * - ``B10``
     - 18.333
     - 64.395
     - VSS
     - 16 x 16
     - 10.502, 16.127, 21.752
     - 13.314, 18.939, 24.564
   * - ``B11``
     - 63.333
     - 64.395
     - VDD
     - 16 x 16
     - 58.314, 63.939, 69.564
     - 55.502, 61.127, 66.752
   * - ``B12``
     - 108.333
     - 64.395
     - VSS
     - 16 x 16
     - 100.502, 106.127, 111.752
     - 103.314, 108.939, 114.564
   * - ``B13``
     - 153.333
     - 64.395
     - VDD
     - 16 x 16
     - 148.314, 153.939, 159.564
     - 145.502, 151.127, 156.752
   * - ``B20``
     - 18.333
     - 109.395
     - VDD
     - 16 x 16
     - 13.314, 18.939, 24.564
     - 10.502, 16.127, 21.752
   * - ``B21``
     - 63.333
     - 109.395
     - VSS
     - 16 x 16
     - 55.502, 61.127, 66.752
     - 58.314, 63.939, 69.564
   * - ``B22``
     - 108.333
     - 109.395
     - VDD
     - 16 x 16
     - 103.314, 108.939, 114.564
     - 100.502, 106.127, 111.752
   * - ``B23``
     - 153.333
     - 109.395
     - VSS
     - 16 x 16
     - 145.502, 151.127, 156.752
     - 148.314, 153.939, 159.564

.. end of generated: bump sites

One site is left out. It lies over the keep-out in the southeast corner,
which the specification keeps free of bumps for the process monitor and its
quiet supply, and it would have carried VSS. VSS therefore has five bumps and
VDD six, and the grid is sized for VSS.

.. generated: left-out site (written by scripts/doc_tables.py from flow/bumps.csv and the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 58588c436231c123); do not edit by hand)

.. list-table::
   :header-rows: 1

   * - x (um)
     - y (um)
     - net it would carry
     - where it lies
   * - 153.333
     - 19.395
     - VSS
     - whole pad over the keep-out (x 138.672 to 173.34, y 0 to 34.83 um)

.. end of generated: left-out site

Grid by layer
-------------

The core grid covers the whole core, and a bank grid of M5 straps over each
macro picks up the macros' M4 supply bars and joins the core grid's M6. M3
and M4 carry no straps, only the landing pads of the via stacks that join the
M2 rails to M5. Signals use M1 to M7, so every supply layer below M8 shares
its tracks with signal routing.

.. generated: grid by layer (written by scripts/doc_tables.py from the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 58588c436231c123); do not edit by hand)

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
     - 729 VDD and 726 VSS rail segments
     - none
     - none (the rows end at its west edge)
   * - M2
     - horizontal
     - 0.018
     - 0.54, rails on the row edges
     - 729 VDD and 726 VSS rail segments
     - none
     - none (the rows end at its west edge)
   * - M3
     - none
     - -
     - -
     - landing pads of the 20601 via stacks from M2 to M5
     - none
     - none
   * - M5
     - vertical
     - 0.12
     - 2.16
     - 70 VDD, 70 VSS, first at x VDD 3.66, VSS 2.58; 120 bank-grid straps over the macros
     - VDD 29.58 to 49.12 (4.32 apart); VDD 79.36 to 99.84 (4.32 apart); VSS 30.66 to 48.04 (4.42 apart); VSS 80.44 to 98.76 (5.36 apart)
     - none
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - 17 VDD, 17 VSS, first at y VDD 4.74, VSS 2.58
     - VDD 13.38 to 115.056 (8.796 apart); VSS 15.54 to 112.896 (10.956 apart)
     - none
   * - M7
     - vertical
     - 0.288
     - 11.25
     - 15 VDD, 15 VSS, first at x VDD 9.752, VSS 4.127
     - none
     - none
   * - M8
     - horizontal
     - 1.6
     - 5.625
     - 22 VDD, 22 VSS, first at y VDD 8.751, VSS 5.939
     - none
     - 5 VDD, 6 VSS
   * - M9
     - vertical
     - 1.6
     - 5.625
     - 30 VDD, 30 VSS, first at x VDD 7.689, VSS 4.877
     - none
     - 6 VDD, 6 VSS

.. end of generated: grid by layer

The pitch in the table is that of one net. The two nets alternate, so on M5
a strap of either net comes every 1.08 um, and on M8 and M9 every 2.81 um.
Positions are strap centres in um from the die's lower-left corner.

Two layers are sparser where the signal routing is densest:

- M5 runs at twice its pitch over the two pin channels between the macro
  pairs (x 30.8 to 48.0 um and x 81.5 to 98.8 um), where every macro input
  has its hold buffers and the pins of two macros face each other.
- M6 runs at twice its pitch over the whole bank array, both bank rows and
  the crossbar channel between them. The macros block M1 to M4, so M6 is the
  only horizontal layer over them. In the first routed layouts all
  global-route overflow sat in the crossbar channel, among the return-mux
  cells whose selects run east to west ("Clock tree, routing and finish" in
  ``runs/``), and with the canary blocks two gcells at a bank's pin edge
  were one M6 track short ("Canary windows closed"). The straps were thinned
  over the channel first and over the whole array after that.

The M8 and M9 pitch is the bump pitch over eight (45 / 8 = 5.625 um), so every
bump sees the same pattern of straps under its pad. The offsets in
``flow/pdn.tcl`` aim at a bump centre midway between a VSS and a VDD strap.
The grid places a strap's centre at the offset that the script gives, and the
script takes off half a strap width, so the centres lie 0.8 um east (on M9)
and north (on M8) of the midpoint: at 0.61 um from a VDD strap and 2.21 um
from a VSS strap. Every pad still covers three straps of each net.

Keep-out
--------

.. generated: keep-out (written by scripts/doc_tables.py from the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 58588c436231c123); do not edit by hand)

The keep-out is the box x 138.672 to 173.34 um, y 0 to 34.83 um. Over it lie 5 VDD straps on M8, 6 VSS straps on M8, 6 VDD straps on M9 and 6 VSS straps on M9, joined by 66 M8-M9 via arrays. No supply shape on M1, M2, M3, M5, M6 or M7, and no other via, lies over it.

.. end of generated: keep-out

The M1 and M2 rails end at the keep-out's west edge, because its rows are cut
there, and the M5, M6 and M7 straps stop short of it. The process monitor
and its quiet supply may therefore use M1 to M7 inside the keep-out. The M8
and M9 straps above it are part of the block's own grid and carry the block's
supply, and the M9 straps are also the block's supply pins, so the chip must
put no bump, via or wire of its own on M8 or M9 over the keep-out.

Sizing
------

The sustained workload (both cores in the measured kernel call of bench run
``test=workload`` with the fabric streaming, the sign-off power check's
window) draws 23.23 mW at TT on release 1.1. This replaces the figure of
the whole run (19.75 mW on the layout that this plan was first sized on,
19.36 mW on release 1.1), half of which is reset, image load and read-back.
At 1.25 times 23.23 mW, 29.04 mW at 0.7 V is 41.5 mA on each net, on
average 8.3 mA for each of the five VSS bumps and 6.9 mA for each of the
six VDD bumps. Spread over the 20,728 um2 of core outside the keep-out, the
current density is 2.00 uA/um2. The limit is 3% of 0.7 V, 21.0 mV on each
net at 1.25 times the workload's power. Release 1.2 draws 20.68 mW in
the same window, so the sizing below covers it.

The lower layers only carry current over short distances between straps of
the next layer up. A strap of resistance r per um that collects a current i
per um, fed at both ends a length L apart, drops at most i r L^2 / 8. With the
sheet resistances that the sign-off IR run applies (M1 1.268, M2 0.832,
M5 0.463, M6 0.38, M7 to M9 0.401 ohm per square, from the platform's layer
resistances, with M7's value for M8 and M9, for which the platform gives
none) and the same current density:

.. list-table::
   :header-rows: 1

   * - level
     - collects a strip of (um)
     - fed every (um)
     - drop at 1.25 times (mV)
   * - M1 and M2 rails, in parallel, 27.9 ohm/um
     - 0.27
     - 2.16 (M5)
     - 0.01
   * - M5, 3.86 ohm/um
     - 2.16
     - 4.32 (M6), up to 11.0 over the bank array
     - 0.04, 0.25
   * - M6, 1.32 ohm/um
     - 4.32, up to 11.0 over the bank array
     - 11.25 (M7)
     - 0.18, 0.46
   * - M7, 1.39 ohm/um
     - 11.25
     - 5.625 (M8)
     - 0.12
   * - vias from the rails to M8, with the run's via resistances
     - 
     - 
     - about 0.35

The lower levels therefore take about 1.2 mV, and about 20 mV is left for the
M8 and M9 mesh that spreads the current from the bumps. One net's straps of
width w at pitch p act as a sheet of R p / w, 1.41 ohm per square for 1.6 um at
5.625 um. A sheet fed at the centre of a disc of radius a through a pad of
radius b, with a uniform current density J drawn from it, drops
J R_sheet (a^2 ln(a/b) - (a^2 - b^2) / 2) / 2 from the pad to the rim. The
farthest cell from a VSS bump sits at the northeast corner of the keep-out,
70.3 um from bump B12. Taking that distance as the radius (b = 8 um) gives a
pessimistic estimate of the worst case, because such a disc holds almost
four bumps' share of the cells and the corner also draws on other bumps:

- for 20 mV at the sustained 23.23 mW the straps must be at least 0.93 um
  wide,
- for 20 mV at the plan's estimate of 40 mW (71 mA at 1.25 times) they must
  be at least 1.61 um wide,
- the grid has 1.6 um, for which the estimate gives 11.6 mV at 1.25 times
  the sustained power.

The VDD estimate is lower (66.6 um to the nearest VDD bump, 10.1 mV). On M8 and
M9 the straps of the two nets cover 3.2 um of every 5.625 um, 57% of each
layer, which carries no signals.

Measured drop
-------------

``make ir-report`` reads the node voltages of the sign-off run's static IR
analysis. That run takes the sustained workload's power at TT (the power
check's window) and feeds 0.7 V, the TT
supply (``ir/VDD.tcl`` of the run), not 0.63 V at SS, so every percentage
here is of 0.7 V. The drop is linear in the cell currents, so the drop at
1.25 times the power is 1.25 times the drop that the run measured.

.. list-table::
   :header-rows: 1

   * - net
     - worst at 1.00 times
     - worst at 1.25 times
     - margin to 21.0 mV
     - where
   * - VDD
     - 3.99 mV (0.57%)
     - 4.99 mV (0.71%)
     - 16.0 mV
     - (17.9, 67.8) um, a logic cell rebuilt by repair (``remap11425``)
       between the bank rows in the west, 3.1 um from bank 0, 41.6 um from
       bump B20
   * - VSS
     - 3.85 mV (0.55%)
     - 4.81 mV (0.69%)
     - 16.2 mV
     - (45.8, 45.9) um, a hold buffer (``hold13113``) 2.2 um from bank 5,
       31.8 um from bump B01

Both worst nodes lie in channels of the bank array beside a bank, where M5
and M6 both run at twice their pitch. The drop there moves with the cells that the
layout puts into the channels: release 1.0 had 4.96 mV on VSS at 1.25 times
in the eastern channel, and the closed layout before the compare floor had
7.66 mV at a clock buffer in the same channel (run record "Sign-off of the
closed layout").

.. generated: drop map (written by scripts/doc_tables.py from the IR run of runs/2026-12-24-logic-fixes.rst; do not edit by hand)

Worst drop in each region at 1.25 times the workload's power, VDD / VSS in mV, north at the top. The limit is 21.0 mV.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 0 to 43
     - x 43 to 87
     - x 87 to 130
     - x 130 to 173
   * - 97 to 130
     - 3.05 / 3.54
     - 3.21 / 4.20
     - 3.33 / 4.28
     - 2.14 / 2.02
   * - 65 to 97
     - 4.52 / 3.86
     - 3.99 / 4.02
     - 3.25 / 3.18
     - 3.04 / 3.50
   * - 32 to 65
     - 4.16 / 4.24
     - 4.07 / 3.94
     - 3.18 / 3.85
     - 3.17 / 4.10
   * - 0 to 32
     - 3.13 / 3.74
     - 2.95 / 3.16
     - 1.76 / 3.09
     - 1.60 / 3.25

.. end of generated: drop map

The table and map are release 1.2's layout in the sustained window. The
measured worst drop leaves 16.0 mV on VDD and 16.2 mV on VSS at 1.25 times
the power, and the limit would be reached only at 5.3 times the sustained
power on VDD (21.0 / 3.99) and 5.5 times on VSS (21.0 / 3.85). Release 1.1
gave VSS 5.14 mV (0.73%) and VDD 4.68 mV (0.67%) at 1.25 times its 23.23 mW,
and the power-recovery candidate VSS 5.52 mV (0.79%) and VDD 5.29 mV (0.76%)
at 1.25 times its 20.74 mW (run record "Power recovery"). The worst nodes
move with the cells that each build puts beside the banks. The SRAM share of the power rests on the
typical-only macro view, which charges more than the specification's 2.0 mW
per macro accessed every cycle at 960 MHz, or 2.2 mW at 1,056 MHz with the
same energy per access ("Gable-MCU integration notes", section "SRAM
model"), so these figures are estimates that err on the high side for the
macros. The IR report takes the estimate at the period of the grade that it
reads.

What the chip must provide
--------------------------

- Bumps on the eleven sites above, each joined to every M9 strap of its own
  net under its pad and to none of the other net. The IR analysis takes each
  bump as an ideal source on those straps.
- No bump over the keep-out, and nothing of the chip's own on M8 or M9 over
  it.
- A share of the drop for the package, the bumps and any chip wiring above
  M9. The drops add, so the chip's part must stay within 3% less the block's
  0.71% (VDD on release 1.2 at 1.25 times its sustained power), that is
  2.29% of 0.7 V (16.0 mV), if the 3% is to hold from the package to the
  cells.

Not checked
-----------

- Electromigration. The IR run writes element currents (at most 0.61 mA on
  VDD and 0.66 mA on VSS at release 1.2's sustained power), but the kit has no
  current-density rules to hold them to.
- Dynamic drop, and the drop at SS, 0.63 V, where the power is not taken.
- The resistance of the bumps, pads and vias to M9, which the IR analysis
  leaves out by feeding the straps directly.
- The sheet resistance of M8 and M9, which is M7's value (see above).
