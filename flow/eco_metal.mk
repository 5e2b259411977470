# Metal-only ECO on the routed release
# ECO_METAL names a folder with change.tcl (the reconnections), rtl.patch (the
# same change in the RTL and bench) and gable_mcu.toml and gable_mcu_1056.toml
# (its sign-off run at each grade).

ECO_METAL     ?= tests/eco/trial
ECO_METAL_DIR ?= $(BUILD)/eco_metal
ECO_BASE_DB   := $(abspath $(FINAL_DIR)/$(TOP).odb)
ECO_BASE_GDS  := $(abspath $(FINAL_GDS))
ECO_DB        := $(ECO_METAL_DIR)/$(TOP).odb
ECO_DEF       := $(ECO_METAL_DIR)/$(TOP).def
ECO_NETLIST   := $(ECO_METAL_DIR)/$(TOP).v
ECO_GDS       := $(ECO_METAL_DIR)/$(TOP).gds
ECO_SOURCE    := $(ECO_METAL_DIR)/source

.PHONY: eco-metal eco-metal-signoff

# Layout
# The release's database is named by absolute path, so asking for the ECO
# never starts the layout flow.
$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) &: $(ECO_BASE_DB) $(ECO_METAL)/change.tcl flow/eco_metal.tcl
	mkdir -p $(ECO_METAL_DIR)
	ECO_START_DB=$(ECO_BASE_DB) ECO_CHANGE=$(abspath $(ECO_METAL)/change.tcl) ECO_DIR=$(abspath $(ECO_METAL_DIR)) \
	  DETAIL_ROUTE_THREADS=$(DETAIL_ROUTE_THREADS) $(LAYOUT_ENV) $(LAYOUT_RUN) flow/eco_metal.tcl \
	  > $(ECO_METAL_DIR)/eco.log 2>&1 || { grep '^eco:' $(ECO_METAL_DIR)/eco.log; tail -30 $(ECO_METAL_DIR)/eco.log; exit 1; }
	grep '^eco:' $(ECO_METAL_DIR)/eco.log

$(ECO_GDS): $(ECO_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
	  -rd platform_dir=$(PLATFORM_DIR) -rd top=$(TOP) > $(ECO_METAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_METAL_DIR)/gds.log; exit 1; }
	grep '^gds:' $(ECO_METAL_DIR)/gds.log

# Base layers against the release
$(ECO_METAL_DIR)/base_xor.log: $(ECO_GDS) $(ECO_BASE_GDS) flow/base_xor.py
	klayout -zz -r flow/base_xor.py -rd before=$(ECO_BASE_GDS) -rd after=$(abspath $(ECO_GDS)) -rd top=$(TOP) \
	  > $@.new 2>&1 || { cat $@.new; exit 1; }
	grep -q '^PASS base xor' $@.new
	mv $@.new $@
	tail -1 $@

# The XOR must fail on a layout in which one cell was moved by a site.
ECO_MOVED_DIR := $(ECO_METAL_DIR)/moved

$(ECO_MOVED_DIR)/base_xor.log: $(ECO_DB) flow/eco_moved.tcl flow/gds.py flow/base_xor.py
	mkdir -p $(ECO_MOVED_DIR)
	ECO_DB=$(abspath $(ECO_DB)) ECO_MOVED_DEF=$(abspath $(ECO_MOVED_DIR)/$(TOP).def) $(LAYOUT_ENV) $(LAYOUT_RUN) \
	  flow/eco_moved.tcl > $(ECO_MOVED_DIR)/move.log 2>&1 || { tail -20 $(ECO_MOVED_DIR)/move.log; exit 1; }
	grep '^eco moved:' $(ECO_MOVED_DIR)/move.log
	klayout -zz -r flow/gds.py -rd def_file=$(abspath $(ECO_MOVED_DIR)/$(TOP).def) \
	  -rd gds_file=$(abspath $(ECO_MOVED_DIR)/$(TOP).gds) -rd platform_dir=$(PLATFORM_DIR) -rd top=$(TOP) \
	  > $(ECO_MOVED_DIR)/gds.log 2>&1 || { tail -20 $(ECO_MOVED_DIR)/gds.log; exit 1; }
	status=0; klayout -zz -r flow/base_xor.py -rd before=$(ECO_BASE_GDS) -rd after=$(abspath $(ECO_MOVED_DIR)/$(TOP).gds) \
	  -rd top=$(TOP) > $@.new 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL base xor' $@.new; then \
	  cat $@.new; echo "FAIL base xor: a moved cell was not caught"; exit 1; \
	fi
	mv $@.new $@
	echo "PASS base xor self-test: the moved cell gave: $$(tail -1 $@)"

# Patched copy of the RTL, bench and design files
# Both grades' design files are written, each naming the patched copy, so that each grade's
# ECO sign-off reads the same patched RTL.
ECO_DESIGNS := $(foreach grade,$(GRADES),$(ECO_SOURCE)/design$(call grade_suffix,$(grade)).json)

$(ECO_DESIGNS) &: $(ECO_METAL)/rtl.patch $(RTL_FILES) $(BENCH_FILES) $(foreach grade,$(GRADES),design$(call grade_suffix,$(grade)).json)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) < $(ECO_METAL)/rtl.patch
	for design in $(foreach grade,$(GRADES),design$(call grade_suffix,$(grade)).json); do \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = "$(ECO_SOURCE)/"; \
	    d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $$design $(ECO_SOURCE)/$$design; \
	done

# Synthesis of the patched RTL, the reference of the sign-off's equivalence
ECO_SYNTH_DIR := $(ECO_METAL_DIR)/synth
ECO_SOURCES    = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_DESIGNS)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_RUN) $(ECO_SYNTH_DIR) $(SYNTH_THREADS) $(TOP) $(SYNTH_SDC) $(ECO_SOURCES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	! grep -E '$(SYNTH_LOG_STOP)' $(ECO_SYNTH_DIR)/synth.log

# Equivalence of the ECO's netlist with the patched RTL
$(ECO_METAL_DIR)/equiv.pass: $(ECO_NETLIST) $(ECO_SYNTH_DIR)/$(TOP).v
	$(EQUIV_CHECK) $(ECO_METAL_DIR)/equiv $(ECO_NETLIST) $(ECO_SYNTH_DIR)/stages scan $(ECO_SOURCES)
	touch $@

eco-metal: $(ECO_METAL_DIR)/base_xor.log $(ECO_MOVED_DIR)/base_xor.log $(ECO_METAL_DIR)/equiv.pass
	tail -1 $(ECO_METAL_DIR)/base_xor.log
	echo "equivalence of $(ECO_NETLIST) with the patched RTL: pass"

# Sign-off of the ECO layout at GRADE, and the canary checks with its extraction
ECO_SIGNOFF = $(BUILD)/signoff/eco_metal$(GS)

eco-metal-signoff: eco-metal
	status=0; \
	signoff run $(ECO_METAL)/gable_mcu$(GS).toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF) || status=$$?; \
	$(MAKE) -k check-window check-compare GRADE=$(GRADE) CHECK_DEF=$(ECO_DEF) CHECK_NETLIST=$(ECO_NETLIST) \
	  CHECK_SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef CHECK_SPEF_FF=$(ECO_SIGNOFF)/parasitics/FF.spef \
	  CHECK_DIR=$(BUILD)/checks/eco_metal$(GS) || status=1; \
	exit $$status
