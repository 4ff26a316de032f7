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

handoff-$(1)-$(2): $(HANDOFF)/$(1)/rob_$(2)/rob_$(2).v $(call handoff_sdc_files,$(1),$(2)) \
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

# RESOLVED CONSTRAINTS
# The project's SDC sources the sign-off command's helper and takes its port
# references from at_mean_arrival, which a chip team does not have. The
# hand-off SDC of each level, mode and revision is written with those
# references resolved as sign-off resolves them on the level's final layout
# (flow/handoff_sdc.tcl): in OpenROAD, sign-off's timer, on its extraction,
# one corner at a time. The registers nearest the mean differ from corner to
# corner, so each corner has its file, rob_LEVEL.MODE.CORNER.sdc, and
# rob_LEVEL.MODE.sdc is the SS one. The work folder keeps the layout as
# sign-off loads it, its parasitics, each session's log and the port slacks
# under the original constraints, which the read-back check compares with.
# The final layouts are named by absolute paths, so these rules build none:
# a missing layout stops them.

HANDOFF_TIMER ?= openroad
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_MODES = func shift
HANDOFF_SDC_CORNERS = $(PNR_CORNERS)
HANDOFF_SDC_MAIN_CORNER = ss
HANDOFF_SDC_TOLERANCE_PS = 0.01
HANDOFF_SIGNOFF ?= build/signoff

handoff_sdc_work = $(HANDOFF_WORK)/$(1)/rob_$(2)
handoff_sdc_layout = $(CURDIR)/$(call handoff_dir,$(1),$(2))/final.def
handoff_sdc_abstracts = $(if $(filter top,$(2)),$(foreach part,$(PNR_PARTITIONS),$(CURDIR)/build/$(part)/$(handoff_views_$(1))/rob_$(part)))
handoff_sdc_corner_file = $(HANDOFF)/$(1)/rob_$(2)/rob_$(2).$(3).$(4).sdc
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/rob_$(2)/rob_$(2).$(mode).sdc \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_sdc_corner_file,$(1),$(2),$(mode),$(corner))))

# Runs step $(3) of flow/handoff_sdc.tcl on level $(2) of revision $(1) in its
# work folder, with variables $(4) and log $(5) (in that folder).
define handoff_sdc_run
	@mkdir -p $(call handoff_sdc_work,$(1),$(2))
	cd $(call handoff_sdc_work,$(1),$(2)) && env HANDOFF_STEP=$(3) LEVEL=$(2) WORK=. ROOT=$(CURDIR) \
	  ABSTRACTS="$(call handoff_sdc_abstracts,$(1),$(2))" $(4) \
	  $(HANDOFF_TIMER) -no_splash -no_init -threads $(PNR_THREADS) -exit $(CURDIR)/flow/handoff_sdc.tcl > $(5) 2>&1 \
	  || { grep -v '^\[INFO' $(5) | tail -20; exit 1; }
endef

# The layout of level $(2) of revision $(1) as sign-off loads it, and its
# extraction.
define handoff_sdc_layout_rule
$(call handoff_sdc_work,$(1),$(2))/layout.spef: $(call handoff_sdc_layout,$(1),$(2)) flow/handoff_sdc.tcl \
  $(addsuffix .lef,$(call handoff_sdc_abstracts,$(1),$(2)))
	$(call handoff_sdc_run,$(1),$(2),layout,DEF=$(call handoff_sdc_layout,$(1),$(2)),layout.log)
endef

# The SDC of level $(2) of revision $(1) in mode $(3), resolved at corner $(4),
# with the port slacks of the original constraints beside it; and its check
# in a session of its own.
define handoff_sdc_corner_rules
$(call handoff_sdc_corner_file,$(1),$(2),$(3),$(4)): $(call handoff_sdc_work,$(1),$(2))/layout.spef \
  $(call handoff_sdc,$(1),$(2),$(3)) flow/handoff_sdc.tcl $(addsuffix .$(4).lib,$(call handoff_sdc_abstracts,$(1),$(2)))
	@mkdir -p $$(dir $$@)
	$(call handoff_sdc_run,$(1),$(2),write,CORNER=$(4) MODE=$(3) SDC=$(call handoff_sdc,$(1),$(2),$(3)) OUT=$(CURDIR)/$$@ \
	  SLACKS=$(3).$(4).slacks LABEL=$(call handoff_dir,$(1),$(2))/final.def,write_$(3)_$(4).log)
	@grep '^HANDOFF SDC REFERENCE' $(call handoff_sdc_work,$(1),$(2))/write_$(3)_$(4).log

.PHONY: check-handoff-sdc-$(1)-$(2)-$(3)-$(4)
check-handoff-sdc-$(1)-$(2)-$(3)-$(4): $(call handoff_sdc_corner_file,$(1),$(2),$(3),$(4))
	@$$(call handoff_sdc_check,$(1),$(2),$(CURDIR)/$$<,$(3).$(4).slacks,$(4),check_$(3)_$(4).log,$(3))
endef

