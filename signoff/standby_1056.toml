# Gable-MCU, flat, 1,056 MHz grade: standby power, as signoff/standby.toml at 0.9469 ns
# Run only its power and ir checks, with their own folder:
#   signoff run signoff/standby_1056.toml --only power,ir --out build/signoff/standby_1056
include = ["signoff/gable_mcu_1056.limits.toml", "signoff/power_sources.toml", "signoff/gable_mcu.common.toml"]
name = "gable_mcu_1056-standby"

[vars]
grade_suffix = "_1056"
layout = "build/final"

# The cycles of standby that the 960 MHz window (2000 to 44000 ns) covers, counted from the
# release of both resets as in signoff/gable_mcu_1056.toml. test=regs holds standby from 304.1
# to 45357.4 ns here; make power-window GRADE=1056 checks the window against the run.
[power]
workload = "test=regs"
from_ns = 1843.0
to_ns = 39973.5
