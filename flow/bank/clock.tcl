# TREE
# The register files join the register tree after it is built, each on a copy
# of its nearest leaf driver. With the tree sized for slew, a copy of the
# driver one level up clocked them 39 to 58 ps ahead of the flops after the
# tree; a copy of the leaf driver clocks them 18 to 25 ps after the flops'
# mean, within the flops' own spread of 19 ps.

set macro_clocks [detach_macro_clocks $macro_master]
build_clock_tree $clock_max_skew
attach_macro_clocks $macro_clocks leaf
