Release runs of both revisions from one commit
==============================================

Every level of both revisions was built from one checkout of commit cc8e9f9,
whose build folder started empty (``make -j 2 layout-partitions fix-top
eco``, 9 min 15 s, four threads a layout). The layouts equal those of the
working build byte for byte (MD5 of the DEFs: bank 400bba02, tagger
c3d3e6f8, top 3c01ddd2, top after its repair bc3ca4c4, bank revision
ffba8362, tagger revision 848116a7, top revision 7afe36e1). The base
partitions are the same as at b8fb1f4; the top's repair and all three
revisions changed (``runs/flat_port_timing.rst``).

The revisions' changed-cell shares moved by more than the record check's 2%
(bank 0.094% to 0.144%, tagger 1.32% to 1.11%, top 1.03% to 1.21%), so
those figures were recorded first on the same build, by the placement,
frozen and goals checks alone (``--record --only frozen,placement,goals``,
each with its own ``--out``), and committed as 0241c43, which changes
``runs/signoff.csv`` and ``signoff/pending`` only. Every release run
(``signoff run signoff/NAME.toml --release``, each with its own ``--out``)
then read the records of 0241c43 in that checkout.

Memory decided the order. A first try ran the top with the partitions
beside it, from folders of their own; the top's ``levels`` check looks for
each partition's run under ``build/signoff``, and its power check then
counted the partitions at 0 mW (24.3 mW for the whole top, against 552.3),
so that run was stopped and every release run went to
``build/signoff/NAME``. Four partition runs together reached 42 GB, and a
partition run beside the top's first half (up to 36 GB of its own) passed
44 GB: a watch stopped those partition runs before the machine ran out, and
they were made again two at a time or after the top.

Runs
----

================ =========== ========== ===============================================
Level            Wall time   Verdict    Remarks
================ =========== ========== ===============================================
rob_bank         26 min      PASS       29 passed, ``-j 7`` beside rob_tagger
rob_tagger       13 min      PASS       29 passed, ``-j 6``
rob_tagger_eco   20 min      PASS       30 passed, ``-j 3`` beside the top's second half
rob_top          114 min     PASS       30 passed, ``-j 6``, levels passed
rob_bank_eco     14 min      PASS       30 passed, ``-j 12``, after the top
rob_top_eco      -           not run    its slack check alone: +7.8 ps, +4.6 ps
================ =========== ========== ===============================================

Every run's record check compared its main figures with
``runs/signoff.csv`` of 0241c43 (19 of 19 items at the base levels, 20 at
the revisions'), so that file holds this build's figures within the
command's 2%.

Excerpts
--------

The top::

    PASS  lvs          7 of 7 items passed, 2365 s
    PASS  slack        36 of 36 items passed, 3042 s
    PASS  drc          3 of 3 items passed, 3209 s
    PASS  power        4 of 4 items passed, 3356 s
            note: each rob_bank counts with the 110.4 mW of its own run
            note: each rob_tagger counts with the 86.33 mW of its own run
    PASS  ir           2 of 2 items passed, 6368 s
    PASS  routing      6 of 6 items passed, 6851 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9912.9 wire_length_um=8.8319e+05 power_mw=552.33
             period_ns=0.851 setup_slack_ns=0.003385 hold_slack_ns=0.009346 ...
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its worst setup path is ``fp_tag[12]`` to ``u_ingress.input_tag[12]`` at
+3.4 ps (SS), its worst hold ``fp_desc[245]`` at +9.3 ps (FF); IR drop
0.31% on VDD and 0.33% on VSS against 1.0%; 57,800 placed cells.

The tagger's revision::

    PASS  record       20 of 20 items passed, 0 s
    figures: ... setup_slack_ns=0.019614 hold_slack_ns=0.012206 ... eco_changed_pct=1.1092
    SIGNOFF PASS rob_tagger_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bank's revision::

    PASS  record       20 of 20 items passed, 0 s
    figures: ... setup_slack_ns=0.013266 hold_slack_ns=0.011981 ...
    SIGNOFF PASS rob_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its setup margin went from +5.7 ps at b8fb1f4 to +13.3 ps, since its repair
now reads the ports' reference on extracted wires; its worst transition is
82.3 ps against the revision's 90 ps.

Left open
---------

- rob_top_eco has had no release run; without it the design is not signed
  off and release 1.0 is not made. Its run needs the machine to itself for
  about two hours.
- Sign-off counts 1.21% of the revision's top cells changed, the own check
  0.91% (1.11% against 1.04% in the tagger); why the two counts differ was
  not traced.

Own checks on the same build
----------------------------

All pass (``make flat-timing``, ``make flat-timing REVISION=eco``,
``make checks``, ``check-cells-eco``, ``check-eco``, ``check-floorplan``,
``check-layout``, ``check-partition-wiring``, ``check-revision-config``)::

    flat func  ss setup_wns_ps   13.2      (revision 1.3)
    flat func  ff hold_wns_ps    1.2       (revision 3.7)
    flat func  ss skew_clk_ps    80.0      (limit 120)
    PASS SLVT share 13.7% of standard cells (at most 35%)            top
    PASS hold-buffer area 6.83% of cell area, 3079 cells (at most 7%) tagger revision
    PASS bank: 5 cells moved, the furthest 1.00 rows (rebuffer17035; at most 2)
    PASS top: 108 cells added and 590 resized of 76445, 0.91% (at most 3.0%)
