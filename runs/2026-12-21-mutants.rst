Mutant survivors
================

The mutant check of the last whole sign-off run caught 27 of 30 drawn
mutants and 18 of 20 control mutants, on the same RTL and testbench as commit
``e3bb042``. Five survived. We read each one against the specification,
added a directed check for the four that change specified behaviour, and
explain the fifth. The bench changes are in commit ``4cc2942``. With them,
``signoff run signoff/gable_mcu.toml --only mutants -j 4 --out build/so_mut``
catches 30 of 30 and 19 of 20, and ``--only bench`` passes all twelve runs on
the RTL.

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 291 s
   all       100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 103 (control): rtl/gable_bank.v:169: bit 0 of a constant inverted
         in 'if (!rst_n || bist_active) begin', in the logic of u_xbar.g_bank[0].u_bank.r_repeat

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - check added
     - result
   * - 15, ``is_ecall`` of core 0's issue-class decoder never set
     - ``ecall`` still traps, but leaves ID without waiting for older
       instructions to commit
     - ``test=latency``: an add then a jump, an ``ecall`` or an ``ebreak``,
       timed to the first instruction at the target on each core; a trap must
       take at least 3 cycles more than the jump
     - caught (``ecall`` 11 cycles, jump 11)
   * - 20, ``low_event`` without ``!any_high``
     - a high event in the last cycle of a frame also gives a low frame, and
       the controller lowers the code
     - ``test=loop``: with a high threshold of 0, low thresholds of 1 and 20
       must find the same low frames at the frame edge
     - caught (low frames at 24 cycles with a threshold of 20 only)
   * - 28, ``ex_redirected_q`` never set
     - a taken branch that waits in EX redirects again and counts as a
       branch-group capture in every cycle it waits
     - ``test=replay``: ``tests/cases/branch_count.py``, injection every 8th
       and every 9th branch capture
     - caught (3 predictions for both, expected 1 and 0)
   * - 96, ``fetch_pc_q[23]`` stuck at 0
     - after a jump to an address with bit 23 set, the branch group's canary
       differs from the fetch PC and the core replays without a timing error
     - the program runs read ``PREDICT`` and expect 0
     - caught (``PREDICT[0]`` 1 after the ``isa`` case)
   * - 103, bank 0's ``r_repeat`` set in reset and BIST
     - bank 0 withholds the first cycle after either ends
     - none, no request can reach that cycle (below)
     - survives

Checks
------

The specification makes a trap wait in ID until every older instruction has
committed. An add's commit cycle ends three cycles after the add leaves EX,
and a jump behind it follows at once, so a trap behind the same add reaches
EX at least three cycles later than the jump. The RTL gives 11 cycles for the jump
and 15 for both traps on both cores. Mutant 15 only touches the class decoder
that the issue rule reads, so the trap is still taken and only the timing
shows it.

With a high threshold of 0 every prediction is a high event that ends its
frame, so a frame that expires has seen no prediction and its count is 0.
Any low threshold from 1 up must then find the same low frames. Core 0 spins
on its final jump with every fourth branch capture forced, and the code sits
at its upper limit, so only a low frame can move it. The bench searches the
shortest frame without low frames at a threshold of 1 (24 cycles on the RTL)
and repeats 23 and 24 cycles at a threshold of 20. At 24 cycles the longest
gap between predictions puts a prediction in the last cycle of a frame, and
mutant 20 turns that into a low frame as well. The interface only implied the
outcome ("before the timer expires"), so its table of requests that meet now
states it: the high event ends the frame and it is not a low frame.

In ``branch_count`` each taken branch sits right behind a load that waits in
MEM for an older store to its word, so the branch resolves and then waits in
EX. Core 0 makes 8 branch-group captures before it sets its mark, then runs
96 divides with no branch while the bench reads ``PREDICT[0]``. Forcing every
8th capture must give exactly one prediction before the mark and every 9th
none.

The ``isa`` case already fetches from every address bit from 14 to 31, and
its results stayed right under mutant 96 because the extra replay is safe.
Simulation has no late data, so without injection no canary may differ from
its main flop, and the program runs now check that ``PREDICT`` stays 0.

Survivor 103
------------

Bank 0 withholds the first cycle after its reset or after the BIST and reads
its SRAM in it, with data that no master takes. After a clk_core reset the
fabric port can accept its first beat at the end of that cycle, and the beat
reaches the bank a cycle later. The cores stay held until software sets their
run bits. After the BIST the fabric port still holds while the last read is
compared, and the BIST only starts with every run bit clear. Only a core
started while the BIST runs could meet the cycle, as a first fetch one cycle
later, and the specification gives no cycle for that fetch. We leave it as a
survivor rather than test a cycle the specification does not state.

Found on the way
----------------

The first version of the capture check used not-taken branches, and the RTL
failed it: 3 predictions for both intervals. A not-taken branch never sets
``ex_redirected_q``, so while it waits in EX the RTL counts it as a capture in
every cycle. "Gable-MCU interface", section "Error injection", counts every
branch once, taken or not. A repeated injection then lands earlier than
programmed where a not-taken branch waits in EX. The replay it forces is still
safe. The bench first checked taken branches only.

The RTL was then fixed (commit ``fbf1274``): the resolved flag is set by the
branch group's capture as well as by a redirect, so a branch counts once
however long it waits. The branch-count program now has six stalled
not-taken branches after the six taken ones, 14 captures before the mark, and
the check fails on the frozen RTL with 2 predictions at both intervals.

The RTL changes of the canary closure moved the draw. On that RTL one new
survivor came up, mutant 12: a delay line's enable stuck low on core 1's
branch group, bit 31, which holds that canary at 0. It changes behaviour only
when core 1's fetch PC has bit 31 set, which no program did. Core 1's fetch
fault in the ``isa`` case now comes from an address with the top bit set, and
the program runs' check that no prediction happens without injection catches
it: 30 of 30 drawn and 19 of 20 control mutants, with 103 the one survivor.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - drawn mutants caught
     - 27 of 30 (90%)
     - 30 of 30 (100%)
   * - control mutants caught
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - survivors
     - 15, 20, 28, 96, 103
     - 103
   * - ``test=loop``, simulated time and wall time
     - 27 us, 0.37 s
     - 69 us, 0.70 s
   * - ``test=replay``, simulated time and wall time
     - 93 us, 1.28 s
     - 105 us, 1.23 s
   * - twelve runs of the bench check, wall time
     - not recorded
     - 4.3 s

On four cores the bench check took 59 s, coverage 60 s and the mutant check
291 s, each run alone with ``-j 4``. The 1,715 s of the mutant check in the
last whole run were measured beside the other checks and do not compare. The
bench figures (``core_ipc_milli`` 863, ``fabric_beats_per_kcycle`` 1000,
load-to-use 3, peak 1000) and coverage (98.1% of lines, 97.2% of branches)
are unchanged. Not run here: the gate-level simulations of the new checks and
the whole sign-off run.
