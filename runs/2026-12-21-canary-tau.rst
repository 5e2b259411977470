Canary flop time constant
=========================

The compare floor tau ln(N T) rested on an estimated tau of at most 6.6 ps
for the canary flop at SS. We simulated it instead. All 256 canaries of the
routed netlist (``*u_canary_*canary_q*``) are ``SDFHx1_ASAP7_75t_L`` scan
flops, and the compare reads their QN. ``make tau`` runs
``char/canary_tau.py``, which writes a deck for each run into build/tau/runs
and runs ngspice-45 on it. The result is tau = 12.16 ps, which puts the floor
at 369 ps, above the routed compare slack.

Deck
----

The deck includes the kit's SS model card and the cell from the kit's
extracted LVT netlist, both read where the kit is installed. ngspice takes a
compiled BSIM-CMG device only under a name that starts with N, and BSIM-CMG
has no width parameter, so the generator writes the two subcircuits it needs
into build/tau/cells.sp with every M renamed and W dropped. The model card's
``version``, ``coremod``, ``capmod`` and ``nseg`` are not parameters of the
installed BSIM-CMG 111 build and are ignored with a warning. The first three
are at their default values and the last only matters for a non-quasi-static
model.

The slews and the load come from the routed layout with its parasitics at SS
(``make tau-pins`` on the layout that ``make final`` built from the sources of
commit ``525cf16``):

.. code-block:: text

   pins: 256 canary flops of SDFHx1_ASAP7_75t_L
   pins: CLK slew  256 flops, min  9.81, median 41.94, 90% below 44.17, max 46.03
   pins: D slew    256 flops, min 13.40, median 15.36, 90% below 17.58, max 58.02
   pins: QN load   256 flops, min  0.60, median  1.35, 90% below  2.06, max  4.93

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - corner
     - SS model card, 0.63 V, 100 C
   * - clock
     - 42 ps slew (10 to 90%), a first edge that loads the old value, then
       the measured edge
   * - data
     - 20 ps slew, rising and falling, SE and SI low
   * - QN load
     - an ``INVxp67_ASAP7_75t_R`` from the kit's netlist (0.6 fF on its
       output) and 1.5 fF for the next scan flop's SI pin and the wire
   * - simulator
     - ngspice-45 with KLU, reltol 1e-6, 0.5 ps largest step, one thread a
       run, two runs at a time
   * - sweep
     - bisection of the data edge to a bracket of 9.1e-22 s (38 runs), then
       35 offsets past the boundary from 10 ps down to 3.2e-20 s, four a
       decade

Clock-to-QN is taken at 50% of the clock and of QN. The fit is a straight
line through clock-to-QN against ln(offset) over the two decades of offset
(nine points) that lie closest to a line. Larger offsets bend it because the
master latch does not start near its balance point, and below about 1e-17 s
the simulator no longer orders the runs. tau is the negated slope.

Result
------

.. code-block:: text

   rise: setup boundary 16.635212 ps before the clock, bracket 9.1e-22 s after 38 runs, clock to QN 74.58 ps with data 150 ps before the clock
   rise: fit over offsets 3.16e-15 to 3.16e-17 s (9 points), tau 12.16 ps, t0 -256.4 ps, r2 0.999980, worst residual 0.14 ps; windows up to half a decade either side give 12.04 to 12.25 ps
   fall: setup boundary 2.268380 ps before the clock, bracket 9.1e-22 s after 38 runs, clock to QN 73.92 ps with data 150 ps before the clock
   fall: fit over offsets 3.16e-15 to 3.16e-17 s (9 points), tau 12.03 ps, t0 -250.6 ps, r2 0.999974, worst residual 0.17 ps; windows up to half a decade either side give 11.88 to 12.03 ps
   PASS tau: 12.16 ps with rising data; floor tau ln(N T) = 30.4 tau = 369 ps (N 48000 per s, T 3.16e+08 s)

