# Gable-MCU, flat, 1,056 MHz grade: the settings of signoff/gable_mcu.toml on the same layout
include = ["signoff/gable_mcu_1056.limits.toml", "signoff/power_sources.toml", "signoff/gable_mcu.common.toml"]

[vars]
grade_suffix = "_1056"

# The sustained window holds the clk_core edges of the 960 MHz window (6100 to 10300 ns), as
# 'scripts/power_window.py derive' gives it from the bench's edges at each period. Scaling the
# times by the nominal periods would put it some eight cycles later, because the bench rounds the
# half period to 1 ps. make power-window GRADE=1056 checks it against the run.
[power]
workload = "test=workload"
from_ns = 5538.1
to_ns = 9351.0
