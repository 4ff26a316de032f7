# TREE
# The partitions' clock pins are sinks whose views carry the latency of their
# own trees, so the top's registers are balanced against the partitions'
# registers rather than against their pins.

build_clock_tree $clock_max_skew
