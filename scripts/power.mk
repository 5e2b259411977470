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

