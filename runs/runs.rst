Runs
====

One row for each run that decided something. Timing is at SS with 851 ps,
hold at FF, both by the flow's own timer unless the row says sign-off.

=================== =========== ============ ========== ========= ========= ========== ========== ===========
Run                 Level       Stage        WNS (ps)   TNS (ns)  Hold (ps) Overflow   DRC        Area (um2)
=================== =========== ============ ========== ========= ========= ========== ========== ===========
synth_first         rob_bank    synthesis    +1 (est.)  0         -         -          -          6,569.1
synth_first         rob_tagger  synthesis    +1 (est.)  0         -         -          -          4,487.2
synth_first         rob_top     synthesis    0 (est.)   0         -         -          -          6,278.4
place_first         rob_bank    placement    -104.1     -59.5     -         -          -          -
place_first         rob_tagger  placement    +72.5      0         -         -          -          -
place_first         rob_top     placement    -408       -190.8    -         -          -          -
bank_timing         rob_bank    placement    -22.4      -0.085    -         -          -          7,708
route_first         rob_bank    6_final      +11.8      0         +17.3     0          0          5,671.5
route_first         rob_tagger  6_final      +63.5      0         +15.4     0          0          2,956.7
route_first         rob_top     6_final      +0.85      0         +16.3     0          0          9,236.5
layout_close        rob_bank    6_final      +12.7      0         +17.5     0          0          7,788.1
layout_close        rob_tagger  6_final      +7.5       0         +17.9     0          0          3,003.7
layout_close        rob_top     6_final      -41.8      -0.22     +17.5     0          0          9,662.5
layout_final        rob_bank    6_final      +12.7      0         +17.5     0          0          7,788.1
layout_final        rob_tagger  6_final      +20.6      0         +17.5     0          0          2,960.8
layout_final        rob_top     6_final      -0.2       -0.0002   +12.2     9 (a)      0          9,845.9
signoff_final       rob_bank    sign-off     +2.2       0         +17.2     -          0          7,788.1
signoff_final       rob_tagger  sign-off     +32.0      0         +17.4     -          0          2,960.8
layout_ci           rob_top     6_final      -0.1       -0.0001   +17.6     -          0          9,539.4
fix_top             rob_top     fix          +13.8      0         +15.3     -          0          9,537.4
eco_revision        rob_bank    eco          +11.6      0         +12.5     -          0          7,788.6
eco_revision        rob_tagger  eco          +20.7      0         +12.5     -          0          2,961.2
eco_revision        rob_top     eco          +15.0      0         +11.2     -          0          9,537.9
signoff_revisions   rob_bank    sign-off     +2.2       0         +17.2     -          0          7,788.1
signoff_revisions   rob_tagger  sign-off     +32.0      0         +17.4     -          0          2,960.8
signoff_revisions   bank ECO    sign-off     +2.2       0         +12.2     -          0          7,788.6
signoff_revisions   tagger ECO  sign-off     +32.0      0         +12.4     -          0          2,961.2
signoff_revisions   rob_top     sign-off     +29.8      0         +14.4     -          0          9,537.4
signoff_revisions   top ECO     sign-off     +29.8      0         +10.7     -          0          9,537.9
supply_pattern      rob_bank    6_final      +9.8       0         +17.6     0          0          7,719.3
supply_pattern      rob_tagger  6_final      +13.9      0         +16.8     0          0          3,048.2
supply_pattern      rob_top     6_final      +0.7       0         +17.4     0          0          9,663.6
supply_pattern      rob_top     fix          +13.8      0         +14.7     -          0          9,666.9
signoff_pattern     rob_bank    sign-off     +4.9       0         +17.0     -          0          7,719.3
signoff_pattern     rob_tagger  sign-off     +19.7      0         +17.2     -          0          3,048.2
signoff_pattern     bank ECO    sign-off     +5.7       0         +12.0     -          0          7,720.3
signoff_pattern     tagger ECO  sign-off     +19.2      0         +12.2     -          0          3,061.7
signoff_pattern     rob_top     sign-off     +12.0      0         +14.6     -          0          9,666.9
partition_wiring    rob_top     6_final      -0.5       -0.0005   +8.9      0          0          9,920.4
partition_wiring    rob_top     fix          +11.2      0         +8.8      -          0          9,916.2
partition_wiring    rob_top     eco          +2.7       0         +7.7      -          0          9,916.7
signoff_closure     rob_bank    sign-off     +4.9       0         +17.0     -          0          7,719.3
signoff_closure     rob_tagger  sign-off     +19.7      0         +17.2     -          0          3,048.2
signoff_closure     bank ECO    sign-off     +5.7       0         +12.0     -          0          7,720.3
signoff_closure     tagger ECO  sign-off     +19.2      0         +12.2     -          0          3,061.7
signoff_closure     rob_top     sign-off     +0.0       0         +11.6     -          0          9,916.2
signoff_one_commit  rob_bank    sign-off     +4.9       0         +17.0     -          0          7,719.3
signoff_one_commit  rob_tagger  sign-off     +19.7      0         +17.2     -          0          3,048.2
signoff_one_commit  bank ECO    sign-off     +5.7       0         +12.0     -          0          7,720.3
signoff_one_commit  tagger ECO  sign-off     +19.2      0         +12.2     -          0          3,061.7
signoff_one_commit  rob_top     sign-off     +0.006     0         +11.6     -          0          9,916.2
signoff_one_commit  top ECO     sign-off     +1.6       0         +4.6      -          0          9,917.2
flat_port_timing    rob_top     fix          +6.1       0         +5.6      -          0          9,912.9
flat_port_timing    rob_bank    eco          +9.5       0         +12.3     -          0          7,720.5
flat_port_timing    rob_tagger  eco          +13.8      0         +12.3     -          0          3,058.8
flat_port_timing    rob_top     eco          +6.0       0         +4.6      -          0          9,918.1
window_reach        rob_bank    6_final      +19.8      0         +17.5     0          0          7,826.9
window_reach        rob_tagger  6_final      +19.4      0         +17.2     0          0          3,041.5
window_reach        rob_top     fix          +11.2      0         +12.7     -          0          9,781.2
window_reach        rob_bank    sign-off     +14.4      0         +17.2     -          0          7,826.9
window_reach        rob_tagger  sign-off     +27.0      0         +17.3     -          0          3,041.5
window_reach        tagger ECO  sign-off     +25.6      0         +12.5     -          0          3,069.6
rtl_check           rob_bank    6_final      +5.4       0         +17.2     0          0          7,695.8
rtl_check           rob_tagger  6_final      +9.3       0         +16.9     0          0          3,128.7
rtl_check           rob_top     fix          +11.9      0         +3.0      -          0          9,965.7
rtl_check           rob_bank    sign-off     +18.1      0         +17.1     -          0          7,695.8
rtl_check           rob_tagger  sign-off     +19.6      0         +16.6     -          0          3,128.7
rtl_check           tagger ECO  sign-off     +19.6      0         +13.0     -          0          3,133.6
clock_slew          rob_bank    6_final      +12.6      0         +17.6     4 (a)      0          7,740.3
clock_slew          rob_tagger  6_final      +19.8      0         +17.4     0          0          3,056.1
clock_slew          rob_top     6_final      +11.8      0         +17.0     0          0          10,062.9
clock_slew          rob_top     fix          +13.5      0         +12.1     -          0          10,052.2
clock_slew          bank ECO    eco          +11.9      0         +12.6     -          0          7,742.6
clock_slew          tagger ECO  eco          +19.8      0         +12.4     -          0          3,065.2
clock_slew          top ECO     eco          +14.0      0         +10.8     -          0          10,056.0
clock_slew          rob_bank    sign-off     +9.6       0         +16.9     -          0          7,740.3
clock_slew          rob_tagger  sign-off     +25.8      0         +17.4     -          0          3,056.1
clock_slew          rob_top     sign-off     +18.3      0         +12.8     -          0          10,052.2
clock_slew          bank ECO    sign-off     +8.0       0         +11.9     -          0          7,742.6
clock_slew          tagger ECO  sign-off     +25.2      0         +12.4     -          0          3,065.2
clock_slew          top ECO     sign-off     +22.3      0         +11.6     -          0          10,056.0
=================== =========== ============ ========== ========= ========= ========== ========== ===========

Records: synth_first.rst, place_first.rst, bank_timing.rst, route_first.rst,
reorder.rst, layout_close.rst, signoff_first.rst, layout_final.rst,
signoff_final.rst, fix_top.rst, eco_revision.rst, signoff_revisions.rst,
ir_top.rst, supply_pattern.rst, signoff_pattern.rst, partition_wiring.rst, signoff_closure.rst,
revision_limits.rst, signoff_one_commit.rst, flat_port_timing.rst, signoff_release.rst,
window_reach.rst, rtl_check.rst, clock_slew.rst.
The layout_ci row is the CI build of commit bb4531e, from which the repair
stages start. Revision rows give hold with 10 ps of uncertainty. The
flat_port_timing rows are the repair stage's own timing with the ports'
reference taken on extracted wires.

(a) Tracks over the derated capacity, every such gcell edge within its full
capacity.
