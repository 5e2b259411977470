# Gable-MCU, flat: implementation settings for sign-off
include = ["signoff/gable_mcu.limits.toml", "signoff/power_sources.toml", "signoff/gable_mcu.common.toml"]

# 960 MHz grade: design.json and the constraints without a suffix
[vars]
grade_suffix = ""
layout = "build/final"

# Power is taken over the sustained workload: both cores in the measured call of the multiply
# kernel of tests/cases/workload.S, with the fabric port streaming. That span is 6024.3 to
# 10342.4 ns of test=workload; make power-window checks the window against the run.
[power]
workload = "test=workload"
from_ns = 6100
to_ns = 10300
