# Gable-MCU, flat: standby power, the same sign-off settings with the power check on standby
# Run only its power and ir checks, with their own folder:
#   signoff run signoff/standby.toml --only power,ir --out build/signoff/standby
include = ["signoff/gable_mcu.limits.toml", "signoff/power_sources.toml", "signoff/gable_mcu.common.toml"]
name = "gable_mcu-standby"

[vars]
grade_suffix = ""
layout = "build/final"

# Standby: both run bits clear, the fabric idle, both clocks running. test=regs holds that state
# from 304.8 to 45409.8 ns, while it checks the registers over the register port;
# make power-window checks the window against the run.
[power]
workload = "test=regs"
from_ns = 2000
to_ns = 44000
