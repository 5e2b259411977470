Canary flop time constant
=========================

The compare floor tau ln(N T) rested on an estimated tau of at most 6.6 ps
for the canary flop at SS. We simulated the flop instead, with ngspice-45 on
the kit's cell netlists and SS transistor models, at 0.63 V and 100 C. tau is
13.3 ps, which puts the floor at 403 ps. The routed compare slack of the
layout at the time, 300.2 ps (core 0) and 325.3 ps (core 1), missed it, and
the old floor of 200 ps no longer holds. The layout now bounds the compare
paths by 403 ps, and its compare slack is 455.5 and 447.4 ps (run records
"Compare floor from the simulated time constant" and "Sign-off with the
compare floor").

Cell and load
-------------

All 256 canary flops (``*u_canary_*canary_q*``) in the placed netlist built
from the sources of commit ``f5904c4`` are ``SDFHx1_ASAP7_75t_L``. Synthesis
gives ``DFFHQNx1_ASAP7_75t_L``, and the flow swaps it for the scan flop of the
same Vt and drive. SE is the scan enable, low in functional mode. QN does not
drive the XOR directly. It drives an inverter, whose output goes to the A
pin of an ``XOR2xp5``, and the SI pin of the next flop in the scan chain:

.. list-table::
   :header-rows: 1

   * - QN drives
     - canaries
   * - ``INVxp67_ASAP7_75t_R`` and an SI pin
     - 89
   * - ``INVx1_ASAP7_75t_R`` and an SI pin
     - 56
   * - ``INVx1_ASAP7_75t_SL`` and an SI pin
     - 45
   * - ``INVx1_ASAP7_75t_L`` and an SI pin
     - 32
   * - ``INVxp67_ASAP7_75t_L`` and an SI pin
     - 26
   * - ``INVx1_ASAP7_75t_SL`` alone
     - 5
   * - ``INVxp67_ASAP7_75t_R`` and the SI pin of an ``SDFHx2``
     - 2
   * - ``INVxp33_ASAP7_75t_R`` and an SI pin
     - 1

The deck takes the most common case: QN into an ``INVxp67_ASAP7_75t_R``
whose output drives the A pin of an ``XOR2xp5_ASAP7_75t_L``, with 0.7 fF on
QN for the SI pin (0.57 fF in the SS Liberty) and the wire. All three cells
come from the kit's extracted netlists.

Deck
----

``make tau`` runs ``char/canary_tau.py``, which writes everything into
``build/char/tau``. ngspice takes a compiled BSIM-CMG device only under a
name that starts with N, and the model has no W, so the script reads the
three subcircuits from the kit's netlists and writes them into ``cells.sp``
there with every M renamed and its W dropped. It also writes the
``.spiceinit`` that loads ``bsimcmg.osdi``. The SS model card sets
``version``, ``coremod``, ``capmod`` and ``nseg``, which the installed model
does not know, and ngspice ignores them with a warning.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - corner
     - ``7nm_SS.pm``, 0.63 V, 100 C
   * - CLK and D
     - linear edges of 20 ps (10 to 90%), SE and SI low
   * - start
     - one run a data edge loads the old value with a clock pulse, and its
       node voltages at rest become the ``.nodeset`` of every later run
   * - measured edge
     - clock at 100 ps, run until QN is within 5% of the new level or until
       500 ps
   * - simulator
     - largest step 0.05 ps, reltol 1e-6, KLU, one thread a run, four runs
       at a time
   * - clock-to-QN
     - 50% of the clock edge to the last 50% crossing of QN

For each data edge the script searches the critical offset with two runs a
round, which cut the bracket into thirds, from 60 ps ahead of the clock
to 40 ps after it, down to 1e-19 s. It then runs 15 distances past the
boundary, two a decade from 10 ps to 1e-18 s, and keeps every run of the
search that took the new value. The fit is the widest stretch of neighbouring
points, at least two decades, on which clock-to-QN against ln(distance) is a
line within 0.5 ps and with r2 of at least 0.999. tau is the negated slope.
A second figure comes from the pair of search runs closest to the boundary on
either side. Their QN waveforms part as exp(t / tau), and the script fits the
last decade of the difference below 10 mV, where the cell is still linear.
The floor takes the larger of the four figures.

Result
------

.. code-block:: text

   tau: distance (s)  rise (ps)  fall (ps)
   tau:      1.0e-11      65.06      66.00
   tau:      1.0e-12      78.71      79.36
   tau:      1.0e-13      99.90      99.53
   tau:      1.0e-14     125.58     124.04
   tau:      1.0e-15     152.93     150.70
   tau:      1.0e-16     181.12     178.37
   tau:      1.0e-17     209.55     206.77
   tau:      1.0e-18     236.62     236.16
   tau: rise boundary 19.416295869 ps ahead of the clock, bracket 8.6e-20 s after 19 rounds
   tau: rise fit from 1.1e-14 to 1.0e-17 s (3.0 decades, 14 points, clock to QN 125 to 210 ps), tau 12.18 ps, r2 0.999906, worst residual 0.44 ps
   tau: rise divergence from 1 to 10 mV on QN, 190 to 220 ps after the clock, tau 13.24 ps, r2 1.000000
   tau: fall boundary 5.028116036 ps ahead of the clock, bracket 8.6e-20 s after 19 rounds
   tau: fall fit from 5.7e-15 to 1.0e-17 s (2.8 decades, 9 points, clock to QN 130 to 207 ps), tau 12.04 ps, r2 0.999883, worst residual 0.45 ps
   tau: fall divergence from 1 to 10 mV on QN, 201 to 231 ps after the clock, tau 13.28 ps, r2 0.999997
   tau: 112 runs in 278 s, 0 repeated with a smaller step
   PASS tau: 13.28 ps (fall), floor 30.35 tau = 403 ps for N = 48000 per s and T = 3.16e+08 s

``make tau`` took 4 minutes 40 seconds. The two data edges agree to within
0.15 ps in either figure.

The fit and the divergence differ because tau is not one number over the
whole resolution. The slope of clock-to-QN against ln(distance) rises from
10.5 ps around 1e-13 s to 12.3 ps around 1e-16 s, and the growth rate of the
QN difference tells the same story in time (rising data, 20 ps windows):

.. list-table::
   :header-rows: 1

   * - time after the clock edge
     - 100 ps
     - 120 ps
     - 140 ps
     - 160 ps
     - 180 ps
     - 200 ps
     - 210 ps
   * - local tau
     - 11.97 ps
     - 12.48 ps
     - 12.80 ps
     - 13.01 ps
     - 13.20 ps
     - 13.24 ps
     - 13.26 ps

Below about 2e-17 s the clock-to-QN points scatter by several ps, because the
simulator's own error then counts as much as the offset, and near 1e-19 s
some searches found a later data edge taken where an earlier one was not. So
the fit cannot reach the times at which tau settles. A vntol of 1e-9 V left
that limit where it was, and a reltol of 1e-8 with it made the operating
point fail. The divergence does not need the ordering, and the floor lies
well beyond 200 ps after the edge, so we take its figure.

Step and sensitivity
--------------------

The same script with one setting changed at a time:

.. list-table::
   :header-rows: 1

   * - run
     - fit, rise / fall (ps)
     - divergence, rise / fall (ps)
     - floor (ps)
   * - largest step 0.5 ps
     - 12.15 / 11.85
     - 13.18 / 13.09
     - 400
   * - largest step 0.2 ps
     - 12.12 / 11.92
     - 13.22 / 13.18
     - 401
   * - largest step 0.1 ps
     - 12.19 / 12.07
     - 13.28 / 13.28
     - 403
   * - largest step 0.05 ps (``make tau``)
     - 12.18 / 12.04
     - 13.24 / 13.28
     - 403
   * - largest step 0.02 ps
     - 12.20 / 11.92
     - 13.26 / 13.30
     - 404
   * - clock slew 42 ps
     - 12.03 / 12.04
     - 13.25 / 13.24
     - 402
   * - 2.0 fF on QN besides the inverter
     - 12.18 / 11.93
     - 13.07 / 13.06
     - 397
   * - ``SDFHx1_ASAP7_75t_SL``
     - 9.97 / 9.25
     - 11.23 / 11.48
     - 348

Below 0.2 ps the step moves tau by less than 0.1 ps, and the 0.02 ps run
took 9 minutes against 4 for ``make tau``. The 42 ps clock slew is the
median at the canary CLK pins that ``make tau-pins`` measured on the routed
layout of commit ``525cf16``. It moves the boundaries (rise 16.58 ps, fall
-0.11 ps) but not tau. On the released layout (``make tau-pins`` with the
sign-off run's SS extraction of the release run) the canaries see:

.. code-block:: text

   pins: CLK slew  256 flops, min 26.34, median 33.50, 90% below 35.16, max 36.60
   pins: D slew    256 flops, min 20.69, median 22.64, 90% below 23.61, max 24.42
   pins: QN load   256 flops, min  0.63, median  1.37, 90% below  2.00, max  3.55

Every CLK slew lies between the deck's 20 ps and the 42 ps run, and D is
within 5 ps of the deck's edge. The QN loads include the inverter's input,
so 90% of them lie below the sensitivity run's inverter and 2.0 fF, which
lowered the floor to 397 ps. The largest load, 3.55 fF, was not simulated. A second
``make tau`` on the release's sources gave the same 13.28 ps in 251 s.

Every run starts from the node set of the rest state instead of loading the
old value itself. As a check we repeated the rising-data search on decks that
load the old value with a clock pulse 335 ps before the measured edge, in one
transient. The boundary moved by 71 fs, and the divergence of the closest
pair gave 13.28 ps against 13.24 ps.

Floor against the compare slack
-------------------------------

ln(N T) is 30.35 for N = 48,000 per second and T = 3.16e8 s. The compare
slacks are those of the record "Canary windows closed" (layout of commit
``6fbf483``).

.. list-table::
   :header-rows: 1

   * - tau
     - floor
     - core 0 (300.2 ps)
     - core 1 (325.3 ps)
   * - 6.6 ps, the estimate
     - 200 ps
     - +100.2 ps
     - +125.3 ps
   * - 12.16 ps, this record's first run (0.5 ps step, fit only)
     - 369 ps
     - -68.8 ps
     - -43.7 ps
   * - 13.28 ps, this run
     - 403 ps
     - -102.8 ps
     - -77.7 ps

The first run fitted clock-to-QN from 3.2e-15 to 3.2e-17 s only, which is
where the fits above still land. At 300.2 ps the mean time between failures
is exp(300.2 / 13.28) / N, about 1.4e5 s or under two days. The floor is met with 103 ps more
on core 0's compare paths, or with a canary flop whose tau is at most 9.9 ps.
The SLVT cell alone is not enough. The compare check still tests 200 ps.

Failures and what was not checked
---------------------------------

Each bad input ends the target with ``FAIL tau`` and make's exit status 2
(run with ``BUILD=build_tau/bad``):

.. code-block:: text

   make tau TAU_FLAGS="--cell=SDFHx9_ASAP7_75t_L"
   FAIL tau: SDFHx9_ASAP7_75t_L is not in /opt/pdk/asap7/netlist/asap7sc7p5t_28_L.sp
   make tau TAU_FLAGS="--models=/opt/pdk/asap7/models/ngspice/7nm_XX.pm"
   FAIL tau: missing kit file /opt/pdk/asap7/models/ngspice/7nm_XX.pm
   make tau TAU_FLAGS="--osdi=/opt/pdk/asap7/models/osdi/missing.osdi"
   FAIL tau: missing kit file /opt/pdk/asap7/models/osdi/missing.osdi
   make tau TAU_FLAGS="--models=/opt/pdk/asap7/models/hspice/7nm_SS.pm"
   FAIL tau: fall_old: ngspice failed with status 1 (see build_tau/bad/char/tau/fall_old.log)
   make tau TAU_FLAGS="--step 0.5 --jobs 2 --max-residual 0.05"
   FAIL tau: fall: no 2 decades of distance lie on a line within 0.05 ps (see build_tau/bad/char/tau/fall.tsv)

Runs failed with "timestep too small" on a step of about 1e-25 s, at a
0.1 ps step at the stop time and in the continuous check at the start of the
data edge, each time just short of a breakpoint. Such a run is now repeated
once with a 2% smaller largest step. That happened to 8 of 120 runs at
0.1 ps and to none in ``make tau``. Any other fault of a run, and a run that
stops short of its end without taking the data, still fails the target.

Not checked: the kit's netlists carry the cells' own extracted parasitics
and nothing of the routed wiring beyond the 0.7 fF. Only SS was simulated,
with no mismatch or other variation, and only the most common QN load. The
compare check reports the worse of the paths from the canary and from its
main flop, so the slack from the canaries alone may be larger than the
figures above. CI does not run ``make tau``.
