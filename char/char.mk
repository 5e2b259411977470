# Cell characterization with the kit's transistor models

CHAR_DIR := $(BUILD)/char

# Resolution time constant of the canary flop at SS
.PHONY: tau tau-pins
tau:
	rm -rf $(CHAR_DIR)/tau
	mkdir -p $(CHAR_DIR)/tau
	python3 char/canary_tau.py $(CHAR_DIR)/tau $(TAU_FLAGS) 2>&1 | tee $(CHAR_DIR)/tau.log

# Slews and QN loads at the canary flops of the routed layout, to hold the deck above against
TAU_SPEF ?= $(BUILD)/final/$(TOP).spef

tau-pins:
	$(call check_inputs,tau-pins,$(CHECK_DEF) $(CHECK_SDC) $(TAU_SPEF))
	mkdir -p $(CHAR_DIR)
	CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_SDC=$(abspath $(CHECK_SDC)) CHECK_SPEF=$(abspath $(TAU_SPEF)) \
	  $(LAYOUT_RUN) char/canary_pins.tcl > $(CHAR_DIR)/pins.log 2>&1
	grep -E '^(pins|FAIL)' $(CHAR_DIR)/pins.log
	! grep -q '^FAIL' $(CHAR_DIR)/pins.log
