EQUIV_THREADS = 4
EQUIV_BUDGET = 7200

# The flow may point these at its last netlist.
equiv_netlist_bank ?= build/bank/synth/netlist.v
equiv_netlist_tagger ?= build/tagger/synth/netlist.v
equiv_netlist_top ?= build/top/synth/netlist.v

EQUIV_LIBS = $(foreach flavour,RVT LVT SLVT, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
comma = ,
empty =
space = $(empty) $(empty)

# The checker refuses inputs reached through a link or lying in its own folder, so it runs in the
# real folder with its inputs one level down. Scan outputs come off both sides, since the chains
# are stitched only in layout.
.SECONDEXPANSION:

build/%/equiv/report.json: $$(equiv_netlist_$$*) build/%/synth/netlist.v tools/eqcheck.yaml tools/eqcheck_ports.tcl $$(rtl_$$*)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH) ref --top rob_$* $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(boxes_$*)) \
	  --remove-port scan_out --findings $(@D)/in/reference.found -o $(@D)/in/reference.v $(rtl_$*) \
	  > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	tclsh tools/eqcheck_ports.tcl $(equiv_netlist_$*) $(@D)/in/netlist.v scan_out
	cp -r build/$*/synth/stages $(@D)/in/stages
	sed -e 's|@TOP@|rob_$*|' \
	  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(realpath $(EQUIV_LIBS)),'$(lib)'))|" \
	  -e 's|@GOLDEN_X@|'$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/reference.found && echo dont_care || echo free)'|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/eqcheck.yaml > $(@D)/job.yaml
	cd $(realpath $(dir $(@D)))/equiv && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	grep -h "Verdict" $(@D)/eqcheck.out

.PHONY: $(addprefix equiv-rob_,$(LEVELS))
$(addprefix equiv-rob_,$(LEVELS)): equiv-rob_%: build/%/equiv/report.json
