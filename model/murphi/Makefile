HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)/../../build/model)
THREADS ?= 2
LIMIT_S ?= 300

RUMUR ?= rumur
CC := gcc
CFLAGS := -O2 -mcx16

MODELS := tap_forward map_access

.PHONY: all $(MODELS) faults clean
.SECONDARY:

all: $(MODELS) faults

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(HERE)/%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier exits 0 only when it explored every state without an error.
$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT_S) $< > $(BUILD)/$@.log 2>&1 || { grep -v 'thread [0-9]' $(BUILD)/$@.log | head -60; exit 1; }
	grep -q 'No error found' $(BUILD)/$@.log
	@grep -E '^\s*[0-9]+ states, ' $(BUILD)/$@.log | sed 's/^\s*/$@: /'

faults: | $(BUILD)
	python3 $(HERE)/../murphi_faults.py --build $(BUILD) --threads $(THREADS) --limit $(LIMIT_S)

clean:
	rm -rf $(BUILD)
