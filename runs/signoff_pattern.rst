Whole sign-off runs on the supply strap pattern
===============================================

Every level was laid out again from a clean checkout with the supply strap
pattern of ``runs/supply_pattern.rst``, and run whole by the sign-off command
with ``--record``. The checkout was made at commit bbd6311, and the runs
started at commit 1e6a80d, which changes the tagger's macro clocks and the
records after bbd6311. Each level's layout was rebuilt at 1e6a80d before its
run, except the bank's revision, whose run started at bbd6311. Its DEF is the
same byte for byte as the one that 1e6a80d builds (the GDS differs in the
dates that its writer stamps). The later commits change only records,
documents and the layout summary check.

Runs
----

================ ============ =========== ===============================================
Level            Started at   Verdict     What failed or did not run
================ ============ =========== ===============================================
rob_bank         1e6a80d      PASS        nothing (28 passed, 6 not applicable)
rob_tagger       1e6a80d      PASS        nothing (28 passed, 6 not applicable)
rob_bank_eco     bbd6311      PASS        nothing (29 passed, 5 not applicable)
rob_tagger_eco   1e6a80d      PASS        nothing (29 passed, 5 not applicable)
rob_top          1e6a80d      FAIL        lvs alone (28 passed, 5 not applicable)
rob_top_eco      not run      -           no whole run of the revision on this top
================ ============ =========== ===============================================

A first run of the bank at bbd6311 was stopped by the kernel's out-of-memory
killer while four partition runs and a top power and IR run shared the
machine (12 GB in the bank run's own process). It was run again alone but for
the tagger's runs. The bank's run ended three minutes into the top's run, so
the top had the machine to itself after that.

Partition figures
-----------------

================================ ============ ============ ============ ============
Figure                           rob_bank     rob_tagger   bank ECO     tagger ECO
================================ ============ ============ ============ ============
Setup slack, worst corner (ps)   +4.9         +19.7        +5.7         +19.2
Hold slack, worst corner (ps)    +17.0        +17.2        +12.0        +12.2
Hold uncertainty (ps)            5            5            10           10
Clock skew, own registers (ps)   38.1         23.0         38.1         23.1
Port skew (ps)                   13.6         14.1         13.6         14.1
Utilization                      57.3%        64.8%        57.4%        65.0%
IR drop, VDD (limit 2.0%)        0.69%        0.84%        0.69%        0.84%
IR drop, VSS (limit 2.0%)        0.92%        0.93%        0.92%        0.93%
Power at the workload (mW)       110.4        86.3         110.4        86.3
Cells changed by the revision    -            -            0.09%        1.32%
================================ ============ ============ ============ ============

An excerpt of the bank's revision::

    PASS  frozen       6 of 6 items passed, 190 s
    PASS  slack        36 of 36 items passed, 1096 s
    PASS  ir           2 of 2 items passed, 1812 s
            note: static, with ideal supplies: VDD over its 3119 pin shapes on M6; VSS over its 3128 pin shapes on M6
    PASS  drc          3 of 3 items passed, 2100 s
    PASS  mutants      2 of 2 items passed, 2413 s
    SIGNOFF PASS rob_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The tagger's revision changes 1.32% of its cells (236 added, 58 resized),
against 0.12% before, because its register files now hang on the leaf level
of the tree and hold with 10 ps of uncertainty needed more delay cells at
their inputs. The deck ran on a sample of each die's windows, as the command
draws them. Paths through the register-file macros are estimates, since their
timing views are typical only.

Top straps against the partitions' own currents
-----------------------------------------------

``make strap-drop`` on the current files of the bank's and the tagger's runs
above, with the top's straps of the same build::

    bank VDD: 157.8 mA over 1294 pieces in 16 strap columns; ... worst strap drop 9.81 mV (1.40%) at x 59.628
      with the partition's own currents (busiest column 43.0 mA), 3.13 mV (0.45%) spread evenly
    bank VSS: ... 8.83 mV (1.26%) at x 5.196 with the partition's own currents, 3.03 mV (0.43%) spread evenly
    tagger VDD: ... 9.91 mV (1.42%) at x 95.916 with the partition's own currents, 4.75 mV (0.68%) spread evenly
    tagger VSS: ... 9.92 mV (1.42%) at x 36.3 with the partition's own currents, 5.29 mV (0.76%) spread evenly

With each partition's own drop added, the chip's worst rail is the tagger's
VSS at 0.93% + 1.42% = 2.35%, within 3%. The script refuses a file that is
not a current file (a voltage file given in its place fails on its column
count).

Top run
-------

The top's run took about 107 minutes. Every check passed but lvs::

    PASS  slack        36 of 36 items passed, 3497 s
    PASS  drc          3 of 3 items passed, 4509 s
    PASS  ir           2 of 2 items passed, 5961 s
            note: static, with ideal supplies: VDD at the 2180 points of power.sources; VSS at the 2180 points of power.sources
    FAIL  lvs          6 of 7 items passed, 2836 s
            fail shorts: 1 shorts: VDD to VSS to _16968_ to clknet_3_1_0_ring_clk
    SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults, record

================================ ============ ============
Figure                           Before       rob_top
================================ ============ ============
IR drop, VDD (limit 1.0%)        7.14%        0.54%
IR drop, VSS (limit 1.0%)        4.30%        0.38%
Setup slack, worst corner (ps)   +29.8        +12.0
Hold slack, worst corner (ps)    +14.4        +14.6
Clock skew, own registers (ps)   34.6         51.7
Port skew (ps)                   18.2         29.5
Power at the workload (mW)       551.2        552.2
================================ ============ ============

The IR miss of ``runs/ir_top.rst`` is closed. The short was not found in the
time of this run. The top's DEF holds no overlap between either signal net and
any VDD or VSS shape on the same layer (read with the floorplan check's DEF
reader), so the fault lies in the GDS, where the partitions are traced only
to their pins, and the new pin pieces and the top's M7 bundles are the first
suspects. The base top runs on the old grid traced clean. The miss stands in
``signoff/pending`` as rob_top:lvs, and the revision's top was not run.

``runs/signoff.csv`` holds the figures of these runs for every level but the
top's revision, whose rows are still those of its run on the old grid
(``runs/signoff_revisions.rst``).
