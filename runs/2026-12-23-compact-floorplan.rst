Compact outline: floorplan attempts
===================================

The compact derivative takes the shared netlist into a 4:3 die of at most
19,135 um2. The plan ("Compact outline" in the specification) puts the two
bank rows against the north and south core edges with one crossbar channel
of 33.45 um between them, narrows the fabric strip to 10.80 um and the pin
channels to 15.12 um, and raises the placement density target to 0.70. The
layout is built for 960 MHz alone. Three attempts were placed and routed,
each with 4 threads (8 in detailed routing), from ``make OUTLINE=compact
route`` with the attempt's settings.

.. list-table::
   :header-rows: 1

   * - attempt
     - die (um)
     - north row
     - placed WNS at SS (ps)
     - placed area (um2)
     - global route, after repair (ps)
     - overflow
     - routed WNS / hold (ps)
     - router violations
     - routed area (um2)
   * - 1
     - 159.48 x 119.61
     - MY, R0
     - -3.43
     - 12,396
     - +25.35
     - none
     - +37.98 / +7.99
     - 0
     - 12,680
   * - 2
     - 159.462 x 119.61
     - R180, MX
     - -18.66
     - 12,411
     - +31.15
     - none
     - +42.10 / +7.64
     - 0
     - 12,653
   * - 3
     - 159.462 x 119.61
     - MY, R0
     - +32.70
     - 12,396
     - +37.85
     - none
     - +50.34 / +8.02
     - 0
     - 12,649

Areas are the router's design area (cells, taps and macros). The released
standard layout, built for 1,056 MHz, read -76.44 ps placed, 12,483 um2
placed and 12,835 um2 routed. Slacks of the placed and routed rows are the
flow's own timer at SS with the flow's margins, not sign-off's.

Attempt 1 showed that the arrangement works. Placement put 618 um2 in the
fabric strip (49%), 1,960 um2 in the crossbar channel (60%), 1,360 um2 in
the pin channels (54%) and 2,840 um2 east of the array (59%). Global routing
left no overflow, with 1.0 to 1.1% of the die above the router's fill and
the tightest gcells at the mouth of the west pin channel (x about 30 um,
y 53 to 62 um), and detailed routing left no violation. Its die width of
159.48 um is 2,953.3 sites, so the die and the keep-out's west edge were off
the site grid, and the width was cut to 2,953 sites (159.462 um).

Attempt 2 flipped the north row top to bottom, so that its address and
control pins, at the top of an unflipped macro, face the crossbar channel
rather than the core edge. It routed 8 ps worse than attempt 3, which
differs from it in the north row alone. The worst routed paths of both run
inside core 0 or core 1 (multiplier operands and results into the CSRs and
the store buffer), not from a core to a bank, so the flip gained nothing
there and was dropped::

  attempt 2  +42.10  core[0].u_core.ex_from_reg2_q -> core[0].u_core.u_multiplier.partial0_q[35]
  attempt 3  +50.34  core[1].u_core.mul_result_q[7] -> core[1].u_core.u_csr.mepc_q[3]

Attempt 3 is the layout. Its pins (scaled from the standard pin file) and
its 40 spare groups were written to ``flow/compact/pins.csv`` and
``flow/compact/spare_groups.csv`` from its routed DEF, and the layout was
then built again from the committed files.

The placed utilization by the floorplan check is 70.8% and the routed one
72.2% (before the threshold-voltage recovery), against our own ceiling of
74%.
