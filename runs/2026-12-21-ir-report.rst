IR report at 1.25 times the workload's power
============================================

The IR report used to scale the sign-off run's worst node voltages by 1.25
against a supply of 0.7 V given on its command line, and said nothing about
the power behind them. It now reads everything from the sign-off run's own
folder: the workload run that gave the activity, the supply that the IR run
fed, the power of every instance, and the node voltages. It checks them
against the run's ``report.json`` and fails on any input that is missing,
unreadable or at odds with it.

We ran ``make ir-report`` on the run that ``make signoff`` made on a clean
checkout of commit ``72efe99`` (``runs/2026-12-21-signoff.rst``), with that
run's folder linked as ``build/signoff``. The lines below are from its
report, shortened.

.. code-block:: text

   ir: workload test=workload, bench run 1 of 12 in design.json, mode func, corner TT, 12699 ns
   ir: workload traffic: core 0: 3605 instructions in 4166 cycles; core 1: 3605 instructions in 4180 cycles; fabric: 6267 beats in 6267 cycles
   ir: supply 0.70 V as the IR run feeds it (ir/VDD.tcl), the TT corner of the power run; drops are taken against it
   ir: power at TT by group, mW (dynamic power by group, leakage of all cells apart):
   ir:   cores          7.430  37.8%
   ir:   crossbar       0.972   4.9%
   ir:   SRAMs          5.408  27.5%
   ir:   clock          3.461  17.6%
   ir:   other logic    1.314   6.7%
   ir:   leakage        1.079   5.5%
   ir:   total         19.664  (report.json 19.664)
   ir: SRAM view charges 1.345 pJ at each clock edge and 0.129 mW leakage, so a macro clocked every cycle at 960 MHz draws 2.71 mW against the estimate of 2.0 mW
   ir: SRAMs 6.44 mW from the view against 4.12 mW from 2.0 mW per macro accessed every cycle
   ir: VDD worst drop 3.03 mV (0.43%) at 1.00 times, 3.79 mV (0.54%) at 1.25 times, margin 17.2 mV
   ir: VDD worst at (39.5, 15.4) um on clkbuf_leaf_0_clk_core: nearest VDD bump B00 at 21.6 um, bank 5 at 8.6 um, bank 4 at 8.9 um, keep-out at 99.1 um
   ir: VSS worst drop 3.27 mV (0.47%) at 1.00 times, 4.08 mV (0.58%) at 1.25 times, margin 16.9 mV
   ir: VSS worst at (136.1, 30.8) um on clkbuf_leaf_72_clk_core: nearest VSS bump B12 at 43.6 um, bank 7 at 20.6 um, bank 3 at 45.1 um, keep-out at 2.6 um
   PASS ir: VDD and VSS within 3.0% at 1.25 times the workload's power

The workload is the testbench's sustained run, ``+test=workload``, the first
run in ``design.json``: both cores run the multiply loop of
``tests/cases/workload.S`` while the testbench streams the fabric port. The
sign-off run took its power at TT and fed 0.7 V to its IR analysis, so the
percentages are of 0.7 V and not of 0.63 V at SS. The drop figures are the
same as before, since the node voltages did not change.

The run's ``power/instances.tsv`` holds the power of every instance, so the
groups come from it and no timer run of our own was needed. Clock cells are
the buffers, inverters and clock gates reached from the clock ports, and
their sum equals the run's own clock figure. Synthesis flattens most
combinational cells into plain names, so a cell without a unit in its name
joins the unit of most of its neighbours. The split between the cores and
the crossbar is therefore approximate, while the SRAM, clock and leakage
figures are exact sums.

The macros draw 6.44 mW in the workload, 56% more than the 4.12 mW that
2.0 mW per macro accessed every cycle would give at the same access rates
(each macro is clocked in 19.6% to 33.4% of the cycles). The view's figure
stands, and the drop rests on it.

Each failure below was made on a copy of the run folder under
``build/checks/`` in which one input was changed:

.. list-table::
   :header-rows: 1

   * - change to the copy
     - report
   * - ``power/instances.tsv`` removed
     - ``FAIL ir: missing build/checks/ir_missing/power/instances.tsv``
   * - one VDD node voltage replaced by ``n/a``
     - ``FAIL ir: unreadable line in .../ir/VDD.voltage.csv``
   * - one VSS node at 17.5 mV, the report's worst drop raised to match
     - ``FAIL ir: VSS drop at 1.25 times the power is 21.88 mV (3.12%), above
       21.0 mV (3.0%)``
   * - the same node without the report raised
     - ``FAIL ir: the node voltages give a worst drop of 17.500 mV,
       report.json 3.266 mV``
   * - every macro clock's activity tripled
     - ``FAIL ir: the SRAM view gives 6.44 mW, below the estimate's 12.35 mW,
       so the drop is understated``

Not checked by the report: the drop at SS, dynamic drop, electromigration
and the package above M9 ("Gable-MCU bump and grid plan", section "Not
checked").
