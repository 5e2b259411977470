# Floorplan and placement

LAYOUT_NETLIST ?= $(SYNTH_BUILD)/synth/$(TOP).v
LAYOUT_SDC ?= constraints/func$(LAYOUT_GS).sdc
LAYOUT_SHIFT_SDC ?= constraints/shift$(LAYOUT_GS).sdc

# An outline's first layout takes its pins scaled from the standard outline's pin file, and
# every later one the outline's own pin file, written from that first routed layout.
PIN_FILE ?= $(if $(wildcard $(OUTLINE_DIR)/pins.csv),$(OUTLINE_DIR)/pins.csv,$(BUILD)/floorplan/pins_scaled.csv)

LAYOUT_ENV = LAYOUT_THREADS=$(LAYOUT_THREADS) NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	SDC=$(abspath $(LAYOUT_SDC)) SHIFT_SDC=$(abspath $(LAYOUT_SHIFT_SDC)) BUILD_DIR=$(abspath $(BUILD)) \
	OUTLINE=$(OUTLINE) OUTLINE_DIR=$(abspath $(OUTLINE_DIR)) PIN_FILE=$(abspath $(PIN_FILE))

FLOORPLAN_DB   := $(BUILD)/floorplan/floorplan.odb
PLACED_DEF     := $(BUILD)/place/$(TOP).def
PLACED_NETLIST := $(BUILD)/place/$(TOP).v

OUTLINE_SOURCES = $(OUTLINE_DIR)/outline.tcl $(wildcard $(OUTLINE_DIR)/spare_groups.csv)
FLOORPLAN_SOURCES = scripts/check_pins.py flow/setup.tcl flow/canary.tcl flow/spares.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(BUMPS) $(PIN_FILE) flow/check_supply.tcl $(OUTLINE_SOURCES)
PLACE_SOURCES = flow/setup.tcl flow/canary.tcl flow/spares.tcl flow/place.tcl flow/scan.tcl flow/check_supply.tcl $(OUTLINE_SOURCES)

.PHONY: floorplan place check-floorplan layout-picture

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(LAYOUT_NETLIST) $(wildcard constraints/*.sdc) $(FLOORPLAN_SOURCES)
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -40 $(@D)/floorplan.log; exit 1; }
	grep -E '^(floorplan|canary):' $(@D)/floorplan.log | grep -v ' bank '
	python3 scripts/check_floorplan.py --stage floorplan --outline $(OUTLINE) $(@D)/floorplan.def
	python3 scripts/check_pins.py --pins $(PIN_FILE) --def $(@D)/floorplan.def

$(BUILD)/floorplan/pins_scaled.csv: flow/pins.csv flow/outline.tcl $(OUTLINE_DIR)/outline.tcl scripts/scale_pins.py
	mkdir -p $(@D)
	python3 scripts/scale_pins.py --pins flow/pins.csv --from-outline flow/outline.tcl \
	  --to-outline $(OUTLINE_DIR)/outline.tcl --output $@

place: $(PLACED_DEF)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOORPLAN_DB) $(PLACE_SOURCES)
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -40 $(@D)/place.log; exit 1; }
	grep -E '^scan:|^canary:|^spares:|^revision:|^worst slack|^tns' $(@D)/place.log

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --stage place --outline $(OUTLINE) $(PLACED_DEF)

# The same check on the routed layout, and on a copy of the floorplan whose die is the
# standard outline's, which must fail on the die area when the outline is the compact one
.PHONY: check-floorplan-routed check-floorplan-selftest
check-floorplan-routed: $(BUILD)/final/$(TOP).def
	python3 scripts/check_floorplan.py --stage route --outline $(OUTLINE) $<

check-floorplan-selftest: $(FLOORPLAN_DB)
	sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 173340 129870 ) ;/' $(BUILD)/floorplan/floorplan.def \
	  > $(BUILD)/floorplan/floorplan_wide.def
	! cmp -s $(BUILD)/floorplan/floorplan.def $(BUILD)/floorplan/floorplan_wide.def
	status=0; python3 scripts/check_floorplan.py --stage floorplan --outline $(OUTLINE) \
	  $(BUILD)/floorplan/floorplan_wide.def > $(BUILD)/floorplan/selftest.log 2>&1 || status=$$?; \
	grep '^FAIL' $(BUILD)/floorplan/selftest.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL die area' $(BUILD)/floorplan/selftest.log; then \
	  echo "PASS floorplan check selftest: the die of the standard outline fails the $(OUTLINE) outline"; \
	else echo "FAIL floorplan check selftest: exit status $$status"; exit 1; fi

# Tap buffering's slack rule on the placed layout, and the same check seen to fail on a copy of
# the canary script whose slack is read in the wrong unit (the defect it was written for). Run by
# hand after a change to the tap rule, outside CI.
CANARY_TAP_DIR := $(BUILD)/place/canary_taps

.PHONY: check-canary-taps check-canary-taps-selftest
check-canary-taps: $(PLACED_DEF)
	mkdir -p $(CANARY_TAP_DIR)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/canary_tap_check.tcl > $(CANARY_TAP_DIR)/check.log 2>&1 || true
	grep '^canary taps\|^PASS\|^FAIL' $(CANARY_TAP_DIR)/check.log
	grep -q '^PASS canary taps' $(CANARY_TAP_DIR)/check.log && ! grep -q '^FAIL' $(CANARY_TAP_DIR)/check.log

check-canary-taps-selftest: $(PLACED_DEF)
	mkdir -p $(CANARY_TAP_DIR)
	sed 's/\[sta::time_ui_sta \[get_property $$pin slack_max\]\]/[get_property $$pin slack_max]/' flow/canary.tcl \
	  > $(CANARY_TAP_DIR)/canary_ps_times_1e12.tcl
	! cmp -s flow/canary.tcl $(CANARY_TAP_DIR)/canary_ps_times_1e12.tcl
	CANARY_TCL=$(abspath $(CANARY_TAP_DIR)/canary_ps_times_1e12.tcl) $(LAYOUT_ENV) $(LAYOUT_RUN) flow/canary_tap_check.tcl \
	  > $(CANARY_TAP_DIR)/selftest.log 2>&1 || true
	grep '^canary taps\|^PASS\|^FAIL' $(CANARY_TAP_DIR)/selftest.log
	grep -q '^FAIL canary taps: buffering disagrees' $(CANARY_TAP_DIR)/selftest.log \
	  && ! grep -q '^PASS' $(CANARY_TAP_DIR)/selftest.log && echo "PASS canary taps selftest: the defective copy fails"

layout-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) PNG=$(BUILD)/place/layout.png WIDTH=700 \
	  openroad -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# Clock tree, routing, ECO and the final views
CTS_DB   := $(BUILD)/cts/cts.odb
ROUTE_DB := $(BUILD)/route/route.odb

LAYOUT_COMMON = flow/setup.tcl flow/canary.tcl flow/spares.tcl flow/modes.tcl $(wildcard constraints/*.sdc) $(OUTLINE_SOURCES)

# Each stage below keeps a stamp of its scripts' content, so that a file
# that is only touched redoes nothing.
$(BUILD)/%/scripts.sha256: FORCE
	$(call stamp,$(LAYOUT_COMMON) $(STAGE_SCRIPTS_$*),$(LAYOUT_RUN) $(DETAIL_ROUTE_THREADS))

STAGE_SCRIPTS_cts   = flow/cts.tcl flow/clock_report.tcl tools/hooks/clock_tree.tcl
STAGE_SCRIPTS_route = flow/route.tcl flow/route_repair.tcl flow/clock_report.tcl
STAGE_SCRIPTS_eco   = flow/eco.tcl
STAGE_SCRIPTS_final = flow/finish.tcl

.PHONY: cts route eco final

cts: $(CTS_DB)

# Clock latency and slew by sink group, one corner a session
define clock_report
	for corner in $(3); do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(abspath $(1)) CLOCK_SPEF=$(4) $(LAYOUT_ENV) $(LAYOUT_RUN) \
	    flow/clock_report.tcl > $(2)/clock_$$corner.log 2>&1 || { tail -20 $(2)/clock_$$corner.log; exit 1; }; \
	  grep '^clock ' $(2)/clock_$$corner.log; \
	done
endef

$(CTS_DB): $(PLACED_DEF) $(BUILD)/cts/scripts.sha256
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -40 $(@D)/cts.log; exit 1; }
	grep -E '^canary:|^spares:|^cts:|^worst slack|^tns|^Design area' $(@D)/cts.log
	$(call clock_report,$@,$(@D),ss tt,)

# Detailed routing may take more threads than the other steps.
DETAIL_ROUTE_THREADS ?= 8

route: $(ROUTE_DB)

$(ROUTE_DB): $(CTS_DB) $(BUILD)/route/scripts.sha256
	mkdir -p $(@D)
	DETAIL_ROUTE_THREADS=$(DETAIL_ROUTE_THREADS) $(LAYOUT_ENV) $(LAYOUT_RUN) flow/route.tcl > $(@D)/route.log 2>&1 \
	  || { grep -E '^route:' $(@D)/route.log; tail -40 $(@D)/route.log; exit 1; }
	grep -E '^route:|^canary:|^spares:|^Design area' $(@D)/route.log
	$(call clock_report,$@,$(@D),ss tt,$(abspath $(@D)/gable_mcu.spef))

# Setup and hold of the placed design in every mode
.PHONY: timing-modes
timing-modes: $(PLACED_DEF)
	for mode in func mbist shift; do \
	  $(LAYOUT_ENV) STAGE_DB=$(abspath $(BUILD)/place/detail.odb) SDC=$(abspath constraints/$${mode}$(LAYOUT_GS).sdc) MODE=$$mode \
	    $(LAYOUT_RUN) flow/timing_modes.tcl > $(BUILD)/place/timing_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/place/timing_$$mode.log; exit 1; }; \
	  grep '^mode ' $(BUILD)/place/timing_$$mode.log; \
	done

# Timing ECO on the routed database
ECO_DB := $(BUILD)/eco/eco.odb

eco: $(ECO_DB)

$(ECO_DB): $(ROUTE_DB) $(BUILD)/eco/scripts.sha256
	mkdir -p $(@D)
	DETAIL_ROUTE_THREADS=$(DETAIL_ROUTE_THREADS) $(LAYOUT_ENV) $(LAYOUT_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -40 $(@D)/eco.log; exit 1; }
	grep -E '^eco:' $(@D)/eco.log

# Threshold-voltage recovery on the routed database
RECOVERY_DB := $(BUILD)/recovery/recovery.odb
STAGE_SCRIPTS_recovery = flow/vt_recovery.tcl

.PHONY: recovery
recovery: $(RECOVERY_DB)

$(RECOVERY_DB): $(ROUTE_DB) $(BUILD)/recovery/scripts.sha256
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/vt_recovery.tcl > $(@D)/recovery.log 2>&1 \
	  || { grep -E '^recovery:' $(@D)/recovery.log; tail -20 $(@D)/recovery.log; exit 1; }
	grep -E '^recovery:' $(@D)/recovery.log

# Final views
# They are made from the ECO's database once an ECO has been run, else from the recovery.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FINAL_DIR  := $(BUILD)/final
FINAL_DEF  := $(FINAL_DIR)/$(TOP).def
FINAL_GDS  := $(FINAL_DIR)/$(TOP).gds
FINAL_FROM := $(if $(wildcard $(ECO_DB)),$(ECO_DB),$(RECOVERY_DB))

final: $(FINAL_GDS) $(FINAL_DIR)/layout.png

$(FINAL_DEF) $(FINAL_DIR)/$(TOP).v &: $(FINAL_FROM) $(BUILD)/final/scripts.sha256
	mkdir -p $(@D)
	FINAL_DB=$(abspath $(FINAL_FROM)) $(LAYOUT_ENV) $(LAYOUT_RUN) flow/finish.tcl > $(@D)/finish.log 2>&1 \
	  || { tail -40 $(@D)/finish.log; exit 1; }
	grep -E '^canary:|^spares:|^revision:|^worst slack|^tns|^Design area' $(@D)/finish.log

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(abspath $(FINAL_DEF)) -rd gds_file=$(abspath $@) \
	  -rd platform_dir=$(PLATFORM_DIR) -rd top=$(TOP) > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	grep '^gds:' $(@D)/gds.log

$(FINAL_DIR)/layout.png: $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) PNG=$@ WIDTH=700 SIGNAL_LAYERS=M2-M7 \
	  openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# The documents' picture is taken from a final run on request.
doc/layout.png: $(FINAL_DIR)/layout.png
	cp $< $@

# Setup endpoints of a saved stage by class, at SS, with the layout's constraints
# PATH_SPEF names an extraction (the sign-off run's SS.spef for the final layout); without it
# the placement estimate is used.
PATH_DB    ?= $(BUILD)/final/$(TOP).odb
PATH_SPEF  ?=
PATH_SLACK ?= 0
PATH_TSV   ?= $(dir $(PATH_DB))paths.tsv

.PHONY: path-classes
path-classes:
	STAGE_DB=$(abspath $(PATH_DB)) SPEF=$(if $(PATH_SPEF),$(abspath $(PATH_SPEF))) CLOCK_TREE_BUILT=1 \
	  SLACK_MAX_PS=$(PATH_SLACK) PATH_TSV=$(abspath $(PATH_TSV)) $(LAYOUT_ENV) $(LAYOUT_RUN) \
	  scripts/path_report.tcl > $(PATH_TSV:.tsv=.log) 2>&1 || { tail -20 $(PATH_TSV:.tsv=.log); exit 1; }
	grep '^paths:' $(PATH_TSV:.tsv=.log)
	python3 scripts/path_classes.py $(PATH_TSV)
