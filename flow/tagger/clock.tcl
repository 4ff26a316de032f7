# TREE
# The register files join the register tree after it is built, each on a copy
# of its nearest leaf driver.

set macro_clocks [detach_macro_clocks $macro_master]
build_clock_tree $clock_max_skew
attach_macro_clocks $macro_clocks
