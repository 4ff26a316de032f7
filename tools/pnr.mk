# LAYOUT
# Each stage runs again when the content of one of its inputs changes. A
# stage's inputs are summed into a stamp that is rewritten only when the sums
# differ, and the stage's outputs depend on that stamp.

PNR ?= laypnr
PNR_THREADS ?= 4
PNR_VIEWER ?= openroad
PNR_SCALE ?= convert
PNR_GDS ?= klayout
PYTHON ?= python3
PNR_PARTITIONS = bank tagger
PNR_CORNERS = ss ff tt
PNR_KIT = $(FLOW_HOME)/platforms/asap7
PNR_KIT_LEF = $(PNR_KIT)/lef
PNR_HOOKS = tools/pnr_hooks.tcl

pnr_common = flow/libraries.tcl flow/common.tcl flow/grid.tcl flow/scan.tcl
pnr_later = $(pnr_common) flow/reports.tcl $(PNR_HOOKS)
pnr_netlist = build/$(1)/synth/netlist.v
pnr_sdc = constraints/rob_$(1).func.sdc
pnr_views = build/$(1)/pnr/rob_$(1).lef $(foreach corner,$(PNR_CORNERS),build/$(1)/pnr/rob_$(1).$(corner).lib)
pnr_abstracts_top = $(foreach part,$(PNR_PARTITIONS),$(call pnr_views,$(part)))
pnr_abstract_names_top = $(foreach part,$(PNR_PARTITIONS),$(CURDIR)/build/$(part)/pnr/rob_$(part))

# Writes the stamp $(1) from the files after it, keeping its date when the
# sums are unchanged.
define pnr_stamp
	@mkdir -p $(dir $(1))
	@md5sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Runs stage script $(2) of level $(1), with its log beside its results. A
# third argument names the log, and a fourth adds variables to the run.
define pnr_run
	cd build/$(1)/pnr && env LEVEL=$(1) PNR_OUT=$(CURDIR)/build/$(1)/pnr \
	  NETLIST=$(CURDIR)/$(call pnr_netlist,$(1)) SDC=$(CURDIR)/$(call pnr_sdc,$(1)) \
	  PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS) $(4) \
	  $(if $(pnr_abstract_names_$(1)),ABSTRACTS="$(pnr_abstract_names_$(1))") \
	  /usr/bin/time -f "$(or $(3),$(2)): %e s, %M KB" $(PNR) -threads $(PNR_THREADS) -exit $(CURDIR)/flow/$(2).tcl \
	  > $(or $(3),$(2)).log 2>&1 || { tail -20 $(or $(3),$(2)).log; exit 1; }
	@tail -1 build/$(1)/pnr/$(or $(3),$(2)).log
endef

define pnr_level
build/$(1)/pnr/1_floorplan.md5: $(call pnr_netlist,$(1)) $(pnr_abstracts_$(1)) FORCE
	$$(call pnr_stamp,$$@,$(pnr_common) flow/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
	  $(call pnr_netlist,$(1)) $(call pnr_sdc,$(1)) $(pnr_abstracts_$(1)))

build/$(1)/pnr/1_floorplan.odb: build/$(1)/pnr/1_floorplan.md5
	$$(call pnr_run,$(1),floorplan)

build/$(1)/pnr/2_place.md5: build/$(1)/pnr/1_floorplan.odb FORCE
	$$(call pnr_stamp,$$@,$(pnr_common) flow/place.tcl flow/$(1)/setup.tcl $(call pnr_sdc,$(1)) \
	  build/$(1)/pnr/1_floorplan.odb build/$(1)/pnr/1_floorplan.settings $(pnr_abstracts_$(1)))

build/$(1)/pnr/2_place.odb: build/$(1)/pnr/2_place.md5
	$$(call pnr_run,$(1),place)

build/$(1)/pnr/2_place.png: build/$(1)/pnr/2_place.odb flow/picture.tcl
	cd build/$(1)/pnr && QT_QPA_PLATFORM=offscreen DEF=2_place.def IMAGE=2_place.png IMAGE_RESOLUTION=0.16 \
	  $(if $(pnr_abstract_names_$(1)),ABSTRACTS="$(pnr_abstract_names_$(1))") \
	  $(PNR_VIEWER) -exit -no_splash $(CURDIR)/flow/picture.tcl > picture.log 2>&1
	mkdir -p doc/images
	$(PNR_SCALE) build/$(1)/pnr/2_place.png -resize 800x600 doc/images/$(1)_place.png

