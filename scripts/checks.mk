# Own checks of the targets that sign-off does not measure

# Inputs: the routed design unless a stage or files are named (make checks CHECK_STAGE=place)
CHECK_STAGE      ?= final
CHECK_DEF        ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).def
CHECK_NETLIST    ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).v
CHECK_SPEF       ?= $(if $(filter final route,$(CHECK_STAGE)),$(BUILD)/$(CHECK_STAGE)/$(TOP).spef)
CHECK_SPEF_FF    ?=
CHECK_SDC        ?= constraints/func$(GS).sdc
CHECK_SRAM_MODEL ?= tb/models/fakeram_256x64.v
CHECK_DIR        ?= $(BUILD)/checks$(GS)/$(CHECK_STAGE)
CHECK_TIMEOUT_S  ?= 1800

CHECK_LIBERTY = $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*))

# A missing input fails the check, so an older stage is never read in its place.
define check_inputs
	@for file in $(2); do \
	  if [ ! -f "$$file" ]; then echo "FAIL $(1): missing input $$file"; exit 1; fi; \
	done
endef

# A run passes only with exit status 0, its PASS line and no FAIL line.
define check_verdict
	@if [ "$$(cat $(2).status)" = 0 ] && grep -q '^PASS $(1)' $(2) && ! grep -q '^FAIL' $(2); then \
	  grep -E '^(PASS|pass|FAIL|$(1):)' $(2); \
	else \
	  grep -E '^(FAIL|$(1):)' $(2) | head -40; \
	  echo "FAIL $(1): exit status $$(cat $(2).status), see $(2)"; exit 1; \
	fi
endef

# Netlist simulation: cell models from Liberty, the project's SRAM model, the copied netlist and a testbench
define check_simulation
	$(call check_inputs,$(1),$(CHECK_NETLIST) $(CHECK_SRAM_MODEL) $(3))
	@if [ -z '$(value SIM_NETLIST)' ]; then echo "FAIL $(1): tools/tools.mk gives no SIM_NETLIST"; exit 1; fi
	rm -rf $(CHECK_DIR)/$(1)
	mkdir -p $(CHECK_DIR)/$(1)
	cp $(CHECK_NETLIST) $(CHECK_DIR)/$(1)/netlist.v
	python3 scripts/cell_models.py --netlist $(CHECK_DIR)/$(1)/netlist.v --skip fakeram_256x64 \
	  --output $(CHECK_DIR)/$(1)/cells.v $(CHECK_LIBERTY)
	printf '%s\n' $(abspath $(CHECK_DIR)/$(1)/cells.v $(CHECK_SRAM_MODEL) $(CHECK_DIR)/$(1)/netlist.v $(3)) \
	  > $(CHECK_DIR)/$(1)/files.f
endef

define check_run
	cd $(CHECK_DIR)/$(1) && { timeout $(CHECK_TIMEOUT_S) $(call SIM_NETLIST,files.f,$(2)) $(3) > run.log 2>&1 \
	  && status=0 || status=$$?; echo $$status > run.log.status; }
	$(call check_verdict,$(1),$(CHECK_DIR)/$(1)/run.log)
endef

.PHONY: checks check-vt check-compare check-window check-scan check-bist check-reset check-window-selftest

checks:
	$(MAKE) -k check-vt check-compare check-window check-scan check-bist check-reset

# SLVT share of the standard cells
check-vt:
	$(call check_inputs,vt,$(CHECK_DEF))
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_vt_share.py $(CHECK_DEF) | tee $(CHECK_DIR)/vt.log

# Timer checks of the canaries, on a copy of the layout
CHECK_TIMER_ENV = CHECK_DEF=$(abspath $(CHECK_DIR)/layout.def) CHECK_SDC=$(abspath $(CHECK_SDC)) \
	CHECK_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) CHECK_SPEF_FF=$(if $(CHECK_SPEF_FF),$(abspath $(CHECK_SPEF_FF)))

define check_timer
	$(call check_inputs,$(1),$(CHECK_DEF) $(CHECK_SDC) $(CHECK_SPEF) $(CHECK_SPEF_FF))
	mkdir -p $(CHECK_DIR)/$(1)
	cp $(CHECK_DEF) $(CHECK_DIR)/layout.def
	{ $(CHECK_TIMER_ENV) $(2) timeout $(CHECK_TIMEOUT_S) $(LAYOUT_RUN) $(3) > $(CHECK_DIR)/$(1)/run.log 2>&1 \
	  && status=0 || status=$$?; echo $$status > $(CHECK_DIR)/$(1)/run.log.status; }
	$(call check_verdict,$(1),$(CHECK_DIR)/$(1)/run.log)
endef

check-compare:
	$(call check_timer,compare,,scripts/check_canary_compare.tcl)

check-window:
	$(call check_timer,window,CHECK_TABLE=$(abspath $(CHECK_DIR)/window/windows.tsv),scripts/check_canary_window.tcl)

# The window check must fail on a copy of the layout in which one delay line
# hangs on its canary's output; placement parasitics, as the copy's nets have no extraction.
WINDOW_BAD_DIR := $(CHECK_DIR)/window_bad

.PHONY: check-window-selftest
check-window-selftest:
	$(call check_inputs,window selftest,$(CHECK_DEF) $(CHECK_SDC))
	rm -rf $(WINDOW_BAD_DIR) && mkdir -p $(WINDOW_BAD_DIR)
	python3 scripts/window_bad_def.py $(CHECK_DEF) $(WINDOW_BAD_DIR)/layout.def
	{ CHECK_DEF=$(abspath $(WINDOW_BAD_DIR)/layout.def) CHECK_SDC=$(abspath $(CHECK_SDC)) \
	  CHECK_TABLE=$(abspath $(WINDOW_BAD_DIR)/windows.tsv) timeout $(CHECK_TIMEOUT_S) $(LAYOUT_RUN) \
	  scripts/check_canary_window.tcl > $(WINDOW_BAD_DIR)/run.log 2>&1 && status=0 || status=$$?; echo $$status > $(WINDOW_BAD_DIR)/run.log.status; }
	@if [ "$$(cat $(WINDOW_BAD_DIR)/run.log.status)" != 0 ] && grep -q '^FAIL window: ss setting 0: core0.alu\[9\] .* below 0 ps' $(WINDOW_BAD_DIR)/run.log; then \
	  grep -m 2 '^FAIL window' $(WINDOW_BAD_DIR)/run.log; \
	  echo "PASS window selftest: the check fails on the copy with core0.alu[9]'s delay line on its canary's output"; \
	else \
	  tail -20 $(WINDOW_BAD_DIR)/run.log; echo "FAIL window selftest: the check did not fail on the bad copy"; exit 1; \
	fi

# Scan shift through every chain
check-scan:
	$(call check_simulation,scan,,tests/scan/gable_scan_tb.v)
	python3 scripts/scan_expect.py $(CHECK_DIR)/scan/netlist.v $(CHECK_DIR)/scan/chains.hex
	$(call check_run,scan,gable_scan_tb,+chains=chains.hex)

# Memory BIST from the start pin, then every word read back
check-bist:
	$(call check_simulation,bist,,tests/netlist/gable_bist_tb.v)
	$(call check_run,bist,gable_bist_tb,+period_ns=$(PERIOD_NS))

# Control outputs known after reset from an unknown start
check-reset:
	$(call check_simulation,reset,,tests/netlist/gable_reset_tb.v)
	$(call check_run,reset,gable_reset_tb,+period_ns=$(PERIOD_NS))
