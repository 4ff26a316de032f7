SHELL = /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
-include model/model.mk

SIGNOFF = signoff
SIGNOFF_CORES = 4

.PHONY: all synth place equiv signoff-bench model lock-check early ci
all: synth

# SYNTHESIS
synth: $(addprefix synth-rob_,$(LEVELS))

# LAYOUT
place: $(addprefix place-,$(LEVELS))

# EQUIVALENCE
equiv: $(addprefix equiv-rob_,$(LEVELS))

# TESTBENCH
# The simulator's rules give bench. Sign-off runs the same testbench at every level, each partition
# where it stands in the top.
signoff-bench: $(addprefix signoff-bench-rob_,$(LEVELS))

.PHONY: $(addprefix signoff-bench-rob_,$(LEVELS))
$(addprefix signoff-bench-rob_,$(LEVELS)): signoff-bench-rob_%:
	$(SIGNOFF) run signoff/rob_$*.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff_bench/rob_$*

# PROTOCOL MODELS
model: model-check

# LOCKED LIMITS
lock-check:
	$(SIGNOFF) lock
	for level in $(LEVELS); do $(SIGNOFF) validate signoff/rob_$$level.toml || exit 1; done

# CONSTRAINTS BEFORE ROUTING
# The placed layout is judged where there is one, else the synthesized netlist.
early_input = $(firstword $(wildcard build/$(1)/pnr/2_place.def) build/$(1)/synth/netlist.v)

early: $(addprefix early-rob_,$(LEVELS))

.PHONY: $(addprefix early-rob_,$(LEVELS))
$(addprefix early-rob_,$(LEVELS)): early-rob_%: build/%/synth/netlist.v
	$(SIGNOFF) run signoff/rob_$*.toml --early $(call early_input,$*) -j $(SIGNOFF_CORES)

# CONTINUOUS INTEGRATION
ci: lock-check signoff-bench synth equiv early place
