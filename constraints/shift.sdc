# Scan shift mode, 960 MHz grade: both clocks at 100 MHz; asynchronous inputs bounded by 1,000 ps
# The grade's numbers; the mode itself is in mode_shift.sdc, common to both grades.

set core_period 10000
set crossing_bound 1000
source [file join [file dirname [info script]] mode_shift.sdc]
