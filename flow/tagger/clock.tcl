# TREE
# The register files join the register tree after it is built, each on a copy
# of its nearest leaf driver. A copy of the driver one level up clocked them
# 55 ps ahead of the flops, and the tagger's skew with its macro clock pins
# reached 63.6 ps in flat timing, over the 60 ps limit.

set macro_clocks [detach_macro_clocks $macro_master]
build_clock_tree $clock_max_skew
attach_macro_clocks $macro_clocks leaf
