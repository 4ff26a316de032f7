# REPAIRS ON ROUTED LAYOUTS
# A repair stage reads a routed layout, repairs it under a set of constraints
# and routes the change (flow/eco.tcl), then finishes it as the flow's last
# stage does (flow/final.tcl). Two uses:
#   fix  the base top's setup repair, on build/top/pnr, under the base SDC
#   eco  the next stepping's revision of every level, on its base layout,
#        under the base SDC with eco/next_stepping.sdc added

ECO_LEVELS = bank tagger top

# Folder of a level's finished base layout, and of its revision.
final_dir_bank = build/bank/pnr
final_dir_tagger = build/tagger/pnr
final_dir_top = build/top/fix
eco_dir = build/$(1)/eco

# Runs script $(3) of level $(1) in folder $(2) under SDC $(4), with
# variables $(5) and the partition views of folder name $(6) at the top.
define eco_run
	cd $(2) && env LEVEL=$(1) PNR_OUT=$(CURDIR)/$(2) SDC=$(CURDIR)/$(4) \
	  PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS) ECO_HOOKS=$(CURDIR)/tools/eco_hooks.tcl $(5) \
	  $(if $(filter top,$(1)),ABSTRACTS="$(foreach part,$(PNR_PARTITIONS),$(CURDIR)/build/$(part)/$(6)/rob_$(part))") \
	  /usr/bin/time -f "$(3): %e s, %M KB" $(PNR) -threads $(PNR_THREADS) -exit $(CURDIR)/flow/$(3).tcl \
	  > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	@tail -1 $(2)/$(3).log
endef

# Stage rules of level $(1) into folder $(2), from the routed layout in
# folder $(3), under SDC $(4), with the partition views of folder name $(5)
# and variables $(6) for the repair.
define eco_stage
$(2)/5_route.md5: $(3)/6_final.odb $(4) FORCE $(if $(filter top,$(1)),$(foreach part,$(PNR_PARTITIONS),build/$(part)/$(5)/rob_$(part).lef \
  $(foreach corner,$(PNR_CORNERS),build/$(part)/$(5)/rob_$(part).$(corner).lib)))
	$$(call pnr_stamp,$$@,$(pnr_later) tools/eco_hooks.tcl flow/eco.tcl flow/$(1)/setup.tcl $(4) $(3)/6_final.odb \
	  $(3)/6_final.settings $(if $(filter top,$(1)),$(foreach part,$(PNR_PARTITIONS),build/$(part)/$(5)/rob_$(part).lef \
	  $(foreach corner,$(PNR_CORNERS),build/$(part)/$(5)/rob_$(part).$(corner).lib))))

$(2)/5_route.odb: $(2)/5_route.md5
	$$(call eco_run,$(1),$(2),eco,$(4),ECO_FROM=$(CURDIR)/$(3)/6_final $(6),$(5))

$(2)/6_final.md5: $(2)/5_route.odb FORCE
	$$(call pnr_stamp,$$@,$(pnr_later) flow/final.tcl flow/$(1)/setup.tcl $(4) $(2)/5_route.odb $(2)/5_route.settings)

$(2)/6_final.odb: $(2)/6_final.md5
	$$(call eco_run,$(1),$(2),final,$(4),,$(5))

$(2)/final.def: $(2)/6_final.odb
	ln -f $(2)/6_final.def $$@

$(2)/final.gds: $(2)/final.def flow/gds.py $(if $(filter top,$(1)),$(foreach part,$(PNR_PARTITIONS),build/$(part)/$(5)/final.gds))
	cd $(2) && $(PNR_GDS) -zz -r $(CURDIR)/flow/gds.py \
	  -rd def_file=final.def -rd out=final.gds -rd tech=$(PNR_KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(pnr_gds_lefs) $(if $(filter top,$(1)),$(foreach part,$(PNR_PARTITIONS),build/$(part)/$(5)/rob_$(part).lef)))" \
	  -rd cells="$(abspath $(pnr_gds_cells) $(if $(filter top,$(1)),$(foreach part,$(PNR_PARTITIONS),build/$(part)/$(5)/final.gds)))" \
	  -rd allow_empty='fakeregfile_.*' -rd pins_to_drawing=$(if $(filter top,$(1)),0,1) \
	  > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@tail -1 $(2)/gds.log
