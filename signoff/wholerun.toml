# Gable-MCU, flat: the power check over the whole test=workload run, reset, image load and
# read-back included, the basis of release 1.1's recorded power. Kept only to set figures of
# that basis beside the sustained window's; run only its power check, in its own folder:
#   signoff run signoff/wholerun.toml --only power --out build/signoff/wholerun
include = ["signoff/gable_mcu.limits.toml", "signoff/power_sources.toml", "signoff/gable_mcu.common.toml"]
name = "gable_mcu-wholerun"

[vars]
grade_suffix = ""
layout = "build/final"

[power]
workload = "test=workload"
