# LAYOUT
# Each stage runs again when the content of one of its inputs changes. A
# stage's inputs are summed into a stamp that is rewritten only when the sums
# differ, and the stage's outputs depend on that stamp.

PNR ?= laypnr
PNR_THREADS ?= 4
PNR_VIEWER ?= openroad
PNR_SCALE ?= convert
PYTHON ?= python3
PNR_PARTITIONS = bank tagger
PNR_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

pnr_common = flow/libraries.tcl flow/common.tcl flow/grid.tcl flow/scan.tcl
pnr_netlist = build/$(1)/synth/netlist.v
pnr_sdc = constraints/rob_$(1).func.sdc
pnr_abstracts_top = $(foreach part,$(PNR_PARTITIONS),build/$(part)/pnr/rob_$(part).lef build/$(part)/pnr/rob_$(part).lib)
pnr_abstract_names_top = $(foreach part,$(PNR_PARTITIONS),$(CURDIR)/build/$(part)/pnr/rob_$(part))

# Writes the stamp $(1) from the files after it, keeping its date when the
# sums are unchanged.
define pnr_stamp
	@mkdir -p $(dir $(1))
	@md5sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Runs stage script $(2) of level $(1), with its log beside its results.
define pnr_run
	cd build/$(1)/pnr && env LEVEL=$(1) PNR_OUT=$(CURDIR)/build/$(1)/pnr \
	  NETLIST=$(CURDIR)/$(call pnr_netlist,$(1)) SDC=$(CURDIR)/$(call pnr_sdc,$(1)) \
	  $(if $(pnr_abstract_names_$(1)),ABSTRACTS="$(pnr_abstract_names_$(1))") \
	  /usr/bin/time -f "$(2): %e s, %M KB" $(PNR) -threads $(PNR_THREADS) -exit $(CURDIR)/flow/$(2).tcl \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@tail -1 build/$(1)/pnr/$(2).log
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

.PHONY: floorplan-$(1) place-$(1) picture-$(1) check-floorplan-$(1)
floorplan-$(1): build/$(1)/pnr/1_floorplan.odb
place-$(1): build/$(1)/pnr/2_place.odb
picture-$(1): build/$(1)/pnr/2_place.png

check-floorplan-$(1): build/$(1)/pnr/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def build/$(1)/pnr/2_place.def \
	  --settings build/$(1)/pnr/2_place.settings $(pnr_check_lefs) $(pnr_check_lefs_$(1))
endef

# ABSTRACTS
define pnr_abstract
build/$(1)/pnr/abstract.md5: build/$(1)/pnr/2_place.odb FORCE
	$$(call pnr_stamp,$$@,$(pnr_common) flow/abstract.tcl flow/$(1)/setup.tcl $(call pnr_sdc,$(1)) \
	  build/$(1)/pnr/2_place.odb build/$(1)/pnr/2_place.settings)

build/$(1)/pnr/rob_$(1).lef build/$(1)/pnr/rob_$(1).lib &: build/$(1)/pnr/abstract.md5
	$$(call pnr_run,$(1),abstract)

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/pnr/rob_$(1).lef build/$(1)/pnr/rob_$(1).lib
endef

pnr_check_lefs = $(foreach vt,R L SL,--lef $(PNR_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(PNR_KIT_LEF)/fakeregfile_128x64.lef
pnr_check_lefs_top = $(foreach part,$(PNR_PARTITIONS),--lef build/$(part)/pnr/rob_$(part).lef)

$(foreach level,$(PNR_PARTITIONS) top,$(eval $(call pnr_level,$(level))))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_abstract,$(level))))

# CHECK OF THE CHECK
# The floorplan check must refuse a partition with a stock M6 strap over a
# reserved track, an expected-tag macro facing west, a port on the wrong side,
# a chain on both clocks and routing up to M7.
.PHONY: check-floorplan-refuses
check-floorplan-refuses:
	! $(PYTHON) scripts/check_floorplan.py --level bank --def tests/cases/floorplan_bad.def \
	  --settings tests/cases/floorplan_bad.settings $(pnr_check_lefs)

.PHONY: FORCE
FORCE:
