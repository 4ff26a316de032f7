# SIMULATION
# Verilator builds the testbench as signoff does; Poppy runs the same files in four states.
VERILATOR = verilator
POPPY = poppy
SIM_JOBS ?= 3
SIM_BUILD = build/tb
CLOCK_PERIOD_NS ?= 0.851

design_field = $(shell python3 -c "import json,sys; d=json.load(open('design.json')); print(' '.join(d.get('$(1)') or []))" 2>/dev/null)
RTL_FILES ?=
SIM_RTL = $(if $(wildcard design.json),$(call design_field,files),$(RTL_FILES))
BENCH_FILES = $(shell cat tb/bench.f)
OWN_MODELS = $(shell cat tb/own_models.f)

# One run a line, as design.json lists them, else the full set.
BENCH_RUNS = build/tb/runs.txt
DEFAULT_RUNS = +test=workload;+test=reorder;+test=backpressure;+test=bank_hazards;+test=full_table;+test=tagger;+test=core_reset;+test=ring_reset;+test=ring;+test=statuses;+test=random +seed=1;+test=window_reach

.PHONY: bench-build bench bench-four-state FORCE
FORCE:

$(BENCH_RUNS): FORCE
	@mkdir -p $(SIM_BUILD)
	@python3 -c "import json,os; runs=json.load(open('design.json'))['bench']['plusargs'] if os.path.exists('design.json') else []; print('\n'.join(runs or '$(DEFAULT_RUNS)'.split(';')))" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(SIM_BUILD)/verilator/rob_tb: $(SIM_RTL) $(BENCH_FILES) $(OWN_MODELS) tb/bench.f tb/own_models.f
	@mkdir -p $(SIM_BUILD)
	TMPDIR=/tmp $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j $(SIM_JOBS) \
	  --top-module rob_tb -Mdir $(SIM_BUILD)/verilator -o rob_tb \
	  $(OWN_MODELS) $(SIM_RTL) $(BENCH_FILES) > $(SIM_BUILD)/verilator_build.log 2>&1 \
	  || { tail -40 $(SIM_BUILD)/verilator_build.log; exit 1; }

bench-build: $(SIM_BUILD)/verilator/rob_tb

# Each run must end with BENCH PASS; the summary lists every run before make fails.
bench: $(SIM_BUILD)/verilator/rob_tb $(BENCH_RUNS)
	@mkdir -p $(SIM_BUILD)/logs; status=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/+//g; s/ /,/g'); \
	  t0=$$(date +%s.%N); \
	  $(SIM_BUILD)/verilator/rob_tb +verilator+seed+1 $$args +period_ns=$(CLOCK_PERIOD_NS) > $(SIM_BUILD)/logs/$$name.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- \|^FIGURE \|^ *$$' $(SIM_BUILD)/logs/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(SIM_BUILD)/logs/$$name.log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-24s %s %6.2f s  %s\n' "$$name" $$verdict $$(echo "$$t1 - $$t0" | bc) "$$(grep -h '^FIGURE' $(SIM_BUILD)/logs/$$name.log | tr '\n' ' ')"; \
	  if [ $$verdict = FAIL ]; then grep -m 3 -h 'CHECK FAILED\|BENCH FAIL\|%Error' $(SIM_BUILD)/logs/$$name.log | sed 's/^/    /'; fi; \
	done < $(BENCH_RUNS); \
	printf 'total %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); exit $$status

$(SIM_BUILD)/poppy.f: $(SIM_RTL) $(BENCH_FILES) $(OWN_MODELS)
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(OWN_MODELS) $(SIM_RTL) $(BENCH_FILES) > $@

bench-four-state: $(SIM_BUILD)/poppy.f $(BENCH_RUNS)
	@mkdir -p $(SIM_BUILD)/logs_four_state; status=0; \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/+//g; s/ /,/g'); \
	  TMPDIR=/tmp $(POPPY) sim -f $(SIM_BUILD)/poppy.f --top rob_tb --cache $(SIM_BUILD)/poppy_cache --build-threads $(SIM_JOBS) \
	    $$args +period_ns=$(CLOCK_PERIOD_NS) > $(SIM_BUILD)/logs_four_state/$$name.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS$$' $(SIM_BUILD)/logs_four_state/$$name.log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-24s %s\n' "$$name" $$verdict; \
	  if [ $$verdict = FAIL ]; then grep -m 3 -h 'CHECK FAILED\|BENCH FAIL\|ERROR' $(SIM_BUILD)/logs_four_state/$$name.log | sed 's/^/    /'; fi; \
	done < $(BENCH_RUNS); exit $$status
