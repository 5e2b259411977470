Gable-MCU integration notes
===========================

``gable_mcu`` is one flat hard block with two clocks, two resets, four ports
and the test pins. Every port and register is listed in "Gable-MCU
interface". These notes give what the chip around the block must provide.

Clocks
------

``clk_core`` runs at 960 MHz and ``clk_aon`` at 19.2 MHz, asynchronous to each
other. The block was constrained with 30 ps of setup and 8 ps of hold
uncertainty on both. For scan shift both clocks must be driven at 100 MHz.
Memory BIST runs with the functional clocks.

Resets
------

``rst_core_n`` and ``rst_aon_n`` are asserted low and asynchronously, and each
is released inside the block on the second edge of its own clock. Each clock
must run while its reset is asserted, for at least two of its edges, because
every flop other than the reset synchronizers has a synchronous reset.

The resets may be asserted and released in any order, and either may be
asserted alone. The cores stay held after ``rst_core_n`` until software sets
their run bits through the register port, so code must be loaded through the
fabric port first. After either reset the block sends its current voltage
code to the regulator before the loop takes any step.

Fabric port
-----------

The fabric master must be reset with ``rst_core_n``, because reads outstanding
at a reset are discarded and never answered. ``fab_req_ready`` is low while
the clk_core domain is in reset and while the memory BIST runs. The response
channel has no back-pressure, so the master must take one response per
cycle. Every fabric signal is registered at the west edge, and 470 ps of each
clk_core period belong to the chip on both inputs and outputs.

Register port
-------------

The register port is a four-phase handshake on ``clk_aon`` on the north edge.
Inputs may arrive up to 40% of the clk_aon period (20.8 ns) after the edge,
and the chip may use 40% of the period on the outputs. The master should be
reset with ``rst_aon_n``. A reset of clk_aon drops a transfer in flight, and
the master must wait for ``reg_ack`` low before it starts a new one. A
clk_core register does not answer while the clk_core domain is in reset, so
the master must not time out on it.

Regulator port
--------------

``vreg_req``, ``vreg_code[7:0]`` and ``vreg_ack`` form a four-phase handshake
on ``clk_aon``, with 50% of the clk_aon period (26.0 ns) outside the block.
The code is stable while ``vreg_req`` is high. The regulator should act on a
code only at the rising edge of ``vreg_req``. After a clk_aon reset the block
may lower ``vreg_req`` before ``vreg_ack`` has risen, and it raises a new
request only once ``vreg_ack`` is low. The reset code is 0x80, and the lower
code limit resets to it. Software must never program a lower limit below the
code that gives 0.63 V, so the chip team must supply that code for the
regulator used.

Interrupts
----------

``irq_ext[7:0]`` are level inputs that may change at any time. Each is
synchronized into clk_core, so a level must stay high until software clears
it at its source. ``irq_out`` is a level on clk_core, and a receiver on
another clock must synchronize it. It is low while the clk_core domain is in
reset.

Test pins
---------

``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``,
``mbist_start``, ``mbist_done`` and ``mbist_fail`` are on the south edge. In
operation ``scan_en`` and ``test_mode`` must be tied low. ``test_mode``
bypasses the reset synchronizers, so the resets are then driven directly by
the tester. ``mbist_start`` may be asynchronous, and a start is refused while
any core's run bit is set.

Power and bumps
---------------

Supply enters only through the package bumps over the block, at a 45 um pitch
in a checkerboard centred on the outline, with VDD at the southwest site. Of
the twelve sites the southeast one lies over the keep-out and has no bump, so
the block has six VDD and five VSS bumps. The IR limit of 3% is counted from
the bumps, so the package and any chip grid above them are outside the
block's budget. The block's grid uses M8 and M9 for power only, and signals
stay on M1 to M7.

Keep-out
--------

The southeast corner is a square one fifth of the block's width on a side
(about 34.5 um) for the chip's process monitor and its quiet supply. It holds
no cells of the block and no signal routing, and no bump sits above it. Only
the block's M8 and M9 straps cross it, so the monitor's own wiring must stay
below M8 and must be brought in from the east or south edge.

Views
-----

``make views`` writes the hand-off views into ``build/views/``, each named
after the block. They are made from the final routed database and the
sign-off run's extraction, so they can be built once ``make signoff`` has
run, and they are never committed. The same target then reads every view
back with the tool that takes it at the chip, and stops if a read fails or a
view is empty.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``gable_mcu.odb``, ``gable_mcu.gds``
     - routed database, and the GDS with fill as streamed for sign-off
     - the router's database, KLayout
   * - ``gable_mcu.lef``
     - abstract (outline, pins, obstructions)
     - the router's database
   * - ``gable_mcu.v``, ``gable_mcu_physical.v``
     - final netlist without and with taps and fill
     - static timing, the router's database
   * - ``gable_mcu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models in func mode
     - static timing
   * - ``gable_mcu_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off extraction
     - the router's database, static timing
   * - ``gable_mcu_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - constraints of each mode as signed off
     - static timing

The abstract gives every signal pin with its layer and shape as placed (M4
on the west edge, M5 on the north and south edges). M1 to M7 are obstructed
over the whole outline, keep-out included. VDD and VSS are pins on M9 at the
bumps only. Each bump is one port, made of the parts of its own net's M9
straps that lie under its 16 um pad. The M8 and M9 straps between the pads
are not in the abstract, so the chip must route no signal over the block on
M8 or M9. The netlist with physical cells also carries the supply
connections of every cell.

The timing models are written at each corner in a session of their own, in
func mode, from a copy of the constraints without ``set_driving_cell``. They
hold the block's own side of each port path, that is the setup and hold of
each input and the clock-to-output of each output, counted from the block's
clock pin with the tree's latency inside the arcs. The budgets that the chip
may use (470 ps on the fabric port, 40% and 50% of the clk_aon period on the
register and regulator ports) are not in the models and stand in the SDC.
The asynchronous inputs (``irq_ext``, ``mbist_start`` and the resets) have a
setup arc and no hold arc, where the SDC bounds them by 1 ns instead.
``scan_en`` and ``test_mode`` have no arcs in func mode, and
``reg_addr[1:0]`` are not read. The SRAM timing inside the models rests on
its typical-only view (derated by 10%), so those arcs are estimates.

The SDC views are written with propagated clocks from the routed database
with the three corners' parasitics loaded. Each port budget counts from a
fixed register clock pin (``-reference_pin``), the one whose arrival lies
nearest the clock's mean at every corner. Read back with the netlist and
SPEF, they give the sign-off slacks to within 0.6 ps (run record "Hand-off
views"). The reasons for each exception are given in ``constraints/``.
