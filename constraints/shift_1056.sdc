# Scan shift mode, 1,056 MHz grade: both clocks at 100 MHz; asynchronous inputs bounded by one 946.9 ps functional period
# The grade's numbers; the mode itself is in mode_shift.sdc, common to both grades.

set core_period 10000
set crossing_bound 946.9
source [file join [file dirname [info script]] mode_shift.sdc]
