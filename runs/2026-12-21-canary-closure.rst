Canary windows closed
=====================

The window check failed on the routed layout of the frozen RTL, at SS setting
0 from 48.8 to 307.9 ps with a spread of 259 ps. Six layouts later it passes at
every setting at SS and FF, with setup and hold met in every mode. This record
gives the causes in the order they were found and the figure each fix moved.

How the windows were measured
-----------------------------

The first thing we found was in the check itself. The make rules gave the
timer checks no parasitics, so the "routed" window and compare figures of the
frozen layout were placement estimates with ideal clocks. With the sign-off
run's SS and FF extraction and propagated clocks, the same layout gave:

.. code-block:: text

   window: ss setting 0    42.5 ps (core1.mul[1]) to  303.4 ps (core1.load[0])
   window: ss setting 7   228.9 ps (core1.mul[1]) to  487.2 ps (core1.load[0])
   compare: core 0 worst slack 329.1 ps
   compare: core 1 worst slack 331.5 ps

The checks now read the flow's extraction of the routed design by default and
the sign-off run's extraction at each corner under ``make signoff``.

The second finding was the window's definition. The check took the latest
arrival of either edge at each D pin, so a canary whose data rose late and a
main flop whose data fell late were compared with each other, and the main
path's rise-to-fall difference entered the window. The check now takes each
edge on its own: the arrival of a rising edge at the canary less the arrival
of a rising edge at the main flop, and the same for falling edges. Every
window of either edge must lie within 0 to 250 ps and within 40 ps of all the
others at the same setting. This is stricter than before, since one setting
now has twice as many windows to agree.

Causes and fixes
----------------

The path reports of the frozen layout showed four causes.

- Bit 0 of each group had the injection gate in its canary path, about
  100 ps. The injection now comes from a flop of its own into the reduction.
- Hold repair put buffers between the RTL's tap (the next value ahead of the
  main flop's reset gate) and the main flop's D pin, which took their delay
  (one HB1xp67 was 51 ps) off the window. The flow now moves each delay line
  onto its main flop's own D net after every step that can change it.
- Canaries sat up to 64 um from their main flops, and 104 of 256 were on
  another clock leaf. Each pair is now one placement block and shares its
  main flop's leaf.
- Setting 7 reached about 280 ps at SS once the tap was at the D pin, with
  26.6 ps a step and about 94 ps for the mux and reset gate. The delay line
  was chosen again from the library's tables (see the specification, "Delay
  line").

The injection flop had been taken back once because its placement left one
congested gcell at bank 6's pin edge. Its first run here stopped at the same
kind of place: two gcells at bank 2's pin edge one track short on M6, the
only horizontal layer over the macros. The M6 straps were thinned over the
whole bank array, and no later run had overflow. The gate for detailed
routing also counted gcells that the congestion report lists as full over all
layers, while the router's own table showed no layer over capacity. Such a
layout (three entries) routed with 0 violations, so the gate now takes the
router's verdict, which stops on any overflow.

.. list-table::
   :header-rows: 1

   * - layout
     - SS setting 0 (ps)
     - SS setting 7 (ps)
     - worst spread (ps)
     - routed setup / hold (ps)
   * - frozen RTL, extracted
     - 42.5 to 303.4
     - 228.9 to 487.2
     - 261 (either edge)
     - +46.8 / +5.5 (sign-off)
   * - SLVT buffers and AO22 mux, injection flop, taps at the D net, pairs
       beside each other on one leaf
     - 70.6 to 103.9
     - 195.9 to 246.1
     - 50.2 (either edge)
     - +33.8 / +5.7
   * - same, weak tap drivers upsized
     - 71.8 to 103.6
     - 198.9 to 249.0
     - 50.1 (either edge), 56 per edge
     - +42.4 / +6.5
   * - inverter pairs and AOI22, OAI22, NAND2 mux
     - 52.3 to 84.0
     - 189.1 to 234.9
     - 46.4
     - +26.0 / +6.7
   * - INVx2 at each tap, mux cells beside their taps
     - 53.5 to 107.0
     - 174.6 to 214.8
     - 53.6
     - +46.5 / +6.3
   * - blocks legalized with the main flop and held, weak taps buffered
     - 53.1 to 80.3
     - 172.5 to 204.7
     - 34.2
     - +31.1 / +4.9

Slacks in the table are the flow's extracted figures at SS (setup) and FF
(hold), except the first row. Windows from the second row on are per edge
only where the spread says so.

The buffer and AO22 line met 250 ps but spread over 56 ps per edge. Its
falling edge was 28 ps slower than its rising edge at setting 7, because an
AO22's output falls through its series pull-up, so the two edges of one
canary disagreed by more than half the limit. Inverter pairs pass one rising
and one falling output for either edge, and the AOI22, OAI22 and NAND2 levels
one series pull-up and one series pull-down per pair. That brought the edges
within about 9 ps of each other.

What was left correlated with two things (256 canaries, SS):

.. code-block:: text

   fall 0 slew r=0.86 slope=0.14      slew at the main flop's D pin
   fall 7 hpwl r=0.65 slope=4.88      span of the delay-line cells (um)
   fall 7 skew r=-0.03 slope=-0.48    pair clock skew, within 2 ps

A weak gate on the main D net (NOR2xp33 and O2A1O1Ixp33 at 120 to 170 ps of
slew) slowed the line's first stages. The flow upsizes such a driver within
its family until the slew is 50 ps or less, and where no larger cell exists it
puts a BUFx4 in front of the D net if the main flop has 40 ps of setup slack.
Detailed placement had scattered the delay lines over spans of 4.2 to 8.6 um,
about 5 ps per um at setting 7, and incremental placement drew main flops up
to 48 um away from lines held alone. Each pair is now a block of three rows
(line, main flop, canary and the rest of the mux), legalized among the blocks
before the rest of the placement and held FIRM. The widest line is then
4.16 um and the largest canary-to-main distance 1.51 um.

Closed layout
-------------

.. code-block:: text

   canary: final largest canary-to-main distance 1.51 um (core0.alu[13]), delay-line cells within 2.59 um, widest line 4.16 um
   canary: final 0 delay-line inputs off their main flop's D net, 0 canaries on another clock net, 0 cells between a delay line and its canary
   clock ss canary pairs: largest skew 1.5 ps (core0.alu[24])
   window: ss setting 0    53.1 ps (core1.load[1] rise) to   80.3 ps (core1.load[29] fall)
   window: ss setting 7   172.5 ps (core0.mul[4] rise) to  204.7 ps (core1.load[29] fall)
   window: ff setting 0    30.3 ps (core0.load[2] rise) to   45.1 ps (core0.mul[13] fall)
   window: ff setting 7   100.8 ps (core1.branch[29] rise) to  114.6 ps (core1.load[29] fall)
   PASS window: every window of either edge within 0.0 to 250.0 ps and within 40.0 ps of the others at each setting

The widest spread is 34.2 ps at SS setting 5 and 16.8 ps at FF setting 5.
The compare slack is 300.2 ps on core 0 and 325.3 ps on core 1 with the
flow's extraction. Those windows and slacks come from the layout that
``make final`` built from the sources of commit ``6fbf483``.

Not done
--------

The window check runs at SS and FF with the flow's single extraction for both
corners, and under ``make signoff`` with the sign-off run's extraction of each
corner. The spread has about 6 ps to spare at SS, and we have not taken apart
what remains of it. The window limits rest on the flop's setup and hold
being alike for the canary and its main flop, which are the same cell; their
D-pin slews differ, and that part of the window is not measured.
