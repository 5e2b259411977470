# Gable-MCU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP    := gable_mcu

# Outlines
# OUTLINE picks the layout: the standard outline, signed off at both grades, or the compact
# derivative at 960 MHz alone. Each has its own build folder, settings folder (flow/ or
# flow/compact/) and sign-off configurations, and both take the one synthesized netlist in
# build/synth.
OUTLINE ?= standard
SYNTH_BUILD := build
ifeq ($(OUTLINE),standard)
BUILD       := build
OUTLINE_DIR := flow
OS          :=
else ifeq ($(OUTLINE),compact)
BUILD        := build/compact
OUTLINE_DIR  := flow/compact
OS           := _compact
GRADES       := 960
LAYOUT_GRADE := 960
GRADE        := 960
else
$(error OUTLINE must be standard or compact, not $(OUTLINE))
endif
BUMPS := $(OUTLINE_DIR)/bumps.csv

# Speed grades
# One layout, built for the faster grade, is signed off under both. GRADE picks the grade that
# the bench, the sign-off configuration and the own checks take (make signoff runs both);
# the files of the 960 MHz grade carry no suffix, those of the 1,056 MHz grade _1056.
GRADES       ?= 960 1056
LAYOUT_GRADE ?= 1056
GRADE        ?= 960
SYNTH_GRADE  := 1056
grade_suffix  = $(if $(filter 960,$(1)),,_$(1))
GS           := $(call grade_suffix,$(GRADE))
LAYOUT_GS    := $(call grade_suffix,$(LAYOUT_GRADE))

DESIGN := design$(GS).json
CONFIG := signoff/$(TOP)$(OS)$(GS).toml
grade_config = signoff/$(TOP)$(OS)$(call grade_suffix,$(1)).toml

include tools/tools.mk
-include flow/layout.mk
include scripts/checks.mk
include flow/views.mk
include char/char.mk
include flow/eco_metal.mk
include scripts/power.mk

# Placed layout, unless the layout include names it
PLACED_DEF     ?= $(BUILD)/place/$(TOP).def
PLACED_NETLIST ?= $(BUILD)/place/$(TOP).v

# Sources
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); v = d$(1); print(" ".join(v) if isinstance(v, list) else v)')

