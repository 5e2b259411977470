# Gable-MCU compact derivative, flat, 960 MHz: standby power on the compact layout, in the
# window of signoff/standby.toml. Run only its power check, in its own folder:
#   signoff run signoff/standby_compact.toml --only power --out build/compact/signoff/standby
include = ["signoff/gable_mcu_compact.limits.toml", "signoff/power_sources_compact.toml", "signoff/gable_mcu.common.toml"]
name = "gable_mcu_compact-standby"

[vars]
grade_suffix = ""
layout = "build/compact/final"

[power]
workload = "test=regs"
from_ns = 2000
to_ns = 44000