# Reads file $(3) alone on level $(2) of revision $(1) in mode $(7) at corner
# $(5), against the slacks $(4) of the original constraints; log $(6) in the
# work folder. Where sign-off's run of the level (HANDOFF_SIGNOFF/NAME) was
# made on the project's files as they stand, the references must be the
# ones it took.
define handoff_sdc_check
cd $(call handoff_sdc_work,$(1),$(2)) && env HANDOFF_STEP=check LEVEL=$(2) WORK=. CORNER=$(5) MODE=$(7) OUT=$(3) SLACKS=$(4) \
  TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS) ABSTRACTS="$(call handoff_sdc_abstracts,$(1),$(2))" ROOT=$(CURDIR) \
  SIGNOFF_RUN=$(CURDIR)/$(HANDOFF_SIGNOFF)/rob_$(2)$(if $(filter eco,$(1)),_eco) \
  $(HANDOFF_TIMER) -no_splash -no_init -threads $(PNR_THREADS) -exit $(CURDIR)/flow/handoff_sdc.tcl > $(6) 2>&1; \
  status=$$?; grep -E '^(FAIL|HANDOFF SDC)' $(6); [ $$status -eq 0 ] && tail -n 1 $(6) | grep -q '^HANDOFF SDC PASS'
endef

# The mode's file is the main corner's.
define handoff_sdc_mode_rules
$(HANDOFF)/$(1)/rob_$(2)/rob_$(2).$(3).sdc: $(call handoff_sdc_corner_file,$(1),$(2),$(3),$(HANDOFF_SDC_MAIN_CORNER))
	cp $$< $$@

.PHONY: check-handoff-sdc-$(1)-$(2)-$(3)
check-handoff-sdc-$(1)-$(2)-$(3): $(HANDOFF)/$(1)/rob_$(2)/rob_$(2).$(3).sdc \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),check-handoff-sdc-$(1)-$(2)-$(3)-$(corner))
	@cmp -s $$< $(call handoff_sdc_corner_file,$(1),$(2),$(3),$(HANDOFF_SDC_MAIN_CORNER)) \
	  || { echo "FAIL $$< is not $(call handoff_sdc_corner_file,$(1),$(2),$(3),$(HANDOFF_SDC_MAIN_CORNER))"; exit 1; }
endef

$(foreach revision,base eco,$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,base eco,$(foreach part,$(PNR_PARTITIONS),$(eval $(call handoff_partition,$(revision),$(part)))))
$(foreach revision,base eco,$(eval $(call handoff_top,$(revision))))
$(foreach revision,base eco,$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_layout_rule,$(revision),$(level)))))
$(foreach revision,base eco,$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_mode_rules,$(revision),$(level),$(mode))) \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_corner_rules,$(revision),$(level),$(mode),$(corner)))))))

.PHONY: handoff handoff-eco $(foreach revision,base eco,$(addprefix handoff-$(revision)-,$(LEVELS)) \
  $(foreach level,$(LEVELS),handoff-$(revision)-$(level)-views))
handoff: $(addprefix handoff-base-,$(LEVELS))
handoff-eco: $(addprefix handoff-eco-,$(LEVELS))

# CHECK OF THE RESOLVED CONSTRAINTS
# Each written SDC is read on its level's final layout at its corner, in a
# session that refuses source and knows no helper; the check fails on any
# message from the read, on a word of the helper left in the file, and on a
# port whose worst setup or hold slack differs from the original
# constraints' (read with the helper, as sign-off reads them) by more than
# HANDOFF_SDC_TOLERANCE_PS. Each mode's file must equal its SS file.
# handoff-sdc and handoff-sdc-eco write the SDCs alone.
.PHONY: handoff-sdc handoff-sdc-eco check-handoff-sdc check-handoff-sdc-eco check-handoff-sdc-refuses
handoff-sdc: $(foreach level,$(LEVELS),$(call handoff_sdc_files,base,$(level)))
handoff-sdc-eco: $(foreach level,$(LEVELS),$(call handoff_sdc_files,eco,$(level)))
check-handoff-sdc: $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),check-handoff-sdc-base-$(level)-$(mode)))
check-handoff-sdc-eco: $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),check-handoff-sdc-eco-$(level)-$(mode)))

# The check must refuse the bank's functional SDC as the project keeps it,
# which sources the helper and calls at_mean_arrival; one whose budgets count
# from the clock's edge, as the helper gives them before the tree, which
# reads cleanly while the ports' slacks move by the mean arrival; and one
# resolved on another layout, whose reference register this one lacks.
handoff_sdc_cases = helper:'line [0-9]* holds .source.' helper:'line [0-9]* holds .at_mean_arrival.' \
  helper:'read stopped: .*source /opt/signoff/sdc.tcl' unreferenced:'enq_desc.0. setup slack .* with the helper' \
  stale:'read: .WARNING STA-0363. pin .win_map_q.99..9.'

check-handoff-sdc-refuses: $(call handoff_sdc_corner_file,base,bank,func,ss)
	@mkdir -p $(HANDOFF_WORK)/cases
	@for case in helper unreferenced stale; do log=$(CURDIR)/$(HANDOFF_WORK)/cases/$$case.log; \
	  if ( $(call handoff_sdc_check,base,bank,$(CURDIR)/tests/cases/handoff_sdc_$$case.sdc,func.ss.slacks,ss,$$log,func) ) > /dev/null; then \
	    echo "check-handoff-sdc passed tests/cases/handoff_sdc_$$case.sdc"; exit 1; fi; \
	done
	@for item in $(handoff_sdc_cases); do case=$${item%%:*}; says=$${item#*:}; log=$(HANDOFF_WORK)/cases/$$case.log; \
	  grep -q "$$says" $$log || { echo "check-handoff-sdc failed tests/cases/handoff_sdc_$$case.sdc without '$$says'"; \
	    grep -E '^(FAIL|HANDOFF)' $$log; exit 1; }; \
	  echo "check-handoff-sdc refuses tests/cases/handoff_sdc_$$case.sdc: $$(grep -m 1 "$$says" $$log)"; done

