# TOOLS
SYNTH = gatesyn
EQUIV = eqcheck
PNR = laypnr
SIM = poppy
export TMPDIR = /tmp

# LEVELS
# Each level builds in build/LEVEL, and its top module is rob_LEVEL.
LEVELS = bank tagger top

# RTL
RTL_PACKAGE = rtl/rob_pkg.sv
RTL_COMMON = $(sort $(wildcard rtl/common/*.sv))
RTL_TAGGER = $(sort $(wildcard rtl/tagger/*.sv))
RTL_BANK = $(sort $(wildcard rtl/bank/*.sv))
RTL_TOP = $(sort $(wildcard rtl/top/*.sv))

rtl_bank = $(RTL_PACKAGE) $(RTL_COMMON) $(RTL_BANK)
rtl_tagger = $(RTL_PACKAGE) $(RTL_COMMON) $(RTL_TAGGER)
rtl_top = $(RTL_PACKAGE) $(RTL_COMMON) $(RTL_TAGGER) $(RTL_BANK) $(RTL_TOP)

# The partitions are hardened apart, so the top sees them as black boxes.
boxes_top = rob_bank rob_tagger

include tools/synth.mk
include tools/equiv.mk
-include tools/pnr.mk
-include tools/eco.mk
-include tools/handoff.mk
-include tools/sim.mk
-include tools/checks.mk
