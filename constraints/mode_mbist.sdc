# Memory BIST mode, common to both grades: the banks are tested at the grade's functional clock

set constraints [file dirname [info script]]
# core_period and crossing_bound come from the grade's file of this mode.
set aon_period 52083
source [file join $constraints clocks.sdc]

# The BIST runs with scan and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
# Clock gates pass their functional enable, as the BIST controller and the banks need.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints interfaces.sdc]
source [file join $constraints crossings.sdc]
