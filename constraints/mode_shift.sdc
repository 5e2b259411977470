# Scan shift mode, common to both grades: both clocks at 100 MHz from the tester

set constraints [file dirname [info script]]
# core_period and crossing_bound come from the grade's file of this mode.
set aon_period 10000
source [file join $constraints clocks.sdc]

# The clk_aon reset synchronizers are bypassed, so rst_aon_n comes straight from its port. The
# clk_core domain reset is the second stage of its synchronizer, a scan flop, and rst_core_n only
# clears the first stage and gates the fabric port's outputs.
set_case_analysis 1 [get_ports test_mode]
set resets_bypassed 1
# scan_en has no case analysis here. Held at 1 it would stop every clock gate in the timer,
# whose flops would then go untimed, so it is timed as a port at the shift clock instead.

source [file join $constraints interfaces.sdc]

# The tester drives both clocks from one source in shift, and chains cross between them through
# lock-up latches, so paths between the clocks are timed as synchronous here with no bound.
