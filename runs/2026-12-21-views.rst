Hand-off views
==============

``make views`` was run on the routed build of commit ``e3bb042``, the layout
that the whole sign-off run read (the DEF and GDS hashes in its report match,
and so do all its source inputs). The final folder was copied into this
build and the sign-off run's parasitics were linked, so no layout step ran.
From an empty ``build/views/`` the target took 10 minutes 56 seconds, of
which the nine static-timing sessions of the read-back took about nine.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - made by
   * - ``gable_mcu.odb``
     - 165,520,047
     - copy of ``build/final``
   * - ``gable_mcu.gds``
     - 92,387,174
     - copy of ``build/final``
   * - ``gable_mcu.lef``
     - 48,096
     - ``flow/abstract.tcl``
   * - ``gable_mcu.v``
     - 7,258,415
     - ``flow/abstract.tcl``, byte for byte the netlist of ``build/final``
   * - ``gable_mcu_physical.v``
     - 25,211,556
     - ``flow/abstract.tcl``
   * - ``gable_mcu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 746,458, 783,943, 780,834
     - ``flow/timing_view.tcl``, one session a corner
   * - ``gable_mcu_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 98,681,209 each
     - copies of the sign-off extraction
   * - ``gable_mcu_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - 153,414, 153,282, 153,414
     - ``flow/constraint_view.tcl``, one session a mode

The database holds 310,314 instances. 255,956 of them are physical-only
(3,600 taps and 252,356 fillers, no decaps), which leaves 54,358 logic cells
including the eight SRAMs. The abstract has 286 signal pins (143 on M4 at the
west edge, 106 on M5 at the north edge and 37 on M5 at the south edge), VDD
at 6 bumps and VSS at 5, each bump on three straps of its own net, and M1 to
M7 obstructed over the whole 173.34 x 129.87 um outline.

The three SPEF files are identical, because the kit has one set of
extraction rules and sign-off extracts once for all corners. The func and
mbist SDC views are identical as well, since the two modes share every
constraint. Both SDC views of those modes count the clk_core budgets from
``core[1].u_core.wbreg_value_q[11]$_SDFF_PP0_/CLK`` and the clk_aon budgets
from ``u_reg_bridge_aon.u_ack_sync.stage1[22]$_DFF_P_/CLK``.

Read-back
---------