RTL_FILES := $(call design_field,["files"])
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.v))
endif
RTL_INCLUDES := $(call design_field,["inc"])
MODEL_FILES  := $(sort $(wildcard tb/models/*.v))
BENCH_TOP    := $(call design_field,["bench"]["top"])
BENCH_FILES  := $(call design_field,["bench"]["files"])
BENCH_INCS   := $(call design_field,["bench"]["inc"])
PERIOD_NS    := $(call design_field,["clocks"][0]["period_ns"])

# Design file of each faster grade
# design_GRADE.json is design.json with clk_core at the period of the grade's locked limits. It is
# committed, since the grade's sign-off configuration names it, and this check regenerates it.
GRADE_DESIGN_SOURCE ?= design.json
GRADE_DESIGN_DIR    := $(BUILD)/grade_design

.PHONY: check-grade-design
check-grade-design:
	mkdir -p $(GRADE_DESIGN_DIR)
	for grade in $(filter-out 960,$(GRADES)); do \
	  python3 scripts/grade_design.py --design $(GRADE_DESIGN_SOURCE) --limits signoff/$(TOP)_$$grade.limits.toml \
	    --output $(GRADE_DESIGN_DIR)/design_$$grade.json; \
	  if ! cmp -s design_$$grade.json $(GRADE_DESIGN_DIR)/design_$$grade.json; then \
	    diff design_$$grade.json $(GRADE_DESIGN_DIR)/design_$$grade.json | head -20 || true; \
	    echo "FAIL grade design: design_$$grade.json differs from the one made from $(GRADE_DESIGN_SOURCE)"; exit 1; \
	  fi; \
	  echo "PASS grade design: design_$$grade.json is made from $(GRADE_DESIGN_SOURCE)"; \
	done

# Content stamps
# A stamp holds the sums of a stage's inputs and its command line. Its date moves only when they
# change, so a stage is redone for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Simulation
SIM_DIR   := $(BUILD)/sim$(GS)
SIM_BENCH := $(SIM_DIR)/$(BENCH_TOP)
SIM_BUILD_CMD = $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) \
	--Mdir $(SIM_DIR)/obj -o $(abspath $(SIM_BENCH)) \
	$(addprefix -I,$(RTL_INCLUDES) $(BENCH_INCS)) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

$(SIM_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES),$(SIM_BUILD_CMD))

$(SIM_BENCH): $(SIM_DIR)/inputs.sha256
	rm -rf $(SIM_DIR)/obj
	$(SIM_BUILD_CMD) > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }

# Every run of the design file, or RUN=NAME alone (a run is named by its plusargs, as test=stalls,seed=2).
# The simulator's own closing lines begin with "- " and are passed over.
.PHONY: sim
sim: $(SIM_BENCH)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	failed=0; ran=0; \
	while IFS= read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  if [ -n "$(RUN)" ] && [ "$$name" != "$(RUN)" ]; then continue; fi; \
	  ran=$$((ran + 1)); \
	  log=$(SIM_DIR)/$$name.log; \
	  $(SIM_BENCH) $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "pass $$name"; \
	  else \
	    echo "FAIL $$name (see $$log)"; failed=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	if [ $$ran -eq 0 ]; then echo "no run named '$(RUN)'"; exit 1; fi; \
	exit $$failed

# Synthesis
# The sources are copied first, and the equivalence check reads the same copy, so that an edit
# during a run cannot part the netlist from its reference.
SYNTH_DIR     := $(SYNTH_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := constraints/func$(call grade_suffix,$(SYNTH_GRADE)).sdc
SYNTH_SOURCES := $(addprefix $(SYNTH_DIR)/source/,$(RTL_FILES))
SYNTH_CMD      = $(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_THREADS) $(TOP) $(SYNTH_SDC) $(SYNTH_SOURCES)
MODES         := func shift mbist
# Each mode's file at each grade
MODE_SDCS     := $(foreach grade,$(GRADES),$(addsuffix $(call grade_suffix,$(grade)),$(MODES)))

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_CMD))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/source
	mkdir -p $(SYNTH_DIR)/source
	cp --parents $(RTL_FILES) $(SYNTH_DIR)/source/
	$(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log
	! grep -E '$(SYNTH_LOG_STOP)' $(SYNTH_DIR)/synth.log

# Every clock-gating exception pattern against the netlist
$(SYNTH_DIR)/gating_except.txt: $(SYNTH_NETLIST) $(SYNTH_SCRIPT) tools/check_gating_except.py
	$(SYNTH_EXCEPT_CHECK) $(SYNTH_NETLIST) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# Constraints of every mode at both grades against a netlist: no name that matches nothing, no untimed endpoint
define check_constraints
	for mode in $(MODE_SDCS); do \
	  NETLIST=$(1) SDC=constraints/$$mode.sdc $(STA) constraints/check.tcl > $(2).$$mode.log 2>&1 || true; \
	  if ! grep -q '^checked' $(2).$$mode.log || sed -n '/^constraints:/,$$p' $(2).$$mode.log | grep -E 'Warning|Error'; then \
	    echo "constraints of mode $$mode fail on $(1) (see $(2).$$mode.log)"; exit 1; \
	  fi; \
	done
	touch $(2)
endef

$(SYNTH_DIR)/constraints.ok: $(SYNTH_NETLIST) constraints/check.tcl $(wildcard constraints/*.sdc)
	$(call check_constraints,$(SYNTH_NETLIST),$@)

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/constraints.ok $(SYNTH_DIR)/gating_except.txt
	cat $(SYNTH_DIR)/results.txt $(SYNTH_DIR)/vt.txt $(SYNTH_DIR)/gating_except.txt

# Equivalence with the RTL
EQUIV_DIR       := $(BUILD)/equiv
SYNTH_EQUIV_DIR := $(SYNTH_BUILD)/equiv

$(SYNTH_EQUIV_DIR)/synth.pass: $(SYNTH_NETLIST)
	$(EQUIV_CHECK) $(SYNTH_EQUIV_DIR)/synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages no-scan $(SYNTH_SOURCES)
	touch $@

$(EQUIV_DIR)/placed.pass: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV_CHECK) $(EQUIV_DIR)/placed $(PLACED_NETLIST) $(SYNTH_DIR)/stages scan $(SYNTH_SOURCES)
	touch $@

.PHONY: equiv equiv-placed
equiv: $(SYNTH_EQUIV_DIR)/synth.pass
equiv-placed: $(EQUIV_DIR)/placed.pass

# Constraints and taps on the placed layout
$(BUILD)/place/constraints.ok: $(PLACED_NETLIST) constraints/check.tcl $(wildcard constraints/*.sdc)
	$(call check_constraints,$(PLACED_NETLIST),$@)

.PHONY: early
early: $(PLACED_DEF) $(BUILD)/place/constraints.ok
	signoff run $(CONFIG) --early $(PLACED_DEF)

# Reference models, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi

# What CI runs after the bench
# The compact outline's floorplan is checked too, with its check seen to fail on a die of the
# standard outline's size.
.PHONY: ci
ci: place timing-modes equiv-placed early check-floorplan $(SYNTH_DIR)/gating_except.txt
	$(MAKE) OUTLINE=compact floorplan check-floorplan-selftest

# The test command: function checks of the RTL and bench, then the flow through placement
# The faster grade adds only what moves with the period, its design file and the bench at its
# clock (about a minute); coverage and mutants do not depend on the period.
SIGNOFF_JOBS ?= 8
.PHONY: test
test: check-grade-design
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function
	$(foreach grade,$(filter-out 960,$(GRADES)),signoff run $(call grade_config,$(grade)) --only lock,design,bench \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_$(grade);)
	$(MAKE) ci

# Supply sources of the sign-off run: the bumps' own straps in the routed DEF
.PHONY: power-sources
power-sources: $(BUILD)/final/$(TOP).def $(BUMPS)
	python3 scripts/bump_sources.py --bumps $(BUMPS) --def $(BUILD)/final/$(TOP).def --output signoff/power_sources$(OS).toml

# Static drop of both supplies at 1.25 times the workload's power, with that power by group, from the sign-off run
# It passes only with exit status 0, its PASS line and no FAIL line.
IR_RUN    ?= $(BUILD)/signoff/$(TOP)$(GS)
IR_REPORT ?= $(BUILD)/checks$(GS)/ir_report.txt

.PHONY: ir-report
ir-report:
	mkdir -p $(dir $(IR_REPORT))
	status=0; python3 scripts/ir_report.py --run $(IR_RUN) --bumps $(BUMPS) --design $(DESIGN) \
	  > $(IR_REPORT) 2>&1 || status=$$?; \
	cat $(IR_REPORT); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS ir' $(IR_REPORT) || grep -q '^FAIL' $(IR_REPORT); then \
	  echo "FAIL ir: exit status $$status, see $(IR_REPORT)"; exit 1; \
	fi

# Generated tables of the bump and grid plan, the pin list and the drop map
# Run after a new layout and its sign-off run, and name the run's record in DOC_RECORD. Each
# outline has its own documents (doc/grid.rst, doc/grid_compact.rst and so on); the compact
# outline's plan also carries the generated sizing, worst drop and drop map at 1.00 times.
DOC_DEF    ?= $(BUILD)/final/$(TOP).def
ifeq ($(OUTLINE),compact)
DOC_RECORD ?= runs/2026-12-24-logic-fixes.rst
else
DOC_RECORD ?= runs/2026-12-24-logic-fixes.rst
endif

.PHONY: doc-tables
doc-tables:
	python3 scripts/doc_tables.py --def $(DOC_DEF) --bumps $(BUMPS) --run $(IR_RUN) --record $(DOC_RECORD) \
	  --grid doc/grid$(OS).rst --integration doc/integration$(OS).rst --pins doc/pins$(OS).rst \
	  --pin-file $(OUTLINE_DIR)/pins.csv --outline $(OUTLINE) --platform $(PLATFORM_DIR)

# Full sign-off from a clean checkout
# The layout is built once and both grades' sign-off runs go side by side, each into
# build/signoff/CONFIG. Each grade's own checks, IR report, standby power, power windows, gate
# assertions, mutant tests and views run even when a sign-off run fails, and any failure fails
# the target. The timer checks read their grade's sign-off extraction.
#
# Each run takes -j 4. A whole run with -j 4 peaked at 13.1 GB over its process tree (5.7 GB of
# it the sign-off driver, the rest at most two tools at once), and a layout run peaks at 3.9 GB in
# detailed routing. Two runs and a layout run then need some 30 GB of the machine's 47 GB and 12
# of its 15 cores. A whole run took 31 minutes with -j 4, against 15 minutes with -j 8.
SIGNOFF_PAIR_JOBS ?= 4
# --record after a change that moves the figures, to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
grade_parasitics = $(BUILD)/signoff/$(TOP)$(call grade_suffix,$(1))/parasitics

# The runs stand on lines of their own, apart from the recursive makes, so that make -n lists
# them without starting them. A failing step leaves a mark, and the last line fails on it.
SIGNOFF_FAILED := $(BUILD)/signoff/failed

.PHONY: signoff
signoff: synth equiv final power-sources
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_FAILED)
	$(foreach grade,$(GRADES),signoff run $(call grade_config,$(grade)) -j $(SIGNOFF_PAIR_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(TOP)$(call grade_suffix,$(grade)) > $(BUILD)/signoff/run_$(grade).log 2>&1 & run_$(grade)=$$!;) \
	$(foreach grade,$(GRADES),wait $$run_$(grade) || touch $(SIGNOFF_FAILED); cat $(BUILD)/signoff/run_$(grade).log;)
	$(foreach grade,$(GRADES),\
	  $(MAKE) -k checks ir-report GRADE=$(grade) CHECK_SPEF=$(call grade_parasitics,$(grade))/SS.spef \
	    CHECK_SPEF_FF=$(call grade_parasitics,$(grade))/FF.spef || touch $(SIGNOFF_FAILED); \
	  $(MAKE) -k standby power-window check-gating check-mutant-tests GRADE=$(grade) || touch $(SIGNOFF_FAILED); \
	  $(MAKE) views GRADE=$(grade) || touch $(SIGNOFF_FAILED);)
	$(MAKE) check-unit-equiv || touch $(SIGNOFF_FAILED)
	if [ -e $(SIGNOFF_FAILED) ]; then echo "FAIL signoff: a step failed at one grade or both (see above)"; exit 1; fi

# Standby power: the sign-off power check on its standby window, in a folder of its own
STANDBY_CONFIG := signoff/standby$(OS)$(GS).toml
.PHONY: standby
standby: $(BUILD)/final/$(TOP).def
	signoff run $(STANDBY_CONFIG) --only power -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/standby$(GS)

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
