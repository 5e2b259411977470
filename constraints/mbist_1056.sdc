# Memory BIST mode, 1,056 MHz grade: clk_core period 946.9 ps; crossings bounded by one 946.9 ps period
# The grade's numbers; the mode itself is in mode_mbist.sdc, common to both grades.

set core_period 946.9
set crossing_bound 946.9
source [file join [file dirname [info script]] mode_mbist.sdc]
