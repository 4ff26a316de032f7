Partition outlines and the first routed top
===========================================

The 64-window bank and the tagger were sized again for their final
utilization, and the top went through detailed routing for the first time.
Timing is the flow's own at SS with 851 ps, hold at FF, on parasitics
extracted from the routed layouts.

Causes and fixes
----------------

- Sized at the target from the synthesized cells, the partitions ended 8.6
  (bank) and 6.1 (tagger) points over it, which the cell-mix check refuses.
  The tree, hold and timing repair and the taps added 22.0% and 18.8% of the
  synthesized cell area. The outline now counts an allowance of 22% and 19%,
  and the floorplan check counts it too. The bank became 8.2 um wider and the
  tagger 6.2 um taller.

      FAIL utilization 66.6% against 58% (-1 to +6 points)

- Of the 4,907 delay cells that hold repair gave the top at the tree, 4,703
  drove scan inputs. Neighbours in a chain were stitched by location and hung
  on branches that part near the root of a 500 ps tree, so the derates on the
  branches stood between them. The top's chains are now stitched again along
  the tree once it is built, and the tree stage now adds 213 delay cells.

      HB SDFHx1:SI 4703
      -6.1  365.6   clock reconvergence pessimism

- The top's global route ended 23 tracks over, all on gcells cut by a
  partition edge, where wires over the partitions on the reserved M6 tracks
  met the 25% derate that the region over the partition leaves out. The
  region now reaches over the halo, which holds no cells (16 tracks over at
  the first route before, 4 after). The rest sat among the ingress queues and
  at the foot of the egress strip, and a placement density of 0.5 in place of
  0.6 cleared it.

      comment: capacity:1 usage:3 congestion:2
      bbox = (627.0000, 18.2400) - (627.5700, 18.8100) on Layer -

- After routing, 683 delay cells stood ahead of output ports whose hold at FF
  came out 80 ps ahead, and those ports missed setup by 33 ps at SS. The
  route stage now takes delay cells off paths that miss setup where the hold
  slack through them stays 45 ps above the margin. It took off 365, and the
  top's total negative slack fell from -5.09 ns to -0.22 ns.

Two changes, tried together in one run, were dropped: the clock port held to
the middle of the south edge, and a band free of the derate around every
partition on all layers. That run ended 516 tracks over, with a tree of
626 ps at SS against 591 ps.

Results
-------

========================= ========= ========= ========= ========= ============ ============
Figure                    bank      bank      tagger    tagger    top          top
                          before    after     before    after     before       after
========================= ========= ========= ========= ========= ============ ============
Stage reached             6_final   6_final   6_final   6_final   4_groute     6_final
Setup WNS SS (ps)         +4.0      +12.7     +15.2     +7.5      -19.3        -41.8
Setup TNS SS (ns)         0         0         0         0         -0.12        -0.22
Hold WNS FF (ps)          +17.0     +17.5     +17.3     +17.9     +13.3        +17.5
Overflow (tracks)         0         0         0         0         23           0
Router violations         0         0         0         0         not routed   0
Utilization               66.6%     57.7%     70.1%     64.3%     42.7%        47.8%
Delay cell area           0.95%     1.00%     3.57%     3.61%     4.54%        1.53%
clk skew SS, own (ps)     30.7      24.8      9.9       16.0      53.8         43.9
========================= ========= ========= ========= ========= ============ ============

Flat timing (the first version of ``make flat-timing``, which left macro clock
pins out and was since replaced) on all final netlists and parasitics reads
a setup WNS of -36.0 ps at SS and a hold WNS of +11.3 ps at FF in functional
mode. The clk skew across the hierarchy is 50.3 ps at SS and 42.2 ps at FF,
and inside a partition at most 24.8 ps. The shift mode meets setup by
598 ps. The check fails as it should when bank 0 is made a third slower.

Open
----

- Every remaining setup miss at the top is a scan path to or from the
  tagger (-15.7 to -41.8 ps) or one of two enq_desc outputs (-4.4 and
  -1.8 ps). The top's scan ports stand on the south edge and the tagger's
  scan pins on its east edge above the macro row, some 270 um apart, and
  the budgets give that wire 100 ps (425 ps at the top's ports in
  constraints/rob_top.func.sdc, 525 ps at the tagger's in
  constraints/rob_tagger.func.sdc). The port budgets count from the mean
  register arrival, about 480 ps deep at SS, so the 5% derates take a
  further 40 ps or so from the path.
- The tagger lost 7.7 ps of setup in its taller outline and keeps 7.5 ps.
- The sign-off run of the top's slack and electrical checks alone, on the
  partitions' Liberty views, reads -61.1 ps of setup at SS on the same tagger
  scan path, 66 endpoints and -0.48 ns in all, and +16.9 ps of hold at FF.
  Its electrical items pass, and it fails because signoff/pending still
  holds a row for them.
- The other sign-off checks, and DRC and LVS of the GDS, were not run.
