# Floorplan and placement

LAYOUT_NETLIST ?= $(BUILD)/synth/$(TOP).v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_ENV = LAYOUT_THREADS=$(LAYOUT_THREADS) NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	SDC=$(abspath $(LAYOUT_SDC)) BUILD_DIR=$(abspath $(BUILD))

FLOORPLAN_DB   := $(BUILD)/floorplan/floorplan.odb
PLACED_DEF     := $(BUILD)/place/$(TOP).def
PLACED_NETLIST := $(BUILD)/place/$(TOP).v

FLOORPLAN_SOURCES = flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/bumps.csv
PLACE_SOURCES = flow/setup.tcl flow/place.tcl flow/scan.tcl

.PHONY: floorplan place check-floorplan layout-picture

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(LAYOUT_NETLIST) $(wildcard constraints/*.sdc) $(FLOORPLAN_SOURCES)
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -40 $(@D)/floorplan.log; exit 1; }
	grep '^floorplan:' $(@D)/floorplan.log | grep -v ' bank '
	python3 scripts/check_floorplan.py --stage floorplan $(@D)/floorplan.def

place: $(PLACED_DEF)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOORPLAN_DB) $(PLACE_SOURCES)
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -40 $(@D)/place.log; exit 1; }
	grep -E '^scan:|^worst slack|^tns' $(@D)/place.log

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --stage place $(PLACED_DEF)

layout-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) PNG=$(BUILD)/place/layout.png WIDTH=700 \
	  openroad -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
