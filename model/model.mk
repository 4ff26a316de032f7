MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

# CHECKS AND THE CONSTANTS EACH ONE OVERRIDES
MODEL_CHECKS := messages_one_window messages_two_windows \
                bank_pipeline_two_windows bank_pipeline_one_window

messages_one_window_SET :=
messages_two_windows_SET := -e 's/^  WINDOWS: .*/  WINDOWS: 2;/'
bank_pipeline_two_windows_SET :=
bank_pipeline_one_window_SET := -e 's/^  WINDOWS: .*/  WINDOWS: 1;/' \
                                -e 's/^  EGRESS_DEPTH: .*/  EGRESS_DEPTH: 1;/'

# messages.m has no cycles, so a stuck state there is a deadlock; the
# pipeline checks draining with its own witness instead
model_deadlock = $(if $(filter messages_%,$(1)),stuck,off)

.PHONY: model
model: $(MODEL_CHECKS:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(foreach check,$(MODEL_CHECKS),$(MODEL_BUILD)/$(check).m \
              $(MODEL_BUILD)/$(check).c $(MODEL_BUILD)/$(check).bin)

$(MODEL_BUILD)/messages_%.m: $(MODEL_DIR)/messages.m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(messages_$*_SET) $< > $@

$(MODEL_BUILD)/bank_pipeline_%.m: $(MODEL_DIR)/bank_pipeline.m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(bank_pipeline_$*_SET) $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	TMPDIR=/tmp $(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(call model_deadlock,$*) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the log is kept only when the check passed
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	$(abspath $<) > $@.run 2>&1 || (tail -n 40 $@.run; exit 1)
	grep -q 'No error found' $@.run
	@echo "$*: $$(grep 'states, ' $@.run | tail -n 1)"
	mv $@.run $@
