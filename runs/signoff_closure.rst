Whole sign-off runs with the partitions' supply wires closed
============================================================

Each level was built from an empty build folder in a clean checkout and run
whole by the sign-off command with ``--record``. The partitions and their
revisions were run from a checkout of commit 5d1a9d6, which closes the
partitions' M6 supply wires in their abstracts (``runs/partition_wiring.rst``).
The later commits change the top's repair stage and the layout scripts'
setup repair; the partition layouts that they build are the same byte for
byte (the DEFs of the bank, the tagger and both revisions have the same MD5
sums at 5d1a9d6, a88ee69 and 2507df6). The base top was run from a clean
checkout of 2507df6, after a run from a88ee69 failed on setup. The partition
runs shared the machine three at a time; each top run had it to itself but
for the flat timing and the own checks of the same layout, which ran
alongside at low priority. The top's run at 2507df6 read the partitions'
verdicts and power from their reports, which were copied into its
checkout's build folder from the runs at 5d1a9d6. That does not serve: the
partitions' GDS files built in the top's checkout differ from the judged
ones in the dates that the GDS writer stamps, so the levels check found no
run of their own for them, and power and ir took each partition at its
Liberty power alone (24.3 mW for the whole top). The top's power and IR
figures of that run therefore do not count, and its figures were not copied
into ``runs/signoff.csv``. The partitions must be run again in the checkout
that the top is run from.

Runs
----

================ ============ =========== ===============================================
Level            Started at   Verdict     What failed or did not run
================ ============ =========== ===============================================
rob_bank         5d1a9d6      PASS        nothing (28 passed, 6 not applicable)
rob_tagger       5d1a9d6      PASS        nothing (28 passed, 6 not applicable)
rob_bank_eco     5d1a9d6      PASS        nothing (29 passed, 5 not applicable)
rob_tagger_eco   5d1a9d6      PASS        nothing (29 passed, 5 not applicable)
rob_top          a88ee69      FAIL        slack (-3.7 ps on fp_valid[2]); stopped after it
rob_top          2507df6      FAIL        levels (28 passed); power and ir do not count
rob_top_eco      not run      -           no whole run of the revision on this top
================ ============ =========== ===============================================

A first attempt at 2507df6 stopped at once because the repair stage's GDS
and its DEF link had not been written in that checkout (only ``make eco``
had run); ``make fix-top`` wrote them.

Figures
-------

================================ ============ ============ ============ ============ ============
Figure                           rob_bank     rob_tagger   bank ECO     tagger ECO   rob_top
================================ ============ ============ ============ ============ ============
Setup slack, worst corner (ps)   +4.9         +19.7        +5.7         +19.2        +0.0
Hold slack, worst corner (ps)    +17.0        +17.2        +12.0        +12.2        +11.6
Hold uncertainty (ps)            5            5            10           10           5
IR drop, VDD (limit)             0.69% (2.0)  0.84% (2.0)  0.69% (2.0)  0.84% (2.0)  not valid    
IR drop, VSS (limit)             0.92% (2.0)  0.93% (2.0)  0.92% (2.0)  0.93% (2.0)  not valid    
Power at the workload (mW)       110.4        86.3         110.4        86.3         not valid
Die area (um2)                   19,559       8,947        19,559       8,947        207,510
================================ ============ ============ ============ ============ ============

Excerpts
--------

The bank::

    PASS  lvs          7 of 7 items passed, 194 s
    PASS  slack        36 of 36 items passed, 801 s
    PASS  ir           2 of 2 items passed, 1706 s
            note: static, with ideal supplies: VDD over its 3119 pin shapes on M6; VSS over its 3128 pin shapes on M6
    PASS  drc          3 of 3 items passed, 1814 s
    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tagger's revision::

    PASS  lvs          7 of 7 items passed, 98 s
    PASS  slack        36 of 36 items passed, 267 s
    PASS  drc          3 of 3 items passed, 818 s
    SIGNOFF PASS rob_tagger_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top at a88ee69::

    PASS  lvs          7 of 7 items passed, 2002 s
    PASS  drc          3 of 3 items passed, 3420 s
    FAIL  slack        35 of 36 items passed, 4520 s
            fail setup/func/SS: -0.003727 ns (at least 0), fp_valid[2] to u_ingress.input_valid[2]$_DFF_P_/D; 9 of 31963 endpoints miss, by 0.01225 ns in all

The top at 2507df6 (its setup slack is 6e-06 ns, on fp_desc[131] to
u_ingress.input_desc[131], which the flow read at +18.1 ps)::

    PASS  lvs          7 of 7 items passed, 1488 s
    PASS  slack        36 of 36 items passed, 3335 s
    PASS  drc          3 of 3 items passed, 3547 s
    PASS  power        4 of 4 items passed, 4434 s
            note: the power of rob_bank, rob_tagger is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 7134 s
    PASS  routing      6 of 6 items passed, 7678 s
    FAIL  levels       0 of 2 items passed, 0 s
            fail rob_bank: no run of its own has judged this GDS; see 'signoff help levels'
            fail rob_tagger: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's wiring short is gone (lvs passes), and setup passes with no
margin: sign-off reads the ``fp_*`` inputs about 18 ps worse than the flow.
Next: the partitions and then the top, each whole, in one checkout; more
setup margin on the ``fp_*`` inputs; then the revision's top.
