# Murphi models of the memory protocol and the replay pipeline

BUILD ?= /var/cache/gable/murphi
THREADS ?= 4
RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16
MODELS = memory pipeline

.PHONY: model broken clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

broken:
	BUILD=$(BUILD) THREADS=$(THREADS) ./broken.sh

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier exits non-zero on a failed property or an unreached cover.
$(BUILD)/%.log: $(BUILD)/%.bin
	timeout 300 $< > $@.run 2>&1 || { grep -v '^\s*thread' $@.run | tail -60; exit 1; }
	mv $@.run $@
	@grep -h -A6 "^Status" $@ | tr -s "\t\n" "  "; echo

clean:
	rm -rf $(BUILD)
