Gable-MCU integration notes: compact outline
============================================

The compact outline is the same ``gable_mcu`` block, with the same netlist,
in a smaller die: 159.462 x 119.61 um (19,073 um2, 84.7% of the standard
outline), signed off at 960 MHz alone (``signoff/gable_mcu_compact.toml``).
Its ports, protocols, budgets, registers, resets, modes, regulator loop,
scan, memory BIST, SRAM model and spare cells are the standard outline's,
and "Gable-MCU integration notes" gives them. These notes give what differs:
the outline, keep-out, pins, clock arrival, power, drop and views, with the
figures of its routed DEF (sha256 21e908bd) and its whole sign-off run,
recorded in ``runs/2026-12-23-compact-signoff.rst``. The tables marked as
generated are written by ``make OUTLINE=compact doc-tables``, and the bumps
and grid are in "Gable-MCU compact outline: bump and grid plan".

Software sees no difference between the outlines. Both run the same
netlist, so every register, reset value, interrupt and latency is the same,
and ``REVISION`` reads 0x4741_0105 on both. The register identifies the
logic and its metal fixes, not the outline.

Telling the views apart
-----------------------

Both outlines' views carry the same cell name, ``gable_mcu``, and the same
ports, so a chip takes one of them and never both. They are told apart by
the following, all of which the chip's library should check on import:

.. list-table::
   :header-rows: 1

   * - item
     - standard outline
     - compact outline
   * - build command and folder
     - ``make views``, ``build/views``
     - ``make OUTLINE=compact views``, ``build/compact/views``
   * - abstract (``gable_mcu.lef``)
     - ``SIZE 173.340 BY 129.870``
     - ``SIZE 159.462 BY 119.610``
   * - routed DEF, sha256
     - 820eb7c7 (``DIEAREA ( 0 0 ) ( 173340 129870 )``)
     - 21e908bd (``DIEAREA ( 0 0 ) ( 159462 119610 )``)
   * - sign-off configuration
     - ``signoff/gable_mcu.toml`` and ``signoff/gable_mcu_1056.toml``
     - ``signoff/gable_mcu_compact.toml``
   * - pin and bump files
     - ``flow/pins.csv``, ``flow/bumps.csv``
     - ``flow/compact/pins.csv``, ``flow/compact/bumps.csv``
   * - grades
     - 960 MHz and 1,056 MHz
     - 960 MHz
   * - cell area in the timing models (``area``)
     - 12,616.329 um2
     - 12,465.426 um2

The timing models, SDC and extraction of one outline do not fit the other:
the clock trees, the port paths and the wires differ, so each outline is
timed with its own views.

Outline and keep-out
--------------------

The die is 159.462 x 119.61 um, a ratio of 1.3332, with the core 1.08 um
inside each edge. Signals use M1 to M7 and the block's own supply grid uses
M8 and M9.

