Whole sign-off runs of both revisions
=====================================

Every level of the base revision and of the next stepping's revision was run
whole by the sign-off command with ``--record``, on the layouts that a clean
checkout of commit bb4531e builds, with the top after its setup repair
(``runs/fix_top.rst``) and the revision of ``runs/eco_revision.rst``. The
bench was the one before the merge of commit 4189e05, whose new cases kill
six more mutants.

Runs
----

================ ============ =========== ===============================================
Level            Started at   Verdict     What failed or did not run
================ ============ =========== ===============================================
rob_bank         bb4531e      PASS        nothing (27 passed, 7 not applicable)
rob_tagger       bb4531e      PASS        nothing (27 passed, 7 not applicable)
rob_bank_eco     cfb0a95      PASS        nothing (29 passed, 5 not applicable)
rob_tagger_eco   cfb0a95      PASS        nothing (29 passed, 5 not applicable)
rob_top          8062adf      killed      slack (a pending row that named nothing
                                          failing); killed by the machine's memory
                                          after 81 minutes, before routing, ir, drc,
                                          levels, goals and record
rob_top_eco      cfb0a95      killed      nothing failed; killed by the machine's
                                          memory after 72 minutes, before routing,
                                          ir, clocks, sdc, constrained, exceptions,
                                          levels, goals and record
rob_top          8c881f4      killed      nothing failed; killed by the machine's
                                          memory after 77 minutes, before routing,
                                          ir, drc, levels, goals and record
================ ============ =========== ===============================================

The first run of the bank's revision, from commit f290af6, failed frozen and
goals, since the command's reader refused the routed database as the start
(``runs/eco_revision.rst``). Both top runs were stopped by the kernel's
out-of-memory killer while another whole top run shared the machine. A whole
top run holds about 20 GB in the command's own process and a further 11 GB in
each mutant proof, so top runs must go one at a time. The second base run was
stopped the same way at 16.9 GB, when a mutant run of the bench shared the
machine. In all three runs every check that finished passed but the first
run's slack, whose only failure was the pending row for the setup miss that
the repair had closed. No whole run of the top has ended, so the top is not
signed off in either revision.

The second base run passed, among others::

    PASS  mutants      2 of 2 items passed, 1102 s
    PASS  lvs          7 of 7 items passed, 2081 s
    PASS  power        4 of 4 items passed, 2534 s
    PASS  macros       11 of 11 items passed, 2864 s
    PASS  slack        36 of 36 items passed, 3419 s
    PASS  clocks       16 of 16 items passed, 4622 s
    PASS  sdc          23 of 23 items passed, 4623 s

Partition figures
-----------------

================================ ============ ============ ============ ============
Figure                           rob_bank     rob_tagger   bank ECO     tagger ECO
================================ ============ ============ ============ ============
Setup slack, worst corner (ps)   +2.2         +32.0        +2.2         +32.0
Hold slack, worst corner (ps)    +17.2        +17.4        +12.2        +12.4
Hold uncertainty (ps)            5            5            10           10
Clock skew, own registers (ps)   31.0         12.5         31.0         12.5
Port skew (ps)                   15.4         6.8          15.4         6.8
Utilization                      57.7%        63.7%        57.7%        63.7%
IR drop (limit 2.0%)             1.93%        1.81%        1.93%        1.81%
Power at the workload (mW)       110.3        86.5         110.3        86.5
Cells added, resized             -            -            9, 13        7, 19
Cells moved                      -            -            0            0
================================ ============ ============ ============ ============

An excerpt of the bank's revision::

    PASS  frozen       6 of 6 items passed, 101 s
    PASS  slack        36 of 36 items passed, 817 s
    PASS  ir           2 of 2 items passed, 1383 s
    PASS  drc          3 of 3 items passed, 1540 s
    PASS  goals        1 of 1 items passed, 0 s
            pass eco_changed_pct: 0.035663 (at most 3)
    SIGNOFF PASS rob_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The deck ran on a sample of each die's windows, as the command draws them,
and markers in rules that stock blocks break too were not judged (16,967 in
the bank's revision). Paths through the register-file macros are estimates,
since their timing views are typical only.
