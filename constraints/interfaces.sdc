# Port budgets, asynchronous inputs and the canary paths, common to every mode

source /opt/signoff/sdc.tcl

# Fabric port
set outside [at_mean_arrival clk_core]
set fabric_inputs [get_ports {fab_req_valid fab_req_write fab_req_addr* fab_req_wdata*}]
set fabric_outputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_rdata*}]
set_input_delay {*}$outside -max 470 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 470 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Status outputs
# These levels have no budget of their own, so half a clk_core period is left outside.
set status_outputs [get_ports {irq_out mbist_done mbist_fail}]
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Scan ports
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Register port
set outside [at_mean_arrival clk_aon]
set register_budget [expr {0.4 * $aon_period}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max $register_budget $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max $register_budget $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Regulator port
set regulator_budget [expr {0.5 * $aon_period}]
set_input_delay {*}$outside -max $regulator_budget [get_ports vreg_ack]
set_input_delay {*}$outside -min 0 [get_ports vreg_ack]
set_output_delay {*}$outside -max $regulator_budget [get_ports {vreg_req vreg_code*}]
set_output_delay {*}$outside -min 0 [get_ports {vreg_req vreg_code*}]

# Asynchronous inputs
# Interrupts and the BIST start enter through synchronizers, and so do the resets in operation. Each
# gets a zero delay on the clock that samples it, only so that the timer starts its paths, then a
# crossing bound (crossings.sdc) in place of that clock's budget, and no hold check. The delay has no
# reference pin, which would add the tree's latency to the bound.
set core_asynchronous [get_ports {irq_ext* mbist_start}]
set reset_ports [get_ports {rst_core_n rst_aon_n}]
if {[info exists resets_bypassed] && $resets_bypassed} {
    # In scan the synchronizers are bypassed and the tester drives each reset as a synchronous
    # input of its own clock, with the scan inputs' budget.
    set_input_delay {*}[at_mean_arrival clk_core] -max $scan_budget [get_ports rst_core_n]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]
    set_input_delay {*}[at_mean_arrival clk_aon] -max $scan_budget [get_ports rst_aon_n]
    set_input_delay {*}[at_mean_arrival clk_aon] -min 0 [get_ports rst_aon_n]
} else {
    set_input_delay -clock clk_core 0 [get_ports rst_core_n]
    set_input_delay -clock clk_aon 0 [get_ports rst_aon_n]
    set core_asynchronous [concat $core_asynchronous $reset_ports]
}
set_input_delay -clock clk_core 0 [get_ports {irq_ext* mbist_start}]
# Synthesis times the resets as ordinary inputs of their clocks: it keeps the hold multiplexer of
# every register whose enable a port with a setup exception reaches, and through the scan bypass
# of the clk_aon reset synchronizers rst_aon_n reaches the enables of that domain, so with the
# bound it would infer no clock gate there. Layout and sign-off read the bound. test_mode, held constant in every mode, gets a
# zero delay for the same reason: synthesis counts an enable that an untimed input reaches as
# untimed.
if {[info exists ::synthesis_run] && $::synthesis_run} {
    set_input_delay -clock clk_core 0 [get_ports test_mode]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {irq_ext* mbist_start}]
} else {
    set_max_delay $crossing_bound -ignore_clock_latency -from $core_asynchronous
}
set_false_path -hold -from $core_asynchronous

# Canary paths
# The ALU canary samples the EX/MEM result through its delay line, so a setup miss there is the
# prediction it exists to make, and its value only ever forces a replay.
set_false_path -setup -to [get_pins *u_canary_alu.canary_q*/D]

# The branch canary samples the redirect PC through its delay line. A late target there only
# flags a prediction and a replay, never a wrong fetch.
set_false_path -setup -to [get_pins *u_canary_branch.canary_q*/D]

# The multiplier canary samples the second-stage product through its delay line. A miss is the
# prediction itself, and the main flop stays fully timed.
set_false_path -setup -to [get_pins *u_canary_mul.canary_q*/D]

# The load canary samples the write-back register's input through its delay line. A late load
# return there holds the commit and replays, so the canary needs no setup check.
set_false_path -setup -to [get_pins *u_canary_load.canary_q*/D]
