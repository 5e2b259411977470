# Functional mode, 1,056 MHz grade: clk_core period 946.9 ps (22,000 times 48 kHz); crossings bounded by one period
# The grade's numbers; the mode itself is in mode_func.sdc, common to both grades.

set core_period 946.9
set crossing_bound 946.9
source [file join [file dirname [info script]] mode_func.sdc]
