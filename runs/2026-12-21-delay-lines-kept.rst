Delay lines kept
================

With every delay-line cell kept, synthesis gave 44,522 cells (8.6% SLVT) and
the floorplan 173.1 x 129.9 um at 54.0%. Placement holds 53,016 components:
49,408 standard cells, 3,600 taps and end caps, and the eight macros, so
``NUM_CORES`` stays at 2.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS
     - setup TNS
     - hold WNS at FF
   * - func
     - +23.2
     - 0
     - -11.9
   * - mbist
     - +23.2
     - 0
     - -11.9
   * - shift
     - +28.2
     - 0
     - -11.9

Keeping the 256 delay lines cost 21 ps of setup against the run that lost
them. The hold misses are SRAM data inputs, which the clock tree stage
repairs. Not yet checked here: propagated clocks, routing and extracted
parasitics.