build/$(1)/pnr/6_final.png: build/$(1)/pnr/6_final.odb flow/picture.tcl
	cd build/$(1)/pnr && QT_QPA_PLATFORM=offscreen DEF=6_final.def IMAGE=6_final.png IMAGE_RESOLUTION=0.16 ROUTED=1 \
	  $(if $(pnr_abstract_names_$(1)),ABSTRACTS="$(pnr_abstract_names_$(1))") \
	  $(PNR_VIEWER) -exit -no_splash $(CURDIR)/flow/picture.tcl > picture_final.log 2>&1
	mkdir -p doc/images
	$(PNR_SCALE) build/$(1)/pnr/6_final.png -resize 800x600 doc/images/$(1)_route.png

.PHONY: floorplan-$(1) place-$(1) picture-$(1) picture-route-$(1) check-floorplan-$(1)
picture-route-$(1): build/$(1)/pnr/6_final.png
floorplan-$(1): build/$(1)/pnr/1_floorplan.odb
place-$(1): build/$(1)/pnr/2_place.odb
picture-$(1): build/$(1)/pnr/2_place.png

check-floorplan-$(1): build/$(1)/pnr/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def build/$(1)/pnr/2_place.def \
	  --settings build/$(1)/pnr/2_place.settings $(pnr_check_lefs) $(pnr_check_lefs_$(1))
endef

# CLOCK TREE TO FINISH
# Stage $(2) of level $(1) runs script $(3) on the results of stage $(4);
# $(5) lists inputs of its own.
define pnr_stage
build/$(1)/pnr/$(2).md5: build/$(1)/pnr/$(4).odb FORCE
	$$(call pnr_stamp,$$@,$(pnr_later) flow/$(3).tcl flow/$(1)/setup.tcl $(5) $(call pnr_sdc,$(1)) \
	  build/$(1)/pnr/$(4).odb build/$(1)/pnr/$(4).settings $(pnr_abstracts_$(1)))

build/$(1)/pnr/$(2).odb: build/$(1)/pnr/$(2).md5
	$$(call pnr_run,$(1),$(3))

.PHONY: $(3)-$(1)
$(3)-$(1): build/$(1)/pnr/$(2).odb
endef

# Sign-off reads the finished layout as final.def and final.gds.
define pnr_finish
build/$(1)/pnr/final.def: build/$(1)/pnr/6_final.odb
	ln -f build/$(1)/pnr/6_final.def $$@

build/$(1)/pnr/final.gds: build/$(1)/pnr/final.def flow/gds.py $(pnr_gds_cells_$(1))
	cd build/$(1)/pnr && $(PNR_GDS) -zz -r $(CURDIR)/flow/gds.py \
	  -rd def_file=final.def -rd out=final.gds -rd tech=$(PNR_KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(pnr_gds_lefs) $(pnr_gds_lefs_$(1)))" \
	  -rd cells="$(abspath $(pnr_gds_cells) $(pnr_gds_cells_$(1)))" \
	  -rd allow_empty='fakeregfile_.*' -rd pins_to_drawing=$(if $(filter $(1),$(PNR_PARTITIONS)),1,0) \
	  > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@tail -1 build/$(1)/pnr/gds.log

.PHONY: gds-$(1) check-route-$(1) layout-$(1)
gds-$(1): build/$(1)/pnr/final.gds

check-route-$(1): build/$(1)/pnr/final.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --routed --def build/$(1)/pnr/final.def \
	  --settings build/$(1)/pnr/6_final.settings $(pnr_check_lefs) $(pnr_check_lefs_$(1))

layout-$(1): build/$(1)/pnr/final.gds check-route-$(1) $(if $(filter $(1),$(PNR_PARTITIONS)),views-$(1))
endef

