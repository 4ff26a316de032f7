SHELL = /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
-include model/model.mk

SIGNOFF = signoff
SIGNOFF_CORES = 4

.PHONY: all synth place equiv signoff-bench lock-check early ci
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

# FUNCTION
# Bench, coverage and mutants at every level, each partition judged where it stands in the top.
signoff-function: $(addprefix signoff-function-rob_,$(LEVELS))

.PHONY: signoff-function $(addprefix signoff-function-rob_,$(LEVELS))
$(addprefix signoff-function-rob_,$(LEVELS)): signoff-function-rob_%:
	$(SIGNOFF) run signoff/rob_$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff_function/rob_$*

# SIGN-OFF
# Every level from a clean checkout to GDS, then the whole sign-off run of each partition before the
# top (whose levels check reads the partitions' verdicts under build/signoff), then the own checks.
.PHONY: signoff $(addprefix signoff-rob_,$(LEVELS))
signoff: layout fix-top
	$(MAKE) --no-print-directory signoff-rob_bank
	$(MAKE) --no-print-directory signoff-rob_tagger
	$(MAKE) --no-print-directory signoff-rob_top
	$(MAKE) --no-print-directory checks check-floorplan check-layout check-partition-wiring flat-timing check-handoff-sdc

$(addprefix signoff-rob_,$(LEVELS)): signoff-rob_%:
	$(SIGNOFF) run signoff/rob_$*.toml -j $(SIGNOFF_CORES)

# NEXT STEPPING
# The revision of every level under the next stepping's rules, on the base layouts, and its whole
# sign-off runs in the same order.
.PHONY: signoff-eco $(addprefix signoff-eco-rob_,$(LEVELS))
signoff-eco: eco
	$(MAKE) --no-print-directory signoff-eco-rob_bank
	$(MAKE) --no-print-directory signoff-eco-rob_tagger
	$(MAKE) --no-print-directory signoff-eco-rob_top
	$(MAKE) --no-print-directory check-eco check-partition-wiring-eco check-scan-eco check-chains-eco check-handoff-sdc-eco

$(addprefix signoff-eco-rob_,$(LEVELS)): signoff-eco-rob_%:
	$(SIGNOFF) run signoff/rob_$*_eco.toml -j $(SIGNOFF_CORES)

# LAYOUT SUMMARIES
# Each level's final layout meets timing at SS and FF and routes clean, unless signoff/pending lists the
# miss. The refusal case holds a summary with negative slack, router violations and no grid figure.
.PHONY: check-layout check-layout-refuses $(addprefix check-layout-,$(LEVELS))
check-layout: $(addprefix check-layout-,$(LEVELS))

$(addprefix check-layout-,$(LEVELS)): check-layout-%:
	python3 scripts/check_layout.py --design rob_$* --summary $(final_dir_$*)/6_final.summary --pending signoff/pending

check-layout-refuses:
	@mkdir -p build/checks/cases
	@if python3 scripts/check_layout.py --design rob_bank --summary tests/cases/check_layout_bad.summary \
	  --pending signoff/pending > build/checks/cases/layout.log 2>&1; then \
	  echo "check-layout passed tests/cases/check_layout_bad.summary"; exit 1; fi
	@for says in 'FAIL setup_wns_ss_ps' 'FAIL router_violations' 'FAIL grid_faults missing'; do \
	  grep -q "^$$says" build/checks/cases/layout.log || { cat build/checks/cases/layout.log; exit 1; }; done
	@echo "check-layout refuses tests/cases/check_layout_bad.summary:"; grep '^FAIL' build/checks/cases/layout.log

# PARTITION WIRING
# The top's routed wiring on M1 to M6 touches no wire of another net that a partition copy draws
# beneath it. The refusal case adds one M6 wire along a supply track of the second bank.
.PHONY: check-partition-wiring check-partition-wiring-eco check-partition-wiring-refuses
wiring_parts = $(foreach part,bank tagger,--partition rob_$(part)=$(1)/$(part)/$(2)/6_final.def)

check-partition-wiring: build/top/fix/final.gds
	python3 scripts/check_partition_wiring.py --def $(final_dir_top)/6_final.def \
	  $(call wiring_parts,build,pnr) $(pnr_check_lefs)

check-partition-wiring-eco: eco
	python3 scripts/check_partition_wiring.py --def build/top/eco/6_final.def \
	  $(call wiring_parts,build,eco) $(pnr_check_lefs)

check-partition-wiring-refuses: build/top/fix/final.gds
	@mkdir -p build/checks/cases
	python3 tests/cases/cross_partition_wire.py --def $(final_dir_top)/6_final.def \
	  --lef build/bank/pnr/rob_bank.lef --master rob_bank --inst u_bank1 --out build/checks/cases/top_cross_wire.def
	! python3 scripts/check_partition_wiring.py --def build/checks/cases/top_cross_wire.def \
	  $(call wiring_parts,build,pnr) $(pnr_check_lefs) > build/checks/cases/top_cross_wire.log
	grep '^  u_bank1 M6: top net case_cross_wire touches partition net VDD' build/checks/cases/top_cross_wire.log
	grep '^FAIL no top shape touches' build/checks/cases/top_cross_wire.log

# REVISION LIMITS
# The revision may add or resize up to 3% of a level's cells, move none of them more than two rows and
# remove none. The refusal case moves a cell three rows, resizes, adds and removes one of ten.
.PHONY: check-eco check-eco-refuses $(addprefix check-eco-,$(LEVELS))
check-eco: $(addprefix check-eco-,$(LEVELS))

$(addprefix check-eco-,$(LEVELS)): check-eco-%:
	python3 scripts/check_eco.py --level $* --base $(final_dir_$*)/final.def --revision build/$*/eco/final.def

check-eco-refuses:
	@mkdir -p build/checks/cases
	@if python3 scripts/check_eco.py --level bank --base tests/cases/eco_base.def --revision tests/cases/eco_bad.def \
	  > build/checks/cases/eco.log 2>&1; then echo "check-eco passed tests/cases/eco_bad.def"; exit 1; fi
	@for says in 'FAIL bank: 1 cells added and 1 resized' 'FAIL bank: 1 cells moved, the furthest 3.00 rows' 'FAIL bank: 1 cells removed'; do \
	  grep -q "^$$says" build/checks/cases/eco.log || { cat build/checks/cases/eco.log; exit 1; }; done
	@echo "check-eco refuses tests/cases/eco_bad.def:"; grep '^FAIL' build/checks/cases/eco.log

# REVISION CONFIGURATIONS
# Every mode of each revision configuration reads the next stepping's SDC last, and that SDC states the
# revision's hold uncertainty and transition limit, which the sign-off command takes from no revision entry.
# The refusal case drops the SDC from one mode, puts it first in another, and weakens both rules.
.PHONY: check-revision-config check-revision-config-refuses
check-revision-config:
	python3 scripts/check_revision_config.py --sdc eco/next_stepping.sdc $(foreach level,$(LEVELS),signoff/rob_$(level)_eco.toml)

check-revision-config-refuses:
	@mkdir -p build/checks/cases
	@if python3 scripts/check_revision_config.py --sdc tests/cases/next_stepping_bad.sdc tests/cases/revision_config_bad.toml \
	  > build/checks/cases/revision_config.log 2>&1; then echo "check-revision-config passed its refusal case"; exit 1; fi
	@for says in 'FAIL tests/cases/revision_config_bad.toml: mode func does not read' \
	  'FAIL tests/cases/revision_config_bad.toml: mode shift does not read' \
	  'FAIL tests/cases/next_stepping_bad.sdc: hold uncertainty 5 ps' 'FAIL tests/cases/next_stepping_bad.sdc: max transition 120 ps' \
	  'FAIL tests/cases/next_stepping_bad.sdc:5: line not understood'; do \
	  grep -q "^$$says" build/checks/cases/revision_config.log || { cat build/checks/cases/revision_config.log; exit 1; }; done
	@echo "check-revision-config refuses its case:"; grep '^FAIL' build/checks/cases/revision_config.log

