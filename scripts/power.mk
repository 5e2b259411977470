# Power windows: bench runs with the window monitor bound in, and the check of the sign-off windows

PWR_DIR      := $(BUILD)/power_window$(GS)
PWR_BENCH    = $(PWR_DIR)/$(BENCH_TOP)
PWR_MONITOR  := tests/power/power_monitor.sv
PWR_ACTIVITY ?= $(BUILD)/signoff/$(TOP)$(GS)/activity/run.log
PWR_STANDBY_ACTIVITY ?= $(BUILD)/signoff/standby$(GS)/activity/run.log
PWR_BUILD_CMD = $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) \
	--Mdir $(PWR_DIR)/obj -o $(abspath $(PWR_BENCH)) \
	$(addprefix -I,$(RTL_INCLUDES) $(BENCH_INCS)) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(PWR_MONITOR)

$(PWR_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(PWR_MONITOR),$(PWR_BUILD_CMD))

$(PWR_BENCH): $(PWR_DIR)/inputs.sha256
	rm -rf $(PWR_DIR)/obj
	$(PWR_BUILD_CMD) > $(PWR_DIR)/build.log 2>&1 || { tail -30 $(PWR_DIR)/build.log; exit 1; }

# The monitored runs: the workload and the register run, whose start is the standby state
$(PWR_DIR)/workload.log $(PWR_DIR)/regs.log: $(PWR_BENCH) scripts/power_window.py tests/cases/workload.S $(DESIGN)
	$(PWR_BENCH) +test=workload +period_ns=$(PERIOD_NS) $$(python3 scripts/power_window.py kernel) > $(PWR_DIR)/workload.log 2>&1
	$(PWR_BENCH) +test=regs +period_ns=$(PERIOD_NS) > $(PWR_DIR)/regs.log 2>&1

# Each window of the grade's sign-off configuration against its run; with PWR_ACTIVITY (and
# PWR_STANDBY_ACTIVITY) present, the sign-off run's own bench log must end at the same time and cycle.
# A window of the faster grade must also cover the cycles that the 960 MHz window covers, which
# the 960 MHz grade's monitored runs give.
PWR_REFERENCE_DIR := $(BUILD)/power_window
PWR_REFERENCE      = $(if $(GS),--reference signoff/$(1).toml --reference-design design.json \
	--reference-log $(PWR_REFERENCE_DIR)/$(2).log)

.PHONY: power-window
power-window: $(PWR_DIR)/workload.log $(PWR_DIR)/regs.log
	$(if $(GS),$(MAKE) --no-print-directory $(PWR_REFERENCE_DIR)/workload.log $(PWR_REFERENCE_DIR)/regs.log GRADE=960)
	python3 scripts/power_window.py check --kind workload --config $(CONFIG) --log $(PWR_DIR)/workload.log \
	  --design $(DESIGN) $(call PWR_REFERENCE,$(TOP),workload) \
	  $(if $(wildcard $(PWR_ACTIVITY)),--activity-log $(PWR_ACTIVITY))
	python3 scripts/power_window.py check --kind standby --config $(STANDBY_CONFIG) --log $(PWR_DIR)/regs.log \
	  --design $(DESIGN) $(call PWR_REFERENCE,standby,regs) \
	  $(if $(wildcard $(PWR_STANDBY_ACTIVITY)),--activity-log $(PWR_STANDBY_ACTIVITY))

# Assertions of the stopped-core clock gates over every bench run
GATE_DIR     := $(BUILD)/gating$(GS)
GATE_BENCH    = $(GATE_DIR)/$(BENCH_TOP)
GATE_CHECKS  := tests/power/gating_checks.sv
GATE_RTL     ?= $(RTL_FILES)
GATE_BUILD_CMD = $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) \
	--Mdir $(GATE_DIR)/obj -o $(abspath $(GATE_BENCH)) \
	$(addprefix -I,$(RTL_INCLUDES) $(BENCH_INCS)) $(GATE_RTL) $(MODEL_FILES) $(BENCH_FILES) $(GATE_CHECKS)

$(GATE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(GATE_RTL) $(MODEL_FILES) $(BENCH_FILES) $(GATE_CHECKS),$(GATE_BUILD_CMD))

$(GATE_BENCH): $(GATE_DIR)/inputs.sha256
	rm -rf $(GATE_DIR)/obj
	$(GATE_BUILD_CMD) > $(GATE_DIR)/build.log 2>&1 || { tail -30 $(GATE_DIR)/build.log; exit 1; }

.PHONY: check-gating
check-gating: $(GATE_BENCH)
	python3 scripts/gating_check.py --bench $(GATE_BENCH) --design $(DESIGN) --period $(PERIOD_NS) --logs $(GATE_DIR)/runs

# The assertions must fail on bad gates, each in a copy of the RTL: a stopped-core gate that
# closes without the edge that resets the core, and a write-back aux gate that leaves out CSR
# writes. The target passes only when check-gating fails on both.
GATE_BAD_DIR := $(BUILD)/gating_bad$(GS)

define gating_bad
	rm -rf $(GATE_BAD_DIR)/$(1) && mkdir -p $(GATE_BAD_DIR)/$(1)
	cp --parents $(RTL_FILES) $(GATE_BAD_DIR)/$(1)/
	sed -i '$(3)' $(GATE_BAD_DIR)/$(1)/$(2)
	! cmp -s $(2) $(GATE_BAD_DIR)/$(1)/$(2)
	if $(MAKE) --no-print-directory check-gating GATE_DIR=$(GATE_BAD_DIR)/$(1)/build \
	    GATE_RTL="$(addprefix $(GATE_BAD_DIR)/$(1)/,$(RTL_FILES))" > $(GATE_BAD_DIR)/$(1)/check.log 2>&1; then \
	  echo "FAIL gating self-test: the check passed on $(1)"; exit 1; \
	fi
	grep -h -m2 'GATECHK' $(GATE_BAD_DIR)/$(1)/build/runs/*.log | head -2
	echo "PASS gating self-test: the check fails on $(1)"
endef

.PHONY: check-gating-selftest
check-gating-selftest:
	$(call gating_bad,core_gate_without_reset_edge,rtl/gable_mcu.v,s/\.enable      (run\[index\] | ~held_q)/.enable      (run[index])/)
	$(call gating_bad,aux_gate_without_csr_writes,rtl/gable_core.v,s/(wb_store_q || wb_csr_write_q || !rst_n)/(wb_store_q || !rst_n)/)

# The two gating mutants that the mutant check drew and no bench run caught, each in a copy of
# the RTL: the fetch buffer's gate held open outside reset, which the gate rule assertions in the
# RTL stop, and the gate of the counters' upper words shut outside reset, which the counter
# program fails. The target passes only when the named run fails on each with the expected line.
comma   := ,
MUT_DIR := $(BUILD)/mutant_tests$(GS)

define mutant_test
	@rm -rf $(MUT_DIR)/$(1) && mkdir -p $(MUT_DIR)/$(1)
	@cp --parents $(RTL_FILES) $(MUT_DIR)/$(1)/
	@sed -i '$(3)' $(MUT_DIR)/$(1)/$(2)
	@! cmp -s $(2) $(MUT_DIR)/$(1)/$(2)
	@if $(MAKE) --no-print-directory sim RUN='$(4)' SIM_DIR=$(MUT_DIR)/$(1)/sim \
	    RTL_FILES="$(addprefix $(MUT_DIR)/$(1)/,$(RTL_FILES))" > $(MUT_DIR)/$(1)/sim.log 2>&1; then \
	  echo "FAIL mutant test: $(4) passed with $(1)"; exit 1; \
	fi
	@grep -h -m1 -E '$(5)' $(MUT_DIR)/$(1)/sim/*.log \
	  || { echo "FAIL mutant test: $(4) failed with $(1), but without '$(5)'"; exit 1; }
	@echo "PASS mutant test: $(4) fails with $(1)"
endef

.PHONY: check-mutant-tests
check-mutant-tests:
	$(call mutant_test,fetch_gate_held_open,rtl/gable_core_fetch.v,s/(response_valid_q || head_q\[2\] || head_q\[3\] || !rst_n)/(response_valid_q || head_q[2] || head_q[3] || rst_n)/,test=program$(comma)case=isa,buffer_gate_rule)
	$(call mutant_test,upper_gate_shut,rtl/gable_core_csr.v,s/((&mcycle_q\[31:0\]) || (&minstret_q\[31:0\]) || (commit_ready && csr_write) || !rst_n)/(!rst_n)/,test=program$(comma)case=isa,counters: [0-9]+ words differ)

# Each gate rule assertion in the RTL must stop a run on a gate held open, one copy of the RTL each
.PHONY: check-gate-rules-selftest
check-gate-rules-selftest:
	$(call mutant_test,core_gate_open,rtl/gable_mcu.v,s/\.enable      (run\[index\] | ~held_q)/.enable      (core_rst_n | !core_rst_n)/,test=program$(comma)case=isa,core_gate_rule)
	$(call mutant_test,word_gate_open,rtl/gable_core_csr.v,s/((commit_ready && (trap || csr_write)) || !rst_n)/(rst_n | !rst_n)/,test=program$(comma)case=isa,word_gate_rule)
	$(call mutant_test,upper_gate_open,rtl/gable_core_csr.v,s/((&mcycle_q\[31:0\]) || (&minstret_q\[31:0\]) || (commit_ready && csr_write) || !rst_n)/(rst_n | !rst_n)/,test=program$(comma)case=isa,upper_gate_rule)
	$(call mutant_test,mem_aux_gate_open,rtl/gable_core.v,s/(ex_load_q || ex_store_q || ex_csr_q || !rst_n)/(rst_n | !rst_n)/,test=program$(comma)case=isa,mem_aux_gate_rule)
	$(call mutant_test,wb_aux_gate_open,rtl/gable_core.v,s/(mem_load_q || mem_store_q || mem_csr_write_q || !rst_n)/(rst_n | !rst_n)/,test=program$(comma)case=isa,wb_aux_gate_rule)
	$(call mutant_test,wbreg_aux_gate_open,rtl/gable_core.v,s/(wb_store_q || wb_csr_write_q || !rst_n)/(rst_n | !rst_n)/,test=program$(comma)case=isa,wbreg_aux_gate_rule)
	$(call mutant_test,pending_gate_open,rtl/gable_core_regfile.v,s/(write_ready || !rst_n)/(rst_n | !rst_n)/,test=program$(comma)case=isa,pending_gate_rule)
	$(call mutant_test,ex_pc_gate_open,rtl/gable_core.v,s/(id_pc_high || ex_pc_high || !rst_n)/(rst_n | !rst_n)/,test=program$(comma)case=isa,ex_pc_gate_rule)
	$(call mutant_test,mem_pc_gate_open,rtl/gable_core.v,s/(ex_pc_high || mem_pc_high || !rst_n)/(rst_n | !rst_n)/,test=program$(comma)case=isa,mem_pc_gate_rule)
	$(call mutant_test,wb_pc_gate_open,rtl/gable_core.v,s/(mem_pc_high || wb_pc_high || !rst_n)/(rst_n | !rst_n)/,test=program$(comma)case=isa,wb_pc_gate_rule)
	$(call mutant_test,wbreg_pc_gate_open,rtl/gable_core.v,s/(wb_pc_high || wbreg_pc_high || !rst_n)/(rst_n | !rst_n)/,test=program$(comma)case=isa,wbreg_pc_gate_rule)
	$(call mutant_test,restart_pc_gate_open,rtl/gable_core.v,s/(oldest_pc_high || restart_pc_high || !rst_n)/(rst_n | !rst_n)/,test=program$(comma)case=isa,restart_pc_gate_rule)

# The core's clock gates of the trap and scratch words, of the counters' upper words and of the
# fetch buffer's words, and the multiplier's operand isolation, proved by the equivalence tool on the core unit: its RTL after
# against release 1.1's text of the changed files (tests/power/before). The self-test proves a core
# whose word gate misses traps unequal to it.
UEQ_DIR      := $(BUILD)/unit_equiv
UEQ_BEFORE   := tests/power/before
UEQ_FILES    := rtl/gable_core.v rtl/gable_core_alu.v rtl/gable_core_compressed.v rtl/gable_core_csr.v \
	rtl/gable_core_decode.v rtl/gable_core_divider.v rtl/gable_core_fetch.v rtl/gable_core_multiplier.v \
	rtl/gable_core_regfile.v rtl/gable_core_store_buffer.v rtl/gable_canary_group.v rtl/gable_delay_line.v \
	rtl/gable_icg.v

# The reference carries the gates of the aux words (tests/power/aux_gates.patch): they hold a
# word that no later stage reads, which no register-by-register proof can show, so the bound
# assertions of make check-gating prove them instead.
# It also connects the register file's write_ready port (tests/power/regfile_port.patch). The
# register file itself is the current one on both sides: its write register, added for the
# 1,056 MHz grade, changes when a word is written and is left to the bench and the
# pending_write program.
define unit_before
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(UEQ_FILES) $(1)/rtl/
	for file in $(UEQ_BEFORE)/*.v; do cp $$file $(1)/rtl/; done
	patch -s $(1)/rtl/gable_core.v tests/power/aux_gates.patch
	patch -s $(1)/rtl/gable_core.v tests/power/regfile_port.patch
endef

.PHONY: check-unit-equiv check-unit-equiv-selftest
check-unit-equiv:
	$(call unit_before,$(UEQ_DIR)/before)
	$(UNIT_EQUIV) $(UEQ_DIR)/core gable_core $(UEQ_DIR)/before . $(UEQ_FILES) > $(UEQ_DIR)/core.log 2>&1 \
	  || { grep -h 'Verdict' $(UEQ_DIR)/core.log $(UEQ_DIR)/core/eqcheck.log; echo "FAIL unit equivalence: gable_core"; exit 1; }
	grep -h 'Verdict: EQUIVALENT' $(UEQ_DIR)/core/eqcheck.log | head -1
	echo "PASS unit equivalence: gable_core after the power changes equals release 1.1's"

check-unit-equiv-selftest:
	$(call unit_before,$(UEQ_DIR)/before)
	rm -rf $(UEQ_DIR)/bad && mkdir -p $(UEQ_DIR)/bad && cp --parents $(UEQ_FILES) $(UEQ_DIR)/bad/
	sed -i 's/(commit_ready \&\& (trap || csr_write))/(commit_ready \&\& csr_write)/' $(UEQ_DIR)/bad/rtl/gable_core_csr.v
	! cmp -s rtl/gable_core_csr.v $(UEQ_DIR)/bad/rtl/gable_core_csr.v
	if $(UNIT_EQUIV) $(UEQ_DIR)/core_bad gable_core $(UEQ_DIR)/before $(UEQ_DIR)/bad $(UEQ_FILES) \
	    > $(UEQ_DIR)/core_bad.log 2>&1; then \
	  echo "FAIL unit equivalence self-test: a word gate that misses traps was proved equal"; exit 1; \
	fi
	grep -h 'Verdict' $(UEQ_DIR)/core_bad/eqcheck.log | head -1
	echo "PASS unit equivalence self-test: a word gate that misses traps is found unequal"
