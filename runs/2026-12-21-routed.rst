Clock tree, routing and finish
==============================

The first routed layouts decided three things.

SRAM clock pins. Taking the macros' clock pins off during the tree build and
reconnecting them afterwards left each bank's clock gate where placement had
put it, up to 55 um from its macro. The macros then got their clock at 367 to
449 ps at SS against 215 to 244 ps for the registers, with 350 ps of slew, and
hold repair added 5,346 buffers. Each macro is the only load of its own gate,
so the tree builder has no group of macros to move onto a tree of their own.
The pins now stay connected, and the clock report of the tree stage fails when
the macros fall more than 30 ps outside the registers' range.

Clock slew. One leaf buffer drove ten clock gates spread over 85 um (75 ps of
slew at TT). Holding sink clusters to 40 um brought the worst clock pin under
the kit's 60 ps at TT in every later run.

Congestion. All global-route overflow sat in the crossbar channel between the
bank rows (x 72 to 91 um, y 62 to 63 um), a band of return-mux cells whose
selects run east to west, at about 30% cell density. Every over-full edge had
physical tracks free, so the horizontal layers were derated least (M2 0.20,
M4 and M6 0.05, M3 0.35, M5 and M7 0.10). Global route then ended with no
overflow and detailed routing with no violations.

Shift-mode hold. The functional constraints drop hold between the two clocks,
but in shift they run from one source and the clk_aon tree is about 160 ps
shorter, so 49 shift paths missed hold at the first partial sign-off. Every
repair after the tree now sees the shift mode beside func.

The layout that was signed off came from ``make final`` on a clean build of
commit ``525cf16``'s sources (synthesis to GDS in about ten minutes on four
threads, eight for detailed routing):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - router violations
   * - global route, before repair
     - -48.1
     - -5.5
     - 0
     -
   * - global route, repaired
     - +14.7
     - +6.3
     - 0
     -
   * - detailed route, extracted
     - +33.8
     - +1.6
     - 0
     - 0

At SS the registers' clock arrives after 230 to 258 ps and the macros' after
223 to 234 ps. The worst clock-pin slew at TT is 56.1 ps, on a clock gate.
