Setup repair of the routed top
==============================

The routed top of a clean checkout (commit bb4531e, CI build) missed setup
by 0.1 ps at SS in the flow's timing, and flat timing across the hierarchy
had given -13.3 ps on an earlier build. The base flow of the top now ends
with a repair stage on its routed database (``make fix-top``, folder
``build/top/fix``), which sign-off, flat timing and the revision read.

Cause
-----

Every late path ends at a tagger response port. The tagger's output pin
feeds a delay cell and then the port buffer:

::

    270.1  u_tagger/clk (rob_tagger)
    410.5  u_tagger/tag_rsp_tag[34] (rob_tagger)
     76.4  hold31211/Y (HB3xp67_ASAP7_75t_R)
     54.4  output1430/Y (BUFx4_ASAP7_75t_R)
    812.3  data arrival time, 812.4 required, slack 0.1 ps

Hold repair had put the delay cell there before the tree was routed. On the
extracted wires the same path keeps 64.8 ps of hold at FF, of which the
cell gives 25.6 ps, so the cell is no longer needed. The flow's own trim of
delay cells takes off only cells on paths with negative slack, and this one
met setup by 0.1 ps. In flat timing the port's required time is 9.1 ps
earlier (803.4 against 812.4 ps), since the budget counts from the mean clock
arrival of the registers that the run sees, the partitions' included, so
there the same path missed by 8.6 ps after the sizing repair below.

A first repair by sizing alone (73 cells, most of them threshold swaps)
stopped at +0.05 ps, since no size of the port buffer or the flops helps a
path that is mostly the partition's clock-to-output.

Fix
---

The repair stage first takes a delay cell off each path under the setup
margin (15 ps at the top) where the hold slack through it stays 45 ps above
the hold margin of 8 ps, then repairs slew, setup by sizing and hold, and
routes the change incrementally.

======================================= ============ ============
Figure                                  before       after
======================================= ============ ============
Setup at SS, flow (ps)                  -0.1         +13.8
Hold at FF, flow (ps)                   +17.6        +15.3
Setup at SS, flat (ps)                  -8.6 (a)     +7.1
Hold at FF, flat (ps)                   +17.0        +15.3
Delay cells taken off                   -            50
Cells added, resized                    -            42, 95
Router violations                       0            0
Clock skew at SS, own registers (ps)    26.2         26.2
======================================= ============ ============

(a) After the sizing repair alone; the CI build before any repair gave
+4.3 ps flat, with the tagger port paths as the worst.

The stage took 26 s for the repair and routing and about two minutes for
the final stage. Flat timing in all four mode and corner runs passed its
skew limits, at 80.2 ps across the hierarchy at SS.
