First routed layouts
====================

The bank (48 windows) and the tagger went from placement through the clock
tree, global and detailed routing to GDS, and the top was then built on their
LEF abstracts and Liberty views (one corner per session, written from an SDC
without driving cells). Timing is the flow's own, on parasitics extracted from
the routed layout. The bank's netlist came from an intermediate version of the RTL of the
bank timing record.

Causes and fixes
----------------

- The bank's first detailed route ended with 5,153 markers. 3,038 were V5
  cut spacing on the supply nets: the partition grid put two VIA56 cuts on each
  M6 supply wire at every M5 strap, and cuts on neighbouring tracks were 0.032 um
  apart against 0.034. The grid now puts one cut per crossing, staggered
  between the two free tracks. About 2,100 were M4 and cut spacing at the slot
  macros' pin edge, where an M5 track ran over the 24 nm pins. The slot macros
  now stand five sites further west. Both levels then routed with no marker.

      violation type: Cut Spacing    srcs: net:VDD  bbox = (1.5540, 2.7840) - (1.5780, 2.8160) on Layer V5

- The top's first route ended with 27,216 V6 cut-spacing markers over the
  partitions, the same fault one layer up. Its grid now staggers those cuts.
- The top's global route overflowed in the strip under the bank row: ring hops
  and scan chains run along the banks' south edges, and the free bus-stage
  registers were pulled next to the arbiters. The stage registers are now
  fenced in the channel beside their bank, the strip under the banks is
  16.2 um, and placement aims at 90% of the routing capacity. The last top
  run still stops at 4 tracks over, on single edges at partition edges.
- Hold repair of the top pads mostly scan shift paths (8,266 of 9,670 delay
  cells), where the 420 ps deep tree and 5% derates separate neighbours in a
  chain. A chain order that follows the clock leaves is not yet done.

Results at 6_final
------------------

=============================== ========== ========== ==========
Figure                          rob_bank   rob_tagger rob_top
=============================== ========== ========== ==========
Setup WNS SS, clk (ps)          +11.8      +63.5      +0.85
Hold WNS SS (ps)                +34.5      +28.5      +32.0
Hold WNS FF (ps)                +17.3      +15.4      +16.3
Overflow (tracks)               0          0          0
Router violations               0          0          0
Antenna violations              0          0          0
Cell area (um2)                 5,671.5    2,956.7    9,236.5
Utilization                     65.8%      69.9%      59.7%
Delay cells                     2,167      1,962      9,670
Delay cell area                 2.3%       4.5%       6.2%
clk skew SS (ps)                32.1       17.3       61.6
=============================== ========== ========== ==========

The tagger's and the top's total setup figures were -4.3 ns and -4.5 ns,
all on scan ports, because their SDCs still described four tagger chains.
The SDCs were corrected after this run. The top's own skew of 61.6 ps is its
registers only; flat skew across the hierarchy has not been measured.

Not run: sign-off checks, flat timing, IR drop, DRC and LVS of the GDS.