# SUPPLY FEED POINTS
# Sign-off feeds the top where the chip's M8 straps cross its M7 straps. The points are written from the
# routed top and committed; the check finds each on a strap of its own net and the file as the layout
# gives it. The refusal case lists a VDD point on a VSS strap and one beside every strap.
.PHONY: power-sources check-power-sources check-power-sources-refuses
power_sources_def = build/top/pnr/final.def
power_sources_settings = build/top/pnr/6_final.settings

power-sources: $(power_sources_def)
	python3 scripts/power_sources.py --def $< --settings $(power_sources_settings) --write signoff/rob_top.power.toml

check-power-sources: $(power_sources_def)
	@mkdir -p build/checks
	python3 scripts/power_sources.py --def $< --settings $(power_sources_settings) --write build/checks/rob_top.power.toml \
	  --check signoff/rob_top.power.toml
	@cmp -s build/checks/rob_top.power.toml signoff/rob_top.power.toml \
	  || { echo "FAIL signoff/rob_top.power.toml differs from the layout's points: make power-sources"; exit 1; }

check-power-sources-refuses: $(power_sources_def)
	@mkdir -p build/checks/cases
	@if python3 scripts/power_sources.py --def $< --settings $(power_sources_settings) --check tests/cases/power_sources_bad.toml \
	  > build/checks/cases/power_sources.log 2>&1; then echo "check-power-sources passed tests/cases/power_sources_bad.toml"; exit 1; fi
	@grep -q '^FAIL VDD point M7 (5.196, 5.4)' build/checks/cases/power_sources.log && grep -q '^FAIL VDD point M7 (1.0, 5.4)' build/checks/cases/power_sources.log \
	  || { cat build/checks/cases/power_sources.log; exit 1; }
	@echo "check-power-sources refuses tests/cases/power_sources_bad.toml:"; grep '^FAIL' build/checks/cases/power_sources.log

# TOP STRAPS AGAINST THE PARTITIONS' OWN PIN CURRENTS
# Reads each partition's current files from its whole sign-off run.
.PHONY: strap-drop
strap-drop: build/top/pnr/final.def
	python3 scripts/strap_drop.py --partition bank --ir-dir build/signoff/rob_bank/ir --top-def $< --inst u_bank0 \
	  --width 0.544 --settings build/bank/pnr/6_final.settings --top-settings $(power_sources_settings)
	python3 scripts/strap_drop.py --partition tagger --ir-dir build/signoff/rob_tagger/ir --top-def $< --inst u_tagger \
	  --width 0.544 --settings build/tagger/pnr/6_final.settings --top-settings $(power_sources_settings)

# EQUIVALENCE OF THE LAST NETLISTS
# Each level's netlist written from its routed layout, against the RTL.
.PHONY: equiv-final
equiv-final:
	$(MAKE) --no-print-directory equiv $(foreach level,$(LEVELS),equiv_netlist_$(level)=$(FLAT_BUILD)/netlists/rob_$(level).v)

# CONTINUOUS INTEGRATION
# Each step runs on its own, so that one failure does not hide the others. The partitions' flows run
# side by side before the top's.
CI_STEPS = lock-check signoff-function synth layout-partitions layout-top fix-top eco check-layout check-floorplan check-partition-wiring checks \
  check-scan-eco check-chains-eco checks-refuses check-floorplan-refuses check-partition-wiring-refuses check-layout-refuses check-power-sources check-power-sources-refuses \
  check-eco-refuses check-revision-config check-revision-config-refuses flat-timing flat-timing-refuses check-handoff-sdc \
  check-handoff-sdc-refuses early equiv-final

.PHONY: ci ci-steps layout-partitions check-floorplan
ci-steps:
	@echo $(CI_STEPS)

ci:
	@failed=0; passed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory -j 3 $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

layout-partitions: $(addprefix layout-,$(PNR_PARTITIONS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
