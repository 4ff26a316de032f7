The top's wiring over the partitions, and the top's setup after it
==================================================================

The whole sign-off run of the top on the supply strap pattern
(``runs/signoff_pattern.rst``) failed lvs on one short::

    FAIL  lvs          6 of 7 items passed, 2836 s
            fail shorts: 1 shorts: VDD to VSS to _16968_ to clknet_3_1_0_ring_clk

Diagnosis
---------

The two signal nets lie far apart: ``clknet_3_1_0_ring_clk`` runs on M6 in a
staircase at y = 48 um over bank 0, and ``_16968_`` on M6 at y = 311.4 to
311.7 um over bank 2. Both run along M6 tracks where each bank draws its M6
supply wires. Since the supply strap pattern, a partition's supply pins are
only the pieces of those wires under the top's M7 straps; the abstract still
left each band that holds a supply wire open on M6 along its whole length,
as it did when the whole wire was the pin. The top's router therefore routed
over the wires between the pieces, which join VDD and VSS through the two
signal nets in the merged GDS.

A new check, ``make check-partition-wiring``
(``scripts/check_partition_wiring.py``), places each partition copy's routed
wires and vias where the top places the copy and fails on every top shape on
M1 to M6 that touches a partition shape of another net. On the top of that
run it names exactly those nets::

    u_bank2 M6: top net _16968_ touches partition net VSS at (481.408 311.552) (485.984 311.584)
    u_bank0 M6: top net clknet_3_1_0_ring_clk touches partition net VSS at (385.728 48.320) (388.384 48.352)
    u_bank0 M6: top net clknet_3_1_0_ring_clk touches partition net VDD at (388.352 47.936) (393.632 47.968)
    FAIL no top shape touches a partition shape of another net (1000 found, ...)

Its refusal case (``make check-partition-wiring-refuses``) adds one M6 wire
along the first VDD pin track of bank 1 and is seen to fail.

Fix
---

The abstract (``flow/abstract.tcl``) now closes each free M6 track that
carries a supply wire along its whole length but for the pin pieces on it.
The partitions' layouts do not change (their DEFs are the same byte for
byte); the top was laid out again on the new abstracts. The new top and its
revision pass the wiring check with no shape found.

The top's setup after the fix
-----------------------------

With fewer M6 tracks over the partitions the top's layout ends at -0.5 ps
(``enq_desc[223]``) where it ended at +0.7 ps, and the base fix, which had
given +13.8 ps by taking delay cells off late paths, made it worse. Timing
at SS by the flow's own timer, hold at FF, on the routed top:

==================================================== ========= ========= ==============
Attempt                                              Setup     Hold FF   Flat setup
==================================================== ========= ========= ==============
Layout, no setup margin in the layout's repair       -0.4      8.1       -
Base fix as before (delay cells off above 53 ps)     -1.8      8.1       -7.4
Layout with a 12 ps setup margin (kept)              -0.5      8.9       -
Base fix with buffering in its setup repair          -5.1      8.9       -
Delay cells off by their own FF delay, reserve 8     -8.8      8.9       -
Same, reserve 3 (kept)                               -8.8      8.9       -
No setup repair in the base fix                      -8.8      8.9       -
Hold repair only where a path misses the margin      -0.5      8.9       -
Setup repair at 5 ps, one timed step at a time       -0.5      8.9       -
Faster threshold voltage on late paths, to 5 ps      +5.0      8.9       -
Same, to the 15 ps margin (kept)                     +11.2     8.8       +9.4
==================================================== ========= ========= ==============

What decided each step:

- The setup repair of the base fix was taken back whole every time (the
  router's own message: timed in full, it ended worse than it began).
- The hold repair, although no path missed hold, padded 277 ends that met it
  narrowly, partly by smaller and slower drivers: ``rebuffer9288`` on
  ``fp_bucket[11]`` went from BUFx3 in LVT to BUFx2 in RVT, and that path went
  from +26.8 to -8.8 ps. The base fix now runs the hold repair only where a
  path is under the hold margin (the worst was 8.9 ps against 8).
- The remaining late paths are the top's ``enq_*`` outputs, whose egress
  registers are clocked about 118 ps after the ports' reference, behind
  one or two HB1xp67 delay cells each. Their cells, delay cells too, take
  the next faster threshold voltage one at a time; a swap stays only if its
  path's end gains, the worst setup slack does not fall and hold through the
  cell stays 11 ps or more. 136 cells changed flavour, no cell moved.

The whole sign-off run of this top (started at a88ee69, ``-j 6``) passed
lvs, drc, power, electrical, parasitics and the rest up to slack, and failed
there::

    PASS  lvs          7 of 7 items passed, 2002 s
    FAIL  slack        35 of 36 items passed, 4520 s
            fail setup/func/SS: -0.003727 ns (at least 0), fp_valid[2] to u_ingress.input_valid[2]$_DFF_P_/D; 9 of 31963 endpoints miss, by 0.01225 ns in all

Sign-off takes the ports' reference register from its own arrivals
(``entry_data[82]`` of a lane queue, 693.8 ps at SS), 21 ps later than the
flow's (672.4 ps), so it reads the ``fp_*`` input paths about 15 ps worse
and the ``enq_*`` outputs better. The run was stopped after the slack
failure, and the swaps were taken further, to paths under 30 ps at the top
(level setting ``eco_swap_margin``): 570 cells, no cell moved. The flow then
reads +10.9 ps on ``enq_desc[109]`` and +17.3 ps on the worst ``fp_*`` input
(``input_bucket[46]``); ``fp_valid[2]`` reads +46.0 ps.

Flat timing of the layout with swaps under 15 ps (``make flat-timing``): setup +9.4 ps at SS,
hold +12.8 ps at SS and -3.2 ps at FF on ``tag_rsp_bucket[43]``. That output
comes straight from a tagger pin through one output buffer. The top's own
timing reads +32 ps there through the tagger's view, whose clock pessimism
removal credits 33 ps that flat timing does not, so the layout's hold repair
added no delay cell (on the top before the fix the path had four). The miss
is listed in ``signoff/pending`` as ``flat_hold_wns_ps``. The flat timing
check reports these slacks and does not judge them; it judges skew and
annotation only.

The revision's top on this base: its hold repair with the 10 ps uncertainty
took setup from +11.2 to +1.5 ps (hold at FF 7.7 ps). Keeping that repair
from padding ends that met hold gave +1.6 ps. With the top's setting
``eco_revision_swaps 1`` the late paths then take faster flavours under the
same guards as in the base fix (158 cells): +2.7 ps, hold at FF 7.7 ps, 0.32%
of cells changed, none moved. With swaps under 30 ps (530 cells after its
hold repair): +2.8 ps, hold at FF 7.8 ps. The late end is ``enq_desc[233]``, whose delay
cell must keep its flavour for hold with the revision's uncertainty.
