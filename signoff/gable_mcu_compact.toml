# Gable-MCU compact derivative, flat, 960 MHz: the standard block's settings on the compact layout
include = ["signoff/gable_mcu_compact.limits.toml", "signoff/power_sources_compact.toml", "signoff/gable_mcu.common.toml"]

[vars]
grade_suffix = ""
layout = "build/compact/final"

# The sustained window of signoff/gable_mcu.toml: the function and the bench are the standard
# block's, so the measured kernel call spans the same 6024.3 to 10342.4 ns of test=workload.
[power]
workload = "test=workload"
from_ns = 6100
to_ns = 10300
