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
