# Functional mode, common to both grades: clk_core at the grade's clock, clk_aon at 19.2 MHz

set constraints [file dirname [info script]]
# core_period and crossing_bound come from the grade's file of this mode.
set aon_period 52083
source [file join $constraints clocks.sdc]

# Scan and the reset bypass are off in operation.
set_case_analysis 0 [get_ports test_mode]
# Clock gates pass their functional enable.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints interfaces.sdc]
source [file join $constraints crossings.sdc]