endef

# Picture of a repaired layout, routed wires shown, as the base flow draws
# its own; $(3) names the image under doc/images.
define eco_picture
$(2)/6_final.png: $(2)/6_final.odb flow/picture.tcl
	cd $(2) && QT_QPA_PLATFORM=offscreen DEF=6_final.def IMAGE=6_final.png IMAGE_RESOLUTION=0.16 ROUTED=1 \
	  $(if $(filter top,$(1)),ABSTRACTS="$(foreach part,$(PNR_PARTITIONS),$(CURDIR)/build/$(part)/$(4)/rob_$(part))") \
	  $(PNR_VIEWER) -exit -no_splash $(CURDIR)/flow/picture.tcl > picture_final.log 2>&1
	mkdir -p doc/images
	$(PNR_SCALE) $(2)/6_final.png -resize 800x600 doc/images/$(3).png
endef

# Partition views of a revision, as the base flow writes them.
define eco_views
$(2)/abstract.md5: $(2)/6_final.odb FORCE
	$$(call pnr_stamp,$$@,$(pnr_common) flow/abstract.tcl flow/$(1)/setup.tcl $(2)/6_final.odb $(2)/6_final.settings)

$(2)/rob_$(1).lef: $(2)/abstract.md5
	$$(call eco_run,$(1),$(2),abstract,$(3))

$(2)/timing_view.md5: $(2)/6_final.odb FORCE
	$$(call pnr_stamp,$$@,$(pnr_common) flow/timing_view.tcl flow/$(1)/setup.tcl $(3) $(2)/6_final.odb $(2)/6_final.spef)

$(2)/rob_$(1).%.lib: $(2)/timing_view.md5
	cd $(2) && env LEVEL=$(1) PNR_OUT=$(CURDIR)/$(2) SDC=$(CURDIR)/$(3) VIEW_CORNER=$$* \
	  $(PNR) -threads $(PNR_THREADS) -exit $(CURDIR)/flow/timing_view.tcl > timing_view_$$*.log 2>&1 \
	  || { tail -20 timing_view_$$*.log; exit 1; }
endef

# The revision's constraints: each level's SDC of a mode and the next
# stepping's rules after it.
build/%/eco/func.sdc: constraints/rob_%.func.sdc eco/next_stepping.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

build/%/eco/shift.sdc: constraints/rob_%.shift.sdc eco/next_stepping.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

$(eval $(call eco_stage,top,build/top/fix,build/top/pnr,constraints/rob_top.func.sdc,pnr,))
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_stage,$(level),$(call eco_dir,$(level)),$(final_dir_$(level)),build/$(level)/eco/func.sdc,eco,ECO_REVISION=1)))
$(foreach part,$(PNR_PARTITIONS),$(eval $(call eco_views,$(part),$(call eco_dir,$(part)),build/$(part)/eco/func.sdc)))

$(eval $(call eco_picture,top,build/top/fix,top_fix,pnr))
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_picture,$(level),$(call eco_dir,$(level)),$(level)_eco,eco)))

.PHONY: picture-fix-top $(addprefix picture-eco-,$(ECO_LEVELS))
picture-fix-top: build/top/fix/6_final.png
$(foreach level,$(ECO_LEVELS),$(eval picture-eco-$(level): $(call eco_dir,$(level))/6_final.png))

.PHONY: fix-top eco $(addprefix eco-,$(ECO_LEVELS))
fix-top: build/top/fix/final.gds
eco: $(addprefix eco-,$(ECO_LEVELS))
$(foreach part,$(PNR_PARTITIONS),$(eval eco-$(part): $(call eco_dir,$(part))/final.gds \
  $(call eco_dir,$(part))/rob_$(part).lef $(foreach corner,$(PNR_CORNERS),$(call eco_dir,$(part))/rob_$(part).$(corner).lib)))
eco-top: build/top/eco/final.gds
