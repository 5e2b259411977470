# Hand-off views of the routed block

VIEWS_DIR    := $(BUILD)/views
VIEWS_WORK   := $(BUILD)/views_work$(GS)
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift mbist
VIEW         := $(VIEWS_DIR)/$(TOP)

# Both grades hand off one layout, so the database, GDS, LEF, netlists and SPEF are shared, while
# the Liberty and SDC views of the 1,056 MHz grade go to a folder of their own.
VIEWS_GRADE_DIR := $(BUILD)/views$(GS)
VIEW_GRADE      := $(VIEWS_GRADE_DIR)/$(TOP)

# The routed database, its GDS and the sign-off parasitics are taken as they
# stand. They are named by absolute path, which make does not match to the
# layout's own rules, so asking for views never starts the layout flow.
VIEW_SOURCE_DB         := $(abspath $(FINAL_DIR)/$(TOP).odb)
VIEW_SOURCE_GDS        := $(abspath $(FINAL_DIR)/$(TOP).gds)
VIEW_SOURCE_PARASITICS := $(abspath $(BUILD)/signoff/$(TOP)/parasitics)

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).spef)
VIEW_LIBS  := $(foreach corner,$(VIEW_CORNERS),$(VIEW_GRADE)_$(corner).lib)
VIEW_SDCS  := $(foreach mode,$(VIEW_MODES),$(VIEW_GRADE)_$(mode).sdc)
VIEW_FILES := $(VIEW).odb $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_physical.v \
	$(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

VIEW_SETUP = flow/view_setup.tcl
VIEW_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
	VIEWS_GRADE_DIR=$(abspath $(VIEWS_GRADE_DIR))

# A view script in the router: log name, script, variables
define view_layout_run
	mkdir -p $(VIEWS_DIR) $(VIEWS_GRADE_DIR) $(VIEWS_WORK)
	$(VIEW_ENV) $(3) $(LAYOUT_RUN) $(2) > $(VIEWS_WORK)/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }
endef

# Database, GDS and parasitics
$(VIEW).odb: $(VIEW_SOURCE_DB)
	mkdir -p $(@D)
	cp $< $@

$(VIEW).gds: $(VIEW_SOURCE_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEW)_%.spef: $(VIEW_SOURCE_PARASITICS)/%.spef
	mkdir -p $(@D)
	cp $< $@

# LEF abstract and netlists
$(VIEW).lef $(VIEW).v $(VIEW)_physical.v &: $(VIEW).odb flow/abstract.tcl $(BUMPS)
	$(call view_layout_run,abstract,flow/abstract.tcl,VIEW_DB=$(abspath $(VIEW).odb) BUMPS=$(abspath $(BUMPS)))
	grep -E '^abstract: ([0-9]|netlists)' $(VIEWS_WORK)/abstract.log

# Timing models
# They are written from a copy of the constraints without set_driving_cell,
# because the model would count the clock port's driver into every arc.
VIEW_MODEL_SDC := $(VIEWS_WORK)/constraints/func$(GS).sdc

$(VIEW_MODEL_SDC): $(wildcard constraints/*.sdc)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp constraints/*.sdc $(@D)/
	sed -i '/^[[:space:]]*set_driving_cell/d' $(@D)/*.sdc
	! grep -n set_driving_cell $(@D)/*.sdc

$(VIEW_GRADE)_%.lib: $(VIEW).odb $(VIEW)_%.spef $(VIEW_MODEL_SDC) flow/timing_view.tcl $(VIEW_SETUP)
	$(call view_layout_run,timing_$*,flow/timing_view.tcl,VIEW_CORNER=$* VIEW_SDC=$(abspath $(VIEW_MODEL_SDC)))
	grep -E '^timing view:|^worst slack' $(VIEWS_WORK)/timing_$*.log

# Constraints of each mode, with the port budgets counted from the built tree
$(VIEW_GRADE)_%.sdc: $(VIEW).odb $(VIEW_SPEFS) $(wildcard constraints/*.sdc) flow/constraint_view.tcl $(VIEW_SETUP)
	$(call view_layout_run,constraints_$*,flow/constraint_view.tcl,VIEW_MODE=$* VIEW_MODE_SDC=$(abspath constraints/$*$(GS).sdc))
	grep '^constraint view:' $(VIEWS_WORK)/constraints_$*.log

# Read-back
# Each view is read by the tool that takes it at the chip: the router's
# database reads the database, LEF, SPEF and the netlist with physical cells,
# static timing reads the netlist, SDC and Liberty, and KLayout the GDS.
VIEW_CHECKS := flow/view_check.tcl flow/netlist_check.tcl flow/view_timing.tcl flow/view_gds.py \
	scripts/check_pins.py $(OUTLINE_DIR)/pins.csv

$(VIEWS_WORK)/read.txt: $(VIEW_FILES) $(VIEW_CHECKS) $(VIEW_SETUP)
	for view in $(VIEW_FILES); do \
	  if [ ! -s $$view ]; then echo "view $$view is empty"; exit 1; fi; \
	done
	python3 scripts/check_pins.py --pins $(OUTLINE_DIR)/pins.csv --lef $(VIEW).lef > $(VIEWS_WORK)/pins.log 2>&1 \
	  || { cat $(VIEWS_WORK)/pins.log; exit 1; }
	$(call view_layout_run,read_layout,flow/view_check.tcl)
	$(call view_layout_run,read_netlist,flow/netlist_check.tcl)
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(VIEWS_WORK)/read_timing_$${mode}_$$corner.log; \
	    $(VIEW_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(STA) flow/view_timing.tcl > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    if sed -n '/^view timing: kit libraries read/,$$p' $$log | grep -E 'Warning|Error'; then \
	      echo "reading the views of mode $$mode at $$corner gave warnings (see $$log)"; exit 1; \
	    fi; \
	  done; \
	done
	klayout -zz -r flow/view_gds.py -rd gds_file=$(abspath $(VIEW).gds) -rd lef_file=$(abspath $(VIEW).lef) \
	  -rd top=$(TOP) > $(VIEWS_WORK)/read_gds.log 2>&1 || { tail -20 $(VIEWS_WORK)/read_gds.log; exit 1; }
	grep -h '^read $(TOP)\|^PASS pins' $(VIEWS_WORK)/read_layout.log $(VIEWS_WORK)/read_netlist.log \
	  $(VIEWS_WORK)/read_timing_*.log $(VIEWS_WORK)/read_gds.log $(VIEWS_WORK)/pins.log > $@.new
	mv $@.new $@

.PHONY: views
views: $(VIEWS_WORK)/read.txt
	cat $<
	ls -l $(VIEW_FILES)
