# Memory BIST mode, 960 MHz grade: clk_core period 1,041.6 ps; crossings bounded by 1,000 ps
# The grade's numbers; the mode itself is in mode_mbist.sdc, common to both grades.

set core_period 1041.6
set crossing_bound 1000
source [file join [file dirname [info script]] mode_mbist.sdc]
