SYNTH_THREADS = 4

.SECONDEXPANSION:

build/%/synth/netlist.v: tools/synth.tcl constraints/rob_%.func.sdc $$(rtl_$$*)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl rob_$* $(@D) constraints/rob_$*.func.sdc $(SYNTH_THREADS) "$(boxes_$*)" $(rtl_$*) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log || true

.PHONY: $(addprefix synth-rob_,$(LEVELS))
$(addprefix synth-rob_,$(LEVELS)): synth-rob_%: build/%/synth/netlist.v
