# Gable-MCU, flat: implementation settings for sign-off
include = "signoff/gable_mcu.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/final"

[files]
synth = "build/synth/gable_mcu.v"
def = "$layout/gable_mcu.def"
gds = "$layout/gable_mcu.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Port budgets that the locked limits leave to the implementation
# Scan ports take 40% and the status outputs half of the mode's clk_core period.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "irq_out"
output_pct = [0, 50]

[[timing.port]]
name = "mbist_done"
output_pct = [0, 50]

[[timing.port]]
name = "mbist_fail"
output_pct = [0, 50]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "vreg_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Delay lines
[[mutants.keep]]
module = "gable_delay_line"
reason = "its kit delay cells and tap mux are the canary window itself; their delay is its function"

[power]
mode = "func"
