Scan port bound and the final layouts
=====================================

The top's remaining setup misses were scan paths to and from the tagger's
chain ends. The architecture times scan ports in shift mode only, so in
functional mode the top's scan ports now keep a bound of one whole period
with no outside delay (constraints/rob_top.func.sdc). The tagger now returns
a 10-bit bucket hash a lane and the top adds the lane number, which moved the
tagger's north pins. Every level was then laid out again from commit d49a224,
and the top once more from commit e0c52a7 after the restitch fault below. The
table gives the top as a clean checkout of commit d888eb0 builds it. Its
netlist differs from the e0c52a7 one, since synthesis of the top reads the
ring node's file, whose assertion changed in between, and that layout had
given +0.1 ps of setup at SS and a flat -0.2 ps.

Causes and fixes
----------------

- With the new tagger pins the top's global route ended 3 tracks over the
  derated capacity (9 in the clean build): two gcell edges at bank 3's east edge, where the router
  counts the open M4 pin ends with the 25% derate, and one at the clock root.
  Each such edge keeps free tracks within its full capacity. The flow now
  starts detailed routing from such a route, records both figures, and stops
  only on an edge with no free track. Detailed routing then ended with no
  violation.

      groute: 3 tracks over the derated capacity, every such edge within its full capacity

- Sign-off's equivalence check of the top found 116 registers, ring_out_valid
  and the tagger's reset pin differing between the synthesized and the final
  netlist. The restitch along the clock tree walked back from each scan_out
  port through buffers to the chain's last flop and moved the first buffer's
  input to the new chain end. Repair had shared such a buffer chain between
  scan_out and the tagger's reset inverter, so the reset came to follow an
  ingress flop. The walk now stops at a wire with other loads, and CI proves
  each level's final netlist equal to the RTL.

      fail registers: 116 of 15373 registers' next states differ from the synthesised netlist

Results
-------

Flow timing at SS with 851 ps and hold at FF, on extracted parasitics.

=============================== ========== ========== ==========
Figure                          rob_bank   rob_tagger rob_top
=============================== ========== ========== ==========
Setup WNS SS (ps)               +12.7      +20.6      -0.2
Hold WNS FF (ps)                +17.5      +17.5      +12.2
Overflow over derated capacity  0          0          9
Router violations               0          0          0
Utilization                     57.7%      63.7%      47.8%
Delay cell area                 1.0%       3.7%       2.4%
SLVT share of cells             20.6%      3.9%       14.2%
=============================== ========== ========== ==========

Flat timing (``make flat-timing``) on every level's routed netlist and
parasitics:

=============================== ============ ============ ============ ============
Figure                          func SS      func FF      shift SS     shift FF
=============================== ============ ============ ============ ============
Setup WNS (ps)                  -13.3        +139.4       +591.7       +728.0
Hold WNS (ps)                   +30.4        +6.3         +30.4        +6.3
clk skew across hierarchy (ps)  94.2         62.3         94.2         62.3
clk skew in a bank (ps)         51.9         37.6         51.9         37.6
clk skew in the tagger (ps)     50.4         32.1         50.4         32.1
=============================== ============ ============ ============ ============

The skew inside a partition counts the macros' clock pins, which the tree
clocks about 40 ps ahead of the registers. Registers alone spread by 24.8 ps
in the bank. ``make checks`` and ``make check-floorplan`` pass at every
level, and the scan shift passes through all 66 chains of the top.

The top misses setup by 0.2 ps in the flow's timing and by 13.3 ps flat, and
the miss is listed in signoff/pending. No timing ECO has been run on it.
