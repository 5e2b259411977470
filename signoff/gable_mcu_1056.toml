# Gable-MCU, flat, 1,056 MHz grade: the settings of signoff/gable_mcu.toml on the same layout
include = ["signoff/gable_mcu_1056.limits.toml", "signoff/power_sources.toml", "signoff/gable_mcu.common.toml"]

[vars]
grade_suffix = "_1056"
layout = "build/final"

# The sustained window covers the cycles of the measured kernel call that the 960 MHz window
# (6100 to 10300 ns) covers: it starts 146 clk_core edges after both cores enter the kernel and
# holds 8,061 edges. Both cores enter it 85 cycles later than at 960 MHz, since the resets and the
# register port run on clk_aon, so the window is placed from the kernel and not from cycle 0.
# 'scripts/power_window.py derive' gives it from both grades' monitored runs, and
# make power-window GRADE=1056 checks it (the kernel call spans 5549.7 to 9473.7 ns here).
[power]
workload = "test=workload"
from_ns = 5618.5
to_ns = 9431.4
