# Gable-MCU compact derivative, flat: the specification's limits at 960 MHz, with an outline
# 15% smaller than the standard outline of 22,512 um2; every other limit as in the standard block

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 placed instances
cells = 100000

# 3% of the supply at 1.25 times the workload's power; static drop scales with current
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Crossings and asynchronous inputs, bounded by one clk_core period
[timing]
max_delay_ns = 1.0

# clk_core: 960 MHz in operation and BIST, 100 MHz in scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# clk_aon: 19.2 MHz, asynchronous to clk_core; shifted with it at 100 MHz
[[timing.clock]]
name = "clk_aon"
modes = ["func", "mbist"]
period_ns = 52.083
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_aon"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Fabric port on clk_core
[[timing.port]]
name = "fab_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Register port on clk_aon
[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Regulator port on clk_aon
[[timing.port]]
name = "vreg_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Sustained workload: all cores in a multiply loop, fabric port streaming
[[goal]]
figure = "bench_core_ipc_milli"
min = 800

[[goal]]
figure = "bench_fabric_beats_per_kcycle"
min = 950

# Outline: a 4:3 rectangle of at most 85% of 22,512 um2, about 159.7 x 119.8 um
[[goal]]
figure = "die_area_um2"
max = 19135