The keep-out is the southeast corner, 31.914 x 32.13 um (x 127.548 to
159.462 um, y 0 to 32.13 um), a fifth of the width on a side rounded up to
whole rows and sites. It has the standard outline's rules: no cell of the
block, routing blockages on M1 to M7, no bump above it, and only the block's
M8 and M9 straps and the vias between them over it ("Gable-MCU compact
outline: bump and grid plan", section "Keep-out", counts them). The monitor
and its quiet supply must stay on M1 to M7 and be brought in from the east
or south edge, and the chip must put nothing of its own on M8 or M9 over
the keep-out.

Pins
----

The pins keep the standard outline's sides, order and layers: the fabric
port on the west edge on M4, everything else on the north and south edges
on M5, and nothing on the east edge. Each pin stands at its standard
position scaled to the new edge and snapped to its layer's tracks
(specification, "Compact outline", "Pins"). The south pins end 1.8 um west of
the keep-out. The pin file ``flow/compact/pins.csv`` was written once from
the first routed layout on this die, the floorplan places every pin from
it, and ``make OUTLINE=compact views`` fails on a pin that moved. "Gable-MCU
compact outline: pins" (``doc/pins_compact.rst``) lists every pin with its
centre.

.. generated: pins by edge (written by scripts/doc_tables.py from the routed DEF of runs/2026-12-24-logic-fixes.rst (sha256 811ca5bd88adaaeb); do not edit by hand)

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - pins
     - direction
     - layer
     - shape (um)
     - centres (um)
   * - west
     - ``fab_req_wdata``
     - 64
     - input
     - M4
     - 0.084 x 0.024
     - y 30.780 to 63.564
   * - west
     - ``fab_rsp_rdata``
     - 64
     - output
     - M4
     - 0.084 x 0.024
     - y 53.436 to 63.756
   * - west
     - ``fab_req_addr``
     - 11
     - input
     - M4
     - 0.084 x 0.024
     - y 83.100 to 89.772
   * - west
     - ``fab_req_write``
     - 1
     - input
     - M4
     - 0.084 x 0.024
     - y 87.084
   * - west
     - ``fab_req_valid``
     - 1
     - input
     - M4
     - 0.084 x 0.024
     - y 87.804
   * - west
     - ``fab_req_ready``
     - 1
     - output
     - M4
     - 0.084 x 0.024
     - y 87.900
   * - west
     - ``fab_rsp_valid``
     - 1
     - output
     - M4
     - 0.084 x 0.024
     - y 88.956
   * - north
     - ``reg_addr``
     - 16
     - input
     - M5
     - 0.024 x 0.084
     - x 1.884 to 128.220
   * - north
     - ``clk_core``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 80.892
   * - north
     - ``irq_ext``
     - 8
     - input
     - M5
     - 0.024 x 0.084
     - x 93.372 to 95.388
   * - north
     - ``reg_rdata``
     - 32
     - output
     - M5
     - 0.024 x 0.084
     - x 98.940 to 126.780
   * - north
     - ``reg_wdata``
     - 32
     - input
     - M5
     - 0.024 x 0.084
     - x 100.524 to 125.964
   * - north
     - ``irq_out``
     - 1
     - output
     - M5
     - 0.024 x 0.084
     - x 103.068
   * - north
     - ``clk_aon``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 115.068
   * - north
     - ``vreg_code``
     - 8
     - output
     - M5
     - 0.024 x 0.084
     - x 115.164 to 120.012
   * - north
     - ``vreg_req``
     - 1
     - output
     - M5
     - 0.024 x 0.084
     - x 121.452
   * - north
     - ``vreg_ack``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 121.548
   * - north
     - ``reg_write``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 122.220
   * - north
     - ``rst_core_n``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 126.300
   * - north
     - ``rst_aon_n``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 126.684
   * - north
     - ``reg_req``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 127.740
   * - north
     - ``reg_ack``
     - 1
     - output
     - M5
     - 0.024 x 0.084
     - x 128.316
   * - south
     - ``scan_in``
     - 16
     - input
     - M5
     - 0.024 x 0.084
     - x 1.932 to 125.628
   * - south
     - ``scan_out``
     - 16
     - output
     - M5
     - 0.024 x 0.084
     - x 53.628 to 55.500
   * - south
     - ``scan_en``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 78.156
   * - south
     - ``mbist_fail``
     - 1
     - output
     - M5
     - 0.024 x 0.084
     - x 93.468
   * - south
     - ``mbist_start``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 101.484
   * - south
     - ``mbist_done``
     - 1
     - output
     - M5
     - 0.024 x 0.084
     - x 102.204
   * - south
     - ``test_mode``
     - 1
     - input
     - M5
     - 0.024 x 0.084
     - x 125.724

.. end of generated: pins by edge

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide,
over the whole height of the die.

Clocks and port budgets
-----------------------

The clocks, their periods and the port budgets are the standard outline's
at 960 MHz ("Gable-MCU integration notes", sections "Clocks" and "Ports and
budgets"). Each budget counts from the mean arrival of the port's clock at
the block's registers, which is the compact layout's own:

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at the registers, SS / TT / FF
   * - ``clk_core``
     - 280.5 / 203.6 / 161.0 ps
   * - ``clk_aon``
     - 96.1 / 69.5 / 55.0 ps

These are the sign-off run's clock arrival figures (func mode, the same in
shift and BIST). Its clock skew figure is 41.3 ps (48.3 ps on the standard
outline). The port registers lie within 9.9 ps of their clock's mean
arrival in func and BIST at every corner (9.1 ps on the standard outline),
and within 29.9 ps in shift, where every scan flop counts as a port
register. At SS a
fabric input may thus arrive up to 470 ps after the clk_core edge as the
block's registers see it, and that edge comes 280.5 ps after the edge at the
``clk_core`` pin, and the chip must balance its clock to the fabric master
against that arrival. All minimum delays are 0, as on the standard outline.

Slack of the compact layout at sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func and mbist
     - +39.9 / +209.5 / +289.0
     - +23.1 / +15.3 / +8.0
   * - shift (100 MHz)
     - +821.4 / +881.4 / +916.4
     - +23.1 / +15.0 / +8.0

Scan, BIST and resets
---------------------

The block has the same 16 scan chains, the same flops and lock-up latches,
stitched by location after global placement on this layout, so the order of
the flops along a chain is this layout's own. ``make OUTLINE=compact
checks`` simulated shift through every chain, the BIST and the resets on
the compact final netlist, and all passed in the sign-off record above.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - compact outline
     - standard outline at 960 MHz (release 1.3)
   * - sustained workload at TT (the power check's window)
     - 19.96 mW
     - 20.61 mW
   * - standby at TT (run bits clear, fabric idle, both clocks running)
     - 2.76 mW
     - 2.84 mW
   * - SRAMs in the sustained window (typical-only view)
     - 7.72 mW
     - 7.64 mW
   * - leakage
     - 1.10 mW
     - 1.12 mW

The sustained figure is the sign-off power check's, the standby figure the
standby run's (``make OUTLINE=compact standby``), and the SRAM figure
``make OUTLINE=compact ir-report``'s. The standby window has the register
port active, as on the standard outline. The SRAM share rests on the
typical-only macro view, so these are estimates.

Supply, bumps and drop
----------------------

The block needs eleven bumps, six VDD and five VSS, on the sites of
``flow/compact/bumps.csv``: a 45 um checkerboard centred on this die, with
its southeast site over the keep-out left out. Each bump must join every M9
strap of its own net under its pad and none of the other net.

The static drop at 1.25 times the sustained power, against the TT supply of
0.7 V, is 0.63% on VDD and 0.81% on VSS (4.38 and 5.64 mV against 21.0 mV),
from ``make OUTLINE=compact ir-report``. The chip's share (package, bumps,
pads and wiring above M9) must fit in the rest of the 3%, 2.19% of 0.7 V
(15.4 mV). The plan's sizing, the drop by region at 1.0 and 1.25 times and
what the chip must provide are in "Gable-MCU compact outline: bump and grid
plan".

Views
-----

``make OUTLINE=compact views`` writes the same set of views as the standard
outline (abstract, routed database, GDS, netlists with and without physical
cells, timing models at SS, TT and FF in func mode, the sign-off extraction
and the SDC of each mode) into ``build/compact/views/``, each named after the
block, and reads each back with the tool that takes it at the chip. They
are made from the compact outline's final routed database and its sign-off
run's extraction, and are never committed. What each view holds is given in
"Gable-MCU integration notes", section "Views"; the only differences are the
outline, pins, wires and timing of this layout. There is no 1,056 MHz view
of this outline.

Open items
----------

The standard outline's open items ("Gable-MCU integration notes", section
"Open items") all apply to this outline too, apart from those tied to the
1,056 MHz grade. Two are its own:

- It is signed off at 960 MHz only, with no faster grade.
- Its views share the standard outline's cell name, so the checks in
  "Telling the views apart" are the chip's only guard against mixing them.