pnr_gds_lefs = $(PNR_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PNR_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PNR_KIT_LEF)/fakeregfile_128x64.lef
pnr_gds_lefs_top = $(foreach part,$(PNR_PARTITIONS),build/$(part)/pnr/rob_$(part).lef)
pnr_gds_cells = $(foreach vt,R L SL,$(PNR_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
pnr_gds_cells_top = $(foreach part,$(PNR_PARTITIONS),build/$(part)/pnr/final.gds)

# VIEWS OF A PARTITION
# The LEF abstract is written once, and each timing view in a session that
# loads its corner alone.
define pnr_views_rules
build/$(1)/pnr/abstract.md5: build/$(1)/pnr/6_final.odb FORCE
	$$(call pnr_stamp,$$@,$(pnr_common) flow/abstract.tcl flow/$(1)/setup.tcl \
	  build/$(1)/pnr/6_final.odb build/$(1)/pnr/6_final.settings)

build/$(1)/pnr/rob_$(1).lef: build/$(1)/pnr/abstract.md5
	$$(call pnr_run,$(1),abstract)

build/$(1)/pnr/timing_view.md5: build/$(1)/pnr/6_final.odb FORCE
	$$(call pnr_stamp,$$@,$(pnr_common) flow/timing_view.tcl flow/$(1)/setup.tcl $(call pnr_sdc,$(1)) \
	  build/$(1)/pnr/6_final.odb build/$(1)/pnr/6_final.spef)

build/$(1)/pnr/rob_$(1).%.lib: build/$(1)/pnr/timing_view.md5
	$$(call pnr_run,$(1),timing_view,timing_view_$$*,VIEW_CORNER=$$*)

.PHONY: views-$(1)
views-$(1): $(call pnr_views,$(1))
endef

pnr_check_lefs = --lef $(PNR_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,--lef $(PNR_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(PNR_KIT_LEF)/fakeregfile_128x64.lef
pnr_check_lefs_top = $(foreach part,$(PNR_PARTITIONS),--lef build/$(part)/pnr/rob_$(part).lef)

$(foreach level,$(PNR_PARTITIONS) top,$(eval $(call pnr_level,$(level))))
$(foreach level,$(PNR_PARTITIONS) top,$(eval $(call pnr_stage,$(level),3_cts,cts,2_place,flow/$(level)/clock.tcl)))
$(foreach level,$(PNR_PARTITIONS) top,$(eval $(call pnr_stage,$(level),4_groute,groute,3_cts)))
$(foreach level,$(PNR_PARTITIONS) top,$(eval $(call pnr_stage,$(level),5_route,route,4_groute)))
$(foreach level,$(PNR_PARTITIONS) top,$(eval $(call pnr_stage,$(level),6_final,final,5_route)))
$(foreach level,$(PNR_PARTITIONS) top,$(eval $(call pnr_finish,$(level))))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_views_rules,$(level))))

# The partitions lay out side by side, each on its own threads, and the top
# follows on their views.
.PHONY: layout
layout: $(addprefix layout-,$(PNR_PARTITIONS) top)

# CHECK OF THE CHECK
# The floorplan check must refuse a partition with a stock M6 strap over a
# reserved track, an expected-tag macro facing west, a port on the wrong side,
# a chain on both clocks and routing up to M7. On a routed partition it must
# name the signal net that runs on a reserved track. On the placed top with
# its second bank moved one site east, it must find that bank off the supply
# pattern and its pin pieces without cuts.
.PHONY: check-floorplan-refuses
check-floorplan-refuses: build/top/pnr/2_place.odb
	! $(PYTHON) scripts/check_floorplan.py --level bank --def tests/cases/floorplan_bad.def \
	  --settings tests/cases/floorplan_bad.settings $(pnr_check_lefs)
	$(PYTHON) scripts/check_floorplan.py --level bank --routed --def tests/cases/floorplan_routed_bad.def \
	  --settings tests/cases/floorplan_bad.settings $(pnr_check_lefs) | grep '^FAIL no M6 shape.*chain_ab'
	@mkdir -p build/checks/cases
	$(PYTHON) tests/cases/move_partition.py --def build/top/pnr/2_place.def --inst u_bank1 --dx 576 \
	  --out build/checks/cases/top_moved_bank.def
	! $(PYTHON) scripts/check_floorplan.py --level top --def build/checks/cases/top_moved_bank.def \
	  --settings build/top/pnr/2_place.settings $(pnr_check_lefs) $(pnr_check_lefs_top) > build/checks/cases/top_moved_bank.log
	grep '^FAIL u_bank1 origin x .* on a whole number of supply pitches' build/checks/cases/top_moved_bank.log
	grep '^FAIL u_bank1: every M6 supply pin piece has a VIA67 cut of its net' build/checks/cases/top_moved_bank.log
	! grep '^FAIL u_bank0' build/checks/cases/top_moved_bank.log

.PHONY: FORCE
FORCE:
