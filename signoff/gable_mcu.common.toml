# Gable-MCU, flat: implementation settings that every sign-off run of the layout shares.
# signoff/gable_mcu.toml (the sustained workload) and signoff/standby.toml (standby power)
# include it and add the power check's run and window, and so do their 1,056 MHz copies.
# Each of them sets grade_suffix, which picks the grade's design file and constraints: empty
# at 960 MHz, "_1056" at 1,056 MHz. Each also sets layout, the folder of the routed layout:
# build/final for the standard outline, build/compact/final for the compact one.
design = "design$grade_suffix.json"
patience = 3

[files]
synth = "build/synth/gable_mcu.v"
def = "$layout/gable_mcu.def"
gds = "$layout/gable_mcu.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func$grade_suffix.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift$grade_suffix.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist$grade_suffix.sdc"]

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

# In shift mode the functional ports keep their functional budgets, and the
# tester drives the resets as synchronous inputs with the scan inputs' budget.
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
name = "rst_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "vreg_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["irq_ext", "mbist_start"]
reason = "outside pins that the chip drives as asynchronous levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge_aon.cross_req", "u_reg_bridge_aon.cross_write", "u_reg_bridge_aon.cross_addr", "u_reg_bridge_aon.cross_wdata", "u_reg_bridge.cross_ack", "u_reg_bridge.cross_rdata", "u_eru.u_controller.code_req", "u_eru.u_controller.code_send", "u_vreg_port.code_ack"]
reason = "four-phase level handshakes of the register bridge and the code crossing; address, data and code are held from before the request rises until the acknowledge is seen, so each bit is steady when the far side uses it"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_core_n", "rst_aon_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_aon.stage1", "u_reset_sync_aon.stage2", "u_reg_bridge_aon.u_core_reset_catch.stage1", "u_reg_bridge_aon.u_core_reset_catch.stage2", "u_eru.u_controller.u_aon_reset_catch.stage1", "u_eru.u_controller.u_aon_reset_catch.stage2"]
reason = "each reset clears its synchronizers and leaves them on the second edge of their clock; the clk_core synchronizer's second stage has no clear and no scan bypass, so the clk_core domain reset asserts on a clk_core edge and the raw reset reaches no register, clock gate or SRAM input of that domain"

[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["rst_core_n", "rst_aon_n"]
to = ["u_reg_bridge_aon.u_core_reset_sync.stage1", "u_eru.u_controller.u_aon_reset_sync.stage1"]
reason = "the first stage of the two-flop synchronizer behind each reset catch, which samples the catch's output as the other domain's reset clears it at any time"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_aon_n"]
reason = "in scan the synchronizers are bypassed and the tester holds both resets static while it shifts"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock domain to the other"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the two low byte-address bits are ignored"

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


# Load-to-use without a bank conflict, from the bench's chain of dependent loads
[[goal]]
figure = "bench_load_to_use_cycles"
max = 4

# Peak throughput on straight-line code, one instruction per core per cycle
[[goal]]
figure = "bench_peak_ipc_milli"
min = 1000
