# Cell characterization with the kit's transistor models

TAU_DIR := $(BUILD)/tau

# Metastability time constant of the canary flop at SS
.PHONY: tau tau-pins
tau:
	mkdir -p $(TAU_DIR)
	python3 char/canary_tau.py --output $(TAU_DIR) --jobs 2 $(TAU_FLAGS) 2>&1 | tee $(TAU_DIR)/tau.log

# Slews and loads at the canary flops of the routed layout, for the deck above
TAU_SPEF ?= $(BUILD)/final/$(TOP).spef

tau-pins:
	$(call check_inputs,tau-pins,$(CHECK_DEF) $(CHECK_SDC) $(TAU_SPEF))
	mkdir -p $(TAU_DIR)
	CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_SDC=$(abspath $(CHECK_SDC)) CHECK_SPEF=$(abspath $(TAU_SPEF)) \
	  $(LAYOUT_RUN) char/canary_pins.tcl > $(TAU_DIR)/pins.log 2>&1
	grep -E '^(pins|FAIL)' $(TAU_DIR)/pins.log
	! grep -q '^FAIL' $(TAU_DIR)/pins.log
