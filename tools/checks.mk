# OWN CHECKS
# Scan shift, unknowns after reset and the cell mix, for what sign-off does
# not measure. Each check has a refuses target that runs it on a bad input
# under tests/cases and passes only when the check fails there.

CHECKS_BUILD = build/checks
CHECKS_PYTHON ?= python3
CHECKS_SIM_THREADS ?= 2

# SCAN SHIFT
# The kit ships models for the RVT cells alone; the check simulates every
# flavour as its RVT twin.
check_kit_models = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
check_cell_models = $(foreach group,AO INVBUF OA SIMPLE,$(check_kit_models)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(check_kit_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(check_kit_models)/empty.v tb/models/fakeregfile_128x64.sv
check_partition_lefs = $(CURDIR)/build/bank/pnr/rob_bank.lef $(CURDIR)/build/tagger/pnr/rob_tagger.lef

check_scan_args_bank = --chains 10
check_scan_args_tagger = --chains 6
check_scan_args_top = --chains 20 --partition rob_bank:20,30,40,50 --partition rob_tagger:60

# Traces the chains of netlist $(1) into folder $(2) with options $(3), then
# shifts a pattern through every chain in the simulator.
define check_scan_run
mkdir -p $(2) && { \
  $(CHECKS_PYTHON) scripts/check_scan.py --netlist $(1) $(addprefix --model ,$(check_cell_models)) $(3) \
    --out $(2) > $(2)/trace.log; status=$$?; grep -v ' ok$$' $(2)/trace.log; [ $$status -eq 0 ]; } && { \
  TMPDIR=/tmp $(SIM) sim $(check_cell_models) -f $(2)/netlist.f scripts/scan_shift_tb.sv +incdir+$(2) \
    --top scan_shift_tb -nospecify --threads $(CHECKS_SIM_THREADS) --build-threads $(CHECKS_SIM_THREADS) \
    --cache $(2)/sim_cache > $(2)/shift.log 2>&1; status=$$?; grep -v 'warning' $(2)/shift.log | grep -v ' ok$$'; \
  [ $$status -eq 0 ] && tail -n 1 $(2)/shift.log | grep -q '^SCAN SHIFT PASS'; }
endef

# The chains are stitched at placement, the top's again once its clock tree
# stands, and the repair stages and the revision put buffers on them and take
# buffers off, so the checks read the layout each level delivers: the
# partitions' routed layout and the top's after its setup repair
# (final_dir_LEVEL), and each level of the revision (eco_dir). The paths are
# absolute, which keeps make from building any layout first: a missing final
# layout stops the check, and nothing earlier stands in for it.
check_final_dir_base = $(CURDIR)/$(final_dir_$(1))
check_final_dir_eco = $(CURDIR)/$(call eco_dir,$(1))
# The top's partitions as the revision delivers them, for their scan pins.
check_partition_lefs_base = $(check_partition_lefs)
check_partition_lefs_eco = $(foreach part,bank tagger,$(CURDIR)/$(call eco_dir,$(part))/rob_$(part).lef)
# Target names of each revision's checks.
check_name_base = $(1)-$(2)
check_name_eco = $(1)-eco-$(2)

# Scan rules of level $(1) in revision $(2): the netlist written from the
# final database, the trace and shift of its chains (check-scan-LEVEL,
# check-scan-eco-LEVEL), and the floorplan check's chain trace on the final
# DEF (check-chains-LEVEL, check-chains-eco-LEVEL).
define check_scan_level
$(CHECKS_BUILD)/scan/$(2)/$(1)/6_final.v: $(call check_final_dir_$(2),$(1))/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $$(dir $$@)
	DATABASE=$$< NETLIST=$$@ $(PNR) -threads 1 -exit scripts/write_netlist.tcl > $(CHECKS_BUILD)/scan/$(2)/$(1)/netlist.log 2>&1 \
	  || { cat $(CHECKS_BUILD)/scan/$(2)/$(1)/netlist.log; exit 1; }

.PHONY: $(call check_name_$(2),check-scan,$(1)) $(call check_name_$(2),check-chains,$(1))
$(call check_name_$(2),check-scan,$(1)): $(CHECKS_BUILD)/scan/$(2)/$(1)/6_final.v \
  $(call check_final_dir_$(2),$(1))/6_final.settings $(if $(filter top,$(1)),$(check_partition_lefs_$(2)))
	@echo "check-scan $(2) rob_$(1): netlist of $(call check_final_dir_$(2),$(1))/6_final.odb"
	@$$(call check_scan_run,$$<,$(CHECKS_BUILD)/scan/$(2)/$(1)/shift,$$(check_scan_args_$(1)) \
	  $(if $(filter top,$(1)),$(addprefix --lef ,$(check_partition_lefs_$(2)))) \
	  --settings $(call check_final_dir_$(2),$(1))/6_final.settings)

$(call check_name_$(2),check-chains,$(1)): $(call check_final_dir_$(2),$(1))/6_final.def \
  $(call check_final_dir_$(2),$(1))/6_final.settings
	@mkdir -p $(CHECKS_BUILD)/scan/$(2)/$(1)
	@$(CHECKS_PYTHON) scripts/check_floorplan.py --level $(1) --chains-only --def $$< \
	  --settings $(call check_final_dir_$(2),$(1))/6_final.settings > $(CHECKS_BUILD)/scan/$(2)/$(1)/chains.log; \
	  status=$$$$?; grep -v '^PASS' $(CHECKS_BUILD)/scan/$(2)/$(1)/chains.log; [ $$$$status -eq 0 ]
endef

$(foreach level,$(LEVELS),$(eval $(call check_scan_level,$(level),base)))
$(foreach level,$(LEVELS),$(eval $(call check_scan_level,$(level),eco)))

.PHONY: check-scan check-scan-eco check-chains check-chains-eco check-scan-refuses
check-scan: $(addprefix check-scan-,$(LEVELS))
check-scan-eco: $(addprefix check-scan-eco-,$(LEVELS))
check-chains: $(addprefix check-chains-,$(LEVELS))
check-chains-eco: $(addprefix check-chains-eco-,$(LEVELS))

# The floorplan check holds each placed layout to its targets; its chain part
# is held again on the final layout, whose chains are the ones delivered.
$(foreach level,$(LEVELS),$(eval check-floorplan-$(level): check-chains-$(level)))

# A chain cut by a tie cell, a chain on both clocks, two chains that end on
# each other's scan_out, and a chain whose clock gate stays shut in shift,
# which only the simulation sees. Each must fail with its own message.
check_scan_cases = broken:breaks mixed:clocked crossed:reaches.scan_out gated:SHIFT.FAIL

check-scan-refuses:
	@mkdir -p $(CHECKS_BUILD)/cases
	@for item in $(check_scan_cases); do \
	  case=$${item%%:*}; says=$${item#*:}; log=$(CHECKS_BUILD)/cases/scan_$$case.log; \
	  if ( $(call check_scan_run,tests/cases/check_scan_$$case.v,$(CHECKS_BUILD)/cases/scan_$$case,--chains 2) ) \
	    > $$log 2>&1; then echo "check-scan passed tests/cases/check_scan_$$case.v"; exit 1; fi; \
	  grep -q "$$says" $$log || { echo "check-scan failed tests/cases/check_scan_$$case.v without '$$says'"; \
	    cat $$log; exit 1; }; \
	  echo "check-scan refuses tests/cases/check_scan_$$case.v: $$(grep -m 1 "$$says" $$log)"; \
	done

# The chain trace of a final layout must refuse a bank chain on both clocks,
# and settings that record no chains.
check_chains_cases = 'FAIL chain 0 on ring_clk alone' 'FAIL the settings record the stitched chains'

.PHONY: check-chains-refuses
check-chains-refuses:
	@mkdir -p $(CHECKS_BUILD)/cases
	@if $(CHECKS_PYTHON) scripts/check_floorplan.py --level bank --chains-only --def tests/cases/floorplan_bad.def \
	  --settings tests/cases/floorplan_bad.settings > $(CHECKS_BUILD)/cases/chains.log 2>&1; then \
	  echo "check-chains passed tests/cases/floorplan_bad.def"; exit 1; fi
	@for says in $(check_chains_cases); do grep -q "^$$says" $(CHECKS_BUILD)/cases/chains.log \
	  || { echo "check-chains failed tests/cases/floorplan_bad.def without '$$says'"; cat $(CHECKS_BUILD)/cases/chains.log; exit 1; }; done
	@echo "check-chains refuses tests/cases/floorplan_bad.def:"; grep '^FAIL' $(CHECKS_BUILD)/cases/chains.log

# CELL MIX
# Each level's final layout is judged (the top's after its repair stage, whose
# flavour swaps count), else the latest stage's DEF; check-cells-eco judges the
# revision. Hold repair runs with the clock tree, so the hold-buffer limit
# binds from stage CHECK_HOLD_STAGE on and is only reported before it.
CHECK_HOLD_STAGE ?= 3
check_kit_lef = $(FLOW_HOME)/platforms/asap7/lef
check_kit_liberty = $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_cells_liberty = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(check_kit_liberty)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(check_kit_liberty)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(check_kit_liberty)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
check_cells_lefs = $(foreach vt,R L SL,$(check_kit_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(check_kit_lef)/fakeregfile_128x64.lef
check_cells_lefs_top = $(check_partition_lefs)
check_stage_def = $(or $(wildcard $(CURDIR)/$(final_dir_$(1))/6_final.def),$(lastword $(sort $(wildcard $(CURDIR)/build/$(1)/pnr/[0-9]_*.def))))
check_stage = $(firstword $(subst _, ,$(notdir $(1))))

# Checks DEF $(1) of level $(2).
check_cells_run = $(CHECKS_PYTHON) scripts/check_cells.py --level $(2) --def $(1) \
  $(addprefix --liberty ,$(check_cells_liberty)) $(addprefix --lef ,$(check_cells_lefs) $(check_cells_lefs_$(2))) \
  $(if $(shell [ "$(call check_stage,$(1))" -ge $(CHECK_HOLD_STAGE) ] 2>/dev/null && echo yes),--hold-repaired)

define check_cells_level
.PHONY: check-cells-$(1)
check-cells-$(1): $$(or $$(call check_stage_def,$(1)),$(CURDIR)/build/$(1)/pnr/2_place.def)
	@echo "$$<"
	@$$(call check_cells_run,$$<,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call check_cells_level,$(level))))

define check_cells_eco_level
.PHONY: check-cells-eco-$(1)
check-cells-eco-$(1): $(CURDIR)/$(call eco_dir,$(1))/6_final.def
	@echo "$$<"
	@$$(call check_cells_run,$$<,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call check_cells_eco_level,$(level))))

.PHONY: check-cells check-cells-eco check-cells-refuses
check-cells: $(addprefix check-cells-,$(LEVELS))
check-cells-eco: $(addprefix check-cells-eco-,$(LEVELS))

# A bank whose cells are 40% SLVT and whose hold buffers take 12% of the area.
check-cells-refuses:
	@mkdir -p $(CHECKS_BUILD)/cases
	@if $(call check_cells_run,tests/cases/check_cells_slvt.def,bank) --hold-repaired \
	  > $(CHECKS_BUILD)/cases/cells_slvt.log 2>&1; then \
	  echo "check-cells passed tests/cases/check_cells_slvt.def"; exit 1; fi
	@grep -q '^FAIL SLVT' $(CHECKS_BUILD)/cases/cells_slvt.log && grep -q '^FAIL hold' $(CHECKS_BUILD)/cases/cells_slvt.log \
	  || { cat $(CHECKS_BUILD)/cases/cells_slvt.log; exit 1; }
	@echo "check-cells refuses tests/cases/check_cells_slvt.def:"; grep '^FAIL' $(CHECKS_BUILD)/cases/cells_slvt.log

# UNKNOWNS AFTER RESET
# The RTL top in four states: control outputs must be 0 or 1 from the release
# of both resets on, through idle cycles and traffic.
check_x_models = $(shell cat tb/own_models.f)

# Runs the bench on design files $(1) with log $(2).
define check_x_run
mkdir -p $(dir $(2)) && TMPDIR=/tmp $(SIM) sim $(check_x_models) $(1) scripts/x_after_reset_tb.sv --top x_after_reset_tb \
  --seed 1 --threads $(CHECKS_SIM_THREADS) --build-threads $(CHECKS_SIM_THREADS) --cache $(dir $(2))sim_cache \
  > $(2) 2>&1; status=$$?; grep -v 'warning' $(2) | tail -n 12; \
  [ $$status -eq 0 ] && tail -n 1 $(2) | grep -q '^X AFTER RESET PASS'
endef

.PHONY: check-x-after-reset check-x-refuses
check-x-after-reset:
	@$(call check_x_run,$(rtl_top),$(CHECKS_BUILD)/x_after_reset/sim.log)

# A top whose fp_link_up flop has no reset.
check-x-refuses:
	@if ( $(call check_x_run,tests/cases/check_x_top.sv,$(CHECKS_BUILD)/cases/x_top/sim.log) ) > /dev/null; then \
	  echo "check-x-after-reset passed tests/cases/check_x_top.sv"; exit 1; fi
	@grep -q 'fp_link_up x' $(CHECKS_BUILD)/cases/x_top/sim.log && grep -q 'unknown outputs' $(CHECKS_BUILD)/cases/x_top/sim.log \
	  || { cat $(CHECKS_BUILD)/cases/x_top/sim.log; exit 1; }
	@echo "check-x-after-reset refuses tests/cases/check_x_top.sv: $$(grep -m 1 'fp_link_up x' $(CHECKS_BUILD)/cases/x_top/sim.log)"

# FLAT TIMING
# One session for each mode and corner reads every level's routed netlist and
# extraction, with each partition's SPEF under each of its instances. Setup
# and hold slack must not be negative at either corner; the skew limits bind
# at the slow corner, and the fast one is only reported.
# REVISION=eco times the next stepping's revision under its constraints.
REVISION ?= base
ifeq ($(REVISION),eco)
FLAT_BUILD = $(CHECKS_BUILD)/flat_timing_eco
flat_dir = $(call eco_dir,$(1))
flat_sdc = build/top/eco/$(1).sdc
else
FLAT_BUILD = $(CHECKS_BUILD)/flat_timing
flat_dir = $(final_dir_$(1))
flat_sdc = constraints/rob_top.$(1).sdc
endif
FLAT_MODES = func shift
FLAT_CORNERS = ss ff
FLAT_SKEW_CORNERS = ss
FLAT_SKEW_LIMIT_PS = 120
FLAT_PARTITION_SKEW_LIMIT_PS = 60
FLAT_THREADS ?= 4

flat_netlists = $(foreach level,$(LEVELS),$(FLAT_BUILD)/netlists/rob_$(level).v)
flat_spef = $(CURDIR)/$(call flat_dir,$(1))/6_final.spef
flat_inputs = $(flat_netlists) $(foreach level,$(LEVELS),$(call flat_spef,$(level))) \
  $(foreach mode,$(FLAT_MODES),$(call flat_sdc,$(mode)))

$(FLAT_BUILD)/netlists/rob_%.v: $$(CURDIR)/$$(call flat_dir,$$*)/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	DATABASE=$< NETLIST=$@ $(PNR) -threads 1 -exit scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { cat $(@:.v=.log); exit 1; }

# Times mode $(1) at corner $(2) into log $(3); $(4) adds or replaces
# variables of the run.
define flat_timing_run
mkdir -p $(dir $(3)) && env MODE=$(1) CORNER=$(2) SDC=$(CURDIR)/$(call flat_sdc,$(1)) TOP=rob_top \
  NETLISTS="$(flat_netlists)" TOP_SPEF=$(call flat_spef,top) \
  PARTITION_SPEFS="$(foreach part,$(PNR_PARTITIONS),rob_$(part)=$(call flat_spef,$(part)))" \
  SKEW_CORNERS="$(FLAT_SKEW_CORNERS)" SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
  PARTITION_SKEW_LIMIT_PS=$(FLAT_PARTITION_SKEW_LIMIT_PS) $(4) \
  $(PNR) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(3) 2>&1; status=$$?; \
  grep -E '^(flat |FAIL|FLAT)' $(3); [ $$status -eq 0 ] && tail -n 1 $(3) | grep -q '^FLAT TIMING PASS'
endef

.PHONY: flat-timing flat-timing-refuses
flat-timing: $(flat_inputs)
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  ( $(call flat_timing_run,$$mode,$$corner,$(FLAT_BUILD)/$${mode}_$${corner}.log) ) || failed=1; \
	done; done; [ $$failed -eq 0 ]

# Runs case $(1) in functional mode at the slow corner with variables $(2),
# and passes only when the check fails there with message $(3).
define flat_timing_refuse
@if ( $(call flat_timing_run,func,ss,$(FLAT_BUILD)/cases/$(1).log,$(2)) ) > /dev/null; then \
  echo "flat-timing passed case $(1)"; exit 1; fi
@grep -q '$(3)' $(FLAT_BUILD)/cases/$(1).log || { echo "flat-timing failed case $(1) without '$(3)'"; \
  tail -n 20 $(FLAT_BUILD)/cases/$(1).log; exit 1; }
@echo "flat-timing refuses $(1): $$(grep -m 1 '$(3)' $(FLAT_BUILD)/cases/$(1).log)"
endef

# A copy of the top with u_bank2's clock pin behind two delay cells, once
# with parasitics for the new nets and once with the top's own SPEF, which
# lacks them. Then a partition limit below the banks' skew, the top's
# constraints with 100 ps of hold uncertainty, and a bank SPEF that is not
# there.
flat_late = $(FLAT_BUILD)/cases/late_clock
flat_late_netlists = $(filter-out %/rob_top.v,$(flat_netlists)) $(flat_late).v

$(flat_late).v: $(FLAT_BUILD)/netlists/rob_top.v $(call flat_spef,top) tests/cases/late_clock.py
	@mkdir -p $(dir $@)
	$(CHECKS_PYTHON) tests/cases/late_clock.py --netlist $< --spef $(call flat_spef,top) \
	  --instance u_bank2 --pin clk --cells 2 --cell HB4xp67_ASAP7_75t_R --out $(flat_late)

flat-timing-refuses: $(flat_inputs) $(flat_late).v
	$(call flat_timing_refuse,late_clock,NETLISTS="$(flat_late_netlists)" TOP_SPEF=$(flat_late).spef,FAIL clk skew across the hierarchy)
	$(call flat_timing_refuse,bare_chain,NETLISTS="$(flat_late_netlists)",loaded nets have no parasitics)
	$(call flat_timing_refuse,tight_limit,PARTITION_SKEW_LIMIT_PS=40,FAIL clk skew inside u_bank0)
	$(call flat_timing_refuse,hold_uncertainty,SDC=$(CURDIR)/tests/cases/flat_hold_tight.sdc,FAIL hold slack across the hierarchy)
	$(call flat_timing_refuse,missing_spef,PARTITION_SPEFS="rob_bank=$(FLAT_BUILD)/cases/none.spef rob_tagger=$(call flat_spef,tagger)",is missing or empty)

# ALL OWN CHECKS
.PHONY: checks checks-refuses
checks: check-scan check-x-after-reset check-cells
checks-refuses: check-scan-refuses check-chains-refuses check-x-refuses check-cells-refuses
