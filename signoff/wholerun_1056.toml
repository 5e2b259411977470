# Gable-MCU, flat, 1,056 MHz grade: the power check over the whole test=workload run at
# 0.9469 ns, as signoff/wholerun.toml; run only its power check, in its own folder:
#   signoff run signoff/wholerun_1056.toml --only power --out build/signoff/wholerun_1056
include = ["signoff/gable_mcu_1056.limits.toml", "signoff/power_sources.toml", "signoff/gable_mcu.common.toml"]
name = "gable_mcu_1056-wholerun"

[vars]
grade_suffix = "_1056"
layout = "build/final"

[power]
workload = "test=workload"
