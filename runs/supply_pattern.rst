One supply strap pattern for both levels
=======================================

The first whole top runs failed static IR drop at 7.14% on VDD and 4.30% on
VSS against the top's 1.0% (``runs/ir_top.rst``). Each partition's supply
pins were its whole 32 nm M6 wires. The partition's own run held them ideal
along their length, and the top's run drew each wire's current at its middle,
0.7 um from the nearest VIA67 cut, so neither run described the chip. This
record covers the grid change that replaces them (commit 580d17f) and the
runs that decided it.

Change
------

- The partitions' M5 straps and the top's M7 straps share one pitch
  (5.184 um, fifteen to the bank pitch of 77.76 um) and one phase (VDD strap
  centre 2.604 um from the die's origin, VSS half a pitch east). Partition
  origins in the top snap to whole pitches (banks at 326.592 um and every
  77.76 um, the tagger at 10.368 um).
- A partition's supply pins are the 0.544 um pieces of its M6 wires where
  they cross an M5 strap of their net, each with its VIA56 cut below and three
  VIA67 cuts from the top above, so the current climbs from M5 to M7 without
  running along M6.
- Over every macro each strap becomes a bundle of three, 0.864 um apart, in
  the partition's M5 (kept 3 um from the macro's pin edge) and in the top's
  M7. The top finds the bundles by query of the partitions' pin pieces and
  runs each on to the nearest M8 row of its net.
- The flow stops when a strap misses the pattern. The floorplan check requires
  a cut on every pin piece and every partition origin on a whole pitch, and
  refuses the placed top with bank 1 moved one site (5,305 of its 6,247
  pieces without a cut).

Routing at the slot macros
--------------------------

The slot macros' signal pins stand in one column on their west edge
(x = 55.890 um in the bank), reached on M5. Three placements of the straps
left end-of-line violations on M5 at that column that the router's rounds
did not clear, the router naming the wires over the slot macros as the cause.

======================================== ============================
Bank grid                                Router violations at the end
======================================== ============================
phase 1.932 um, no bundles               3 (VSS strap 0.47 um east of
                                         the pin column)
phase 2.604 um, no bundles               0 after one round of rerouting
phase 2.604 um, bundles 1.0 um from pins 24
phase 2.604 um, bundles 2.0 um from pins 3
phase 2.604 um, bundles 3.0 um from pins 0
======================================== ============================

The top's global route ended with an overflow of 0, against 4 before the
change, with the M7 bundles in place.

IR drop
-------

Each partition's figures are sign-off's (``signoff run --only power,ir``) on
its layout of commit 580d17f. The strap figures are ``scripts/strap_drop.py``
on that run's current files: the worst drop on the top's M7 straps over the
partition, fed at the M8 rows every 21.6 um, with the partition's current
placed as its own run distributes it over the pieces, and spread evenly over
them as the top's sign-off run does.

================================= ============= ============= ==============
Figure                            Before        Whole pattern Bundles
================================= ============= ============= ==============
Bank, own run, VDD and VSS        1.93%, 1.89%  1.12%, 1.83%  0.69%, 0.92%
Tagger, own run, VDD and VSS      1.81%, 1.76%  1.73%, 1.69%  0.87%, 0.92%
Top M7 over the bank, own
currents, VDD and VSS             (pins uncut)  2.07%, 2.86%  1.40%, 1.26%
Top M7 over the tagger, own
currents, VDD and VSS             (pins uncut)  3.18%, 3.14%  1.42%, 1.42%
Top M7 over the tagger, spread
evenly, VDD and VSS               (pins uncut)  0.86%, 1.01%  0.68%, 0.76%
================================= ============= ============= ==============

The middle column is the pattern without bundles (the bank at phase
1.932 um, the tagger at 2.604 um). Without bundles the macro current of a
slot macro entered one or two straps (up to 62 mA in one), and the tagger's
straps read 1.01% even with the current spread evenly, as the review had
worked out. With the bundles each partition's own drop and the top's drop
over it with the partition's own currents add to at most 2.34% (tagger VSS),
within the 3% of the requirements. The top's share of 1.0% holds for the
even spread that sign-off uses but not for the partition's own currents,
which the partitions' lower drops make up.

Clock skew in the tagger
------------------------

With the bundles the tagger's tree changed, and flat timing on the layouts of
commit bbd6311 read 63.6 ps of clk skew inside the tagger, macro clock pins
included, against 60 ps::

    flat func  ss latency_clk_u_tagger_ps                  407.8 457.6 471.4
    FAIL clk skew inside u_tagger 63.6 ps over 60 ps

The register files hung on copies of the driver one level above their nearest
leaf, which clocked them about 55 ps ahead of the flops. In the tagger they now
hang on copies of the leaf driver itself (the bank keeps the level above). The
macros then arrive 20 to 36 ps after the tagger's mean flop at SS, the skew
inside the tagger reads 41.8 ps, and its hold-buffer area rose from 3.5% to
6.4% of cell area (at most 7%).

=============================== ============ ============
Figure (flat timing, SS)        Macros above Macros on
                                the leaf     the leaf
=============================== ============ ============
clk skew inside u_tagger        63.6 ps      41.8 ps
clk skew across the hierarchy   88.0 ps      62.3 ps
Setup WNS, functional mode      +13.7 ps     -0.8 ps
Hold-buffer area of the tagger  3.5%         6.4%
=============================== ============ ============

Flat setup now misses by 0.8 ps on ``tag_rsp_bucket[43]``: the tagger's
response flop is clocked 45 ps after the mean clock arrival from which the
port budget counts, and four hold delay cells of the top stand on the path.
The top's own timing of the same layout reads +13.8 ps. The miss is listed in
``signoff/pending``.