Every view was read by the tool that takes it at the chip. The router's
database read the database, the LEF (into the same database, compared with
the block's own pins and obstructions), each SPEF under its own name (every
driver of a routed net annotated) and the netlist with physical cells (linked
from the kit's LEFs, compared instance by instance with the database). Static
timing read the netlist, the SPEF and the SDC of each mode at each corner
with the kit's Liberty, and each corner's timing model in that corner's func
session. KLayout read the GDS. The lines of ``build/views_work/read.txt``,
shortened:

.. code-block:: text

   read gable_mcu.odb: block gable_mcu, 173.340 x 129.870 um, 310314 instances (54358 logic), 56164 nets
   read gable_mcu.lef: macro gable_mcu, class BLOCK, 173.340 x 129.870 um, 288 pins match the database,
     VDD on 6 and VSS on 5 bumps, M1 to M7 closed over the outline and the 7 keep-out obstructions
   read gable_mcu_SS.spef: every routed net annotated at SS, 12 drivers without wires left out
   read gable_mcu_physical.v: 310314 instances as in the database, 255956 of them physical-only, every supply pin connected
   read gable_mcu_func.sdc with gable_mcu.v at SS: 2 clocks propagated, check_setup clean, worst setup slack 46.78 ps, hold 17.94 ps
   read gable_mcu.v: 54358 instances, the database's logic cells
   read gable_mcu_SS.lib: cell gable_mcu, 286 ports as in the netlist, arcs 2 width, 2 period, 2 min clock tree path,
     2 max clock tree path, 254 Reg Clk to Q, 4 combinational, 142 hold, 155 setup,
     ports without arcs: reg_addr[0] reg_addr[1] scan_en test_mode
   read gable_mcu.gds: top cell gable_mcu, 948296 instances of 384 cells, 43 layers,
     extent 0.000 0.000 173.340 129.870 um within the 173.340 x 129.870 um outline

The TT and FF lines of the SPEF and Liberty views read the same. The 12
unannotated drivers are the two unread address inputs and the carry outputs
of ten full adders that drive nothing, none of which has a wire.

The SDC views give the sign-off slacks back. Sign-off's figures are from its
report of the same layout, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - sign-off setup
     - SDC view setup
     - sign-off hold
     - SDC view hold
   * - func, SS
     - 46.78
     - 46.78
     - 17.94
     - 17.94
   * - func, TT
     - 218.03
     - 217.83
     - 11.03
     - 11.03
   * - func, FF
     - 288.64
     - 288.04
     - 5.52
     - 5.52
   * - shift, SS
     - 818.70
     - 818.70
     - 17.94
     - 17.94
   * - shift, TT
     - 878.57
     - 878.56
     - 11.03
     - 11.03
   * - shift, FF
     - 913.46
     - 913.45
     - 5.52
     - 5.52

mbist reads exactly as func. The 0.2 and 0.6 ps of setup at TT and FF come
from the reference pin. Sign-off picks the register nearest the mean arrival
at each corner alone, while the SDC view names one register for all three
corners.

What failed on the way
----------------------

The first read-back stopped at the func session at TT with ``Error 115:
gable_mcu_func.sdc line 996, library 'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120'
not found``. The router's SDC writer ties every ``set_driving_cell`` to the
first corner's library, which a TT or FF session does not load. The
constraint view now takes the library off those lines, and the driver is
found by name at every corner.

The model sessions print other port slacks than the SDC views (setup
200.90 ps at TT and 272.21 ps at FF, against 217.83 and 288.04). In a
session of one corner the port budgets count from the register nearest the
mean at that corner alone, and at TT the worst path was then the
``mbist_fail`` output. Port budgets do not enter the model: a model written
at SS with the fabric port's 470 ps set to 0 was byte for byte the same.
The model writer warned that it leaves out exceptions given with ``-to`` or
``-through``. The only ones are the canary false paths, which end inside the
block, so no port arc changes.

Each check was seen to fail on a bad input, each with the message shown:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - TT SPEF cut after 19,999 nets
     - ``routed net net9785 of _045939_/Y is not annotated``
   * - LEF pin ``fab_req_addr[0]`` moved up by 54 nm
     - ``pin fab_req_addr[0] has shapes ... in the LEF, ... in the database``
   * - LEF with M8 obstructed
     - ``the LEF obstructs M8, which only the grid uses``
   * - a VDD bump shape moved between straps
     - ``VDD shape M9 20964 11395 22564 27395 lies on no M9 strap of VDD``
   * - physical netlist without ``FILLER_0_10``
     - ``has 'FILLER_0_100 FILLER_ASAP7_75t_L' where the database has 'FILLER_0_10 FILLER_ASAP7_75t_R'``
   * - SS model with ``irq_out`` renamed
     - ``port irq_out is missing from the timing model``
   * - func SDC with a pin that does not exist
     - two warnings, then ``reading the views of mode func at SS gave warnings``
   * - empty LEF
     - ``view build/views_bad/gable_mcu.lef is empty``
   * - GDS with an empty top cell
     - ``gable_mcu in ... holds nothing``

KLayout ends with status 0 when a script calls ``sys.exit`` with a message,
and prints nothing, which the GDS check first did. It now prints the message
and exits with 1. ``flow/gds.py`` still exits that way on its two faults, so
there only the missing closing line in ``gds.log`` stops ``make final``, with
no message.

Not read or not checked
-----------------------

- No top was built, so the abstract's pin access was not routed against and
  the timing models were not compared with flat timing at a top.
- The models are written in func mode only. Shift and mbist have SDC views
  but no models.
- The netlist with physical cells was linked and compared, not run through
  LVS, and the GDS was not checked again beyond its cells and extent
  (sign-off ran DRC and LVS on the same file).
- The abstract carries no antenna figures. The kit has no antenna rules.
- The SDC views carry the constraints but not their comments, so the reason
  for each exception is found in ``constraints/`` only.
- SRAM arcs inside the models rest on the SRAM's typical-only view and are
  estimates.
