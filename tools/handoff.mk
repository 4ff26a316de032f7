# HAND-OFF VIEWS
# Each revision's views of every level in build/handoff/REVISION/rob_LEVEL:
# GDS, LEF abstract, Liberty at SS, FF and TT, netlist, SPEF and the SDC of
# each mode. The partitions' abstracts and timing views are the ones that
# the top was built on; the top's are written here.

HANDOFF = build/handoff

handoff_dir = $(if $(filter eco,$(1)),$(call eco_dir,$(2)),$(final_dir_$(2)))
handoff_sdc = $(if $(filter eco,$(1)),build/$(2)/eco/$(3).sdc,constraints/rob_$(2).$(3).sdc)

# Views of level $(2) in revision $(1).
define handoff_level
$(HANDOFF)/$(1)/rob_$(2)/rob_$(2).v: $(call handoff_dir,$(1),$(2))/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $$(dir $$@)
	DATABASE=$$< NETLIST=$$@ $(PNR) -threads 1 -exit scripts/write_netlist.tcl > $$(@:.v=.log) 2>&1 \
	  || { cat $$(@:.v=.log); exit 1; }

$(HANDOFF)/$(1)/rob_$(2)/rob_$(2).%.sdc: $$$$(call handoff_sdc,$(1),$(2),$$$$*)
	@mkdir -p $$(dir $$@)
	cp $$< $$@

handoff-$(1)-$(2): $(HANDOFF)/$(1)/rob_$(2)/rob_$(2).v \
  $(foreach mode,func shift,$(HANDOFF)/$(1)/rob_$(2)/rob_$(2).$(mode).sdc) \
  $(call handoff_dir,$(1),$(2))/final.gds $(call handoff_dir,$(1),$(2))/6_final.spef
	cp $(call handoff_dir,$(1),$(2))/final.gds $(HANDOFF)/$(1)/rob_$(2)/rob_$(2).gds
	cp $(call handoff_dir,$(1),$(2))/6_final.spef $(HANDOFF)/$(1)/rob_$(2)/rob_$(2).spef
endef

# The partitions' abstract and timing views.
define handoff_partition
handoff-$(1)-$(2): handoff-$(1)-$(2)-views

handoff-$(1)-$(2)-views: $(foreach view,lef $(foreach corner,$(PNR_CORNERS),$(corner).lib),$(call handoff_dir,$(1),$(2))/rob_$(2).$(view))
	@mkdir -p $(HANDOFF)/$(1)/rob_$(2)
	cp $$^ $(HANDOFF)/$(1)/rob_$(2)/
endef

# The top's abstract, and its timing view for each corner in a session of
# its own, on its partitions' views.
define handoff_top
$(call handoff_dir,$(1),top)/rob_top.lef: $(call handoff_dir,$(1),top)/6_final.odb flow/top_abstract.tcl
	$(call eco_run,top,$(call handoff_dir,$(1),top),top_abstract,$(call handoff_sdc,$(1),top,func),,$(handoff_views_$(1)))

$(call handoff_dir,$(1),top)/rob_top.%.lib: $(call handoff_dir,$(1),top)/6_final.odb flow/timing_view.tcl
	cd $(call handoff_dir,$(1),top) && env LEVEL=top PNR_OUT=$(CURDIR)/$(call handoff_dir,$(1),top) \
	  SDC=$(CURDIR)/$(call handoff_sdc,$(1),top,func) VIEW_CORNER=$$* \
	  ABSTRACTS="$(foreach part,$(PNR_PARTITIONS),$(CURDIR)/build/$(part)/$(handoff_views_$(1))/rob_$(part))" \
	  $(PNR) -threads $(PNR_THREADS) -exit $(CURDIR)/flow/timing_view.tcl > timing_view_$$*.log 2>&1 \
	  || { tail -20 timing_view_$$*.log; exit 1; }

handoff-$(1)-top: handoff-$(1)-top-views

handoff-$(1)-top-views: $(foreach view,lef $(foreach corner,$(PNR_CORNERS),$(corner).lib),$(call handoff_dir,$(1),top)/rob_top.$(view))
	@mkdir -p $(HANDOFF)/$(1)/rob_top
	cp $$^ $(HANDOFF)/$(1)/rob_top/
endef

handoff_views_base = pnr
handoff_views_eco = eco

$(foreach revision,base eco,$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,base eco,$(foreach part,$(PNR_PARTITIONS),$(eval $(call handoff_partition,$(revision),$(part)))))
$(foreach revision,base eco,$(eval $(call handoff_top,$(revision))))

.PHONY: handoff handoff-eco $(foreach revision,base eco,$(addprefix handoff-$(revision)-,$(LEVELS)) \
  $(foreach level,$(LEVELS),handoff-$(revision)-$(level)-views))
handoff: $(addprefix handoff-base-,$(LEVELS))
handoff-eco: $(addprefix handoff-eco-,$(LEVELS))
