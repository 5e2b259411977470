# Power windows: bench runs with the window monitor bound in, and the check of the sign-off windows

PWR_DIR      := $(BUILD)/power_window
PWR_BENCH    = $(PWR_DIR)/$(BENCH_TOP)
PWR_MONITOR  := tests/power/power_monitor.sv
PWR_ACTIVITY ?= $(BUILD)/signoff/$(TOP)/activity/run.log
PWR_STANDBY_ACTIVITY ?= $(BUILD)/signoff/standby/activity/run.log
PWR_BUILD_CMD = $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) \
	--Mdir $(PWR_DIR)/obj -o $(abspath $(PWR_BENCH)) \
	$(addprefix -I,$(RTL_INCLUDES) $(BENCH_INCS)) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(PWR_MONITOR)

$(PWR_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(PWR_MONITOR),$(PWR_BUILD_CMD))

$(PWR_BENCH): $(PWR_DIR)/inputs.sha256
	rm -rf $(PWR_DIR)/obj
	$(PWR_BUILD_CMD) > $(PWR_DIR)/build.log 2>&1 || { tail -30 $(PWR_DIR)/build.log; exit 1; }

# The monitored runs: the workload and the register run, whose start is the standby state
$(PWR_DIR)/workload.log $(PWR_DIR)/regs.log: $(PWR_BENCH) scripts/power_window.py tests/cases/workload.S
	$(PWR_BENCH) +test=workload +period_ns=$(PERIOD_NS) $$(python3 scripts/power_window.py kernel) > $(PWR_DIR)/workload.log 2>&1
	$(PWR_BENCH) +test=regs +period_ns=$(PERIOD_NS) > $(PWR_DIR)/regs.log 2>&1

# Each window of the sign-off configuration against its run; with PWR_ACTIVITY (and PWR_STANDBY_ACTIVITY)
# present, the sign-off run's own bench log must end at the same time and cycle.
.PHONY: power-window
power-window: $(PWR_DIR)/workload.log $(PWR_DIR)/regs.log
	python3 scripts/power_window.py check --kind workload --config $(CONFIG) --log $(PWR_DIR)/workload.log \
	  $(if $(wildcard $(PWR_ACTIVITY)),--activity-log $(PWR_ACTIVITY))
	python3 scripts/power_window.py check --kind standby --config signoff/standby.toml --log $(PWR_DIR)/regs.log \
	  $(if $(wildcard $(PWR_STANDBY_ACTIVITY)),--activity-log $(PWR_STANDBY_ACTIVITY))

# Assertions of the stopped-core clock gates over every bench run
GATE_DIR     := $(BUILD)/gating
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

# The assertions must fail on a bad gate: a copy of the RTL whose stopped-core gate closes
# without the edge that resets the core. The target passes only when check-gating fails on it.
GATE_BAD_DIR := $(BUILD)/gating_bad

.PHONY: check-gating-selftest
check-gating-selftest:
	rm -rf $(GATE_BAD_DIR) && mkdir -p $(GATE_BAD_DIR)
	cp --parents $(RTL_FILES) $(GATE_BAD_DIR)/
	sed -i 's/\.enable      (run\[index\] | ~held_q)/.enable      (run[index])/' $(GATE_BAD_DIR)/rtl/gable_mcu.v
	! cmp -s rtl/gable_mcu.v $(GATE_BAD_DIR)/rtl/gable_mcu.v
	if $(MAKE) --no-print-directory check-gating GATE_DIR=$(GATE_BAD_DIR)/build \
	    GATE_RTL="$(addprefix $(GATE_BAD_DIR)/,$(RTL_FILES))" > $(GATE_BAD_DIR)/check.log 2>&1; then \
	  echo "FAIL gating self-test: the check passed on a gate that closes without a reset edge"; exit 1; \
	fi
	grep -E '^(FAIL|  GATECHK)' $(GATE_BAD_DIR)/check.log | head -8
	echo "PASS gating self-test: the check fails on a gate that closes without a reset edge"