Some points of the rising sweep (build/tau/rise.tsv), the last column
marking the fit:

.. code-block:: text

   offset_s   clock_to_qn_ps  in_fit
   1.000e-11   76.427         0
   1.000e-13  110.521         0
   1.000e-14  136.175         0
   3.162e-15  149.701         1
   1.000e-15  163.495         1
   1.000e-16  191.592         1
   3.162e-17  205.568         1
   1.000e-17  220.262         0
   1.000e-18  247.537         0

The whole run took 4 minutes 56 seconds (150 simulations). Three more runs
of the same generator checked the figure:

.. list-table::
   :header-rows: 1

   * - run
     - tau, rising data
     - tau, falling data
     - floor
   * - as above (``make tau``)
     - 12.16 ps
     - 12.03 ps
     - 369 ps
   * - 0.25 ps largest step (``--max-step-ps 0.25``)
     - 11.89 ps
     - 12.24 ps
     - 372 ps
   * - clock slew 46 ps, data slew 50 ps, 4.5 fF on QN
     - 12.04 ps
     - 11.92 ps
     - 365 ps
   * - the SLVT cell ``SDFHx1_ASAP7_75t_SL``, settings as above
     - 10.08 ps
     - 9.76 ps
     - 306 ps

A run with a 0.2 ps largest step ended in "timestep too small" at the stop
time of one bisection run, and the generator failed on it. The 0.25 ps run
replaced it.

Floor against the compare slack
-------------------------------

With N and T as the specification gives them, ln(N T) = 30.35.

.. list-table::
   :header-rows: 1

   * - tau
     - floor
     - core 0 (315.7 ps)
     - core 1 (318.0 ps)
   * - 6.6 ps, the estimate
     - 200 ps
     - +115.7 ps
     - +118.0 ps
   * - 12.16 ps, simulated
     - 369 ps
     - -53 ps
     - -51 ps

The compare slacks are the routed figures of the own compare check that the
whole sign-off record refers to. The floor is missed. At 315.7 ps the mean
time between failures is about 3.9e6 s (45 days) at 48,000 late resolutions
per second. Closing it takes at least 53 ps on the compare paths, or a canary
flop with a tau of at most 10.4 ps. The SLVT cell would give 306 ps, but that
was only simulated, not placed. The own compare check still tests 200 ps.

Failures and what was not checked
---------------------------------

The generator was seen to fail on bad inputs, each with exit status 1 and
make's exit status 2:

.. code-block:: text

   make tau TAU_FLAGS=--models=/opt/pdk/asap7/models/ngspice/7nm_XX.pm
   FAIL tau: missing kit file /opt/pdk/asap7/models/ngspice/7nm_XX.pm
   make tau TAU_FLAGS=--cell=INVx1_ASAP7_75t_L
   FAIL tau: INVx1_ASAP7_75t_L has no pin CLK (pins VSS VDD A Y)
   make tau TAU_FLAGS=--models=/opt/pdk/asap7/models/hspice/7nm_SS.pm
   FAIL tau: simulation rise_early failed (exit 1, see build/tau_bad2/runs/rise_early.log)
   make tau TAU_FLAGS=--vdd=0.2
   FAIL tau: rise: the flop never resolves to data given 150 ps before the clock

With ngspice off the path it ends in ``FAIL tau: ngspice is not installed``.

Not checked: the kit's cell netlists carry parasitics extracted at the
typical corner only, so the SS run uses typical wiring. Only SS was
simulated, and CI does not run ``make tau``. The floor concerns the paths
from the canary flops, but the compare check reports the worse of the paths
from the canary and from its main flop. In its latest log on the routed
layout, run as ``make checks`` runs it (placement parasitics, ideal clocks),
the worst path of each core starts at a main flop (``mul_result_q``), at
328.2 ps and 348.7 ps. The slack from the canaries alone may therefore be
larger than the figures above, and it has not been measured.
