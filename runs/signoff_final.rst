Whole sign-off runs on the final layouts
========================================

Each level was run whole by the sign-off command, with four jobs, on the
final layouts (``runs/layout_final.rst``). The partitions ran with
``--record``, which wrote their rows of runs/signoff.csv.

Runs
----

================ ============ =========== ===============================================
Level            Started at   Verdict     What failed
================ ============ =========== ===============================================
rob_bank         d49a224      FAIL        record, only because its own pending row still
                                          named it while the run recorded it
rob_tagger       250b072      PASS        nothing (28 passed, 6 not applicable)
rob_top          ca6dc07      see below
================ ============ =========== ===============================================

The tagger started from commit 250b072 with its record row already taken off
the pending list. The bank's run passed the other 27 checks. Its pending row was then removed,
and a second whole run of the bank was stopped by the machine running out of
memory, when it ran beside the top's run and a CI run. Both mutant runs hold
several proofs of about 10 GB each, so whole runs must go one at a time. The
tagger's passing run started before the ring node's assertion was armed at
the first reset (commit 1835037), a change that leaves the logic alone, so
the top's levels check does not take it as a run on the same RTL.

Bank and tagger figures
-----------------------

================================ ============ ============
Figure                           rob_bank     rob_tagger
================================ ============ ============
Setup slack, worst corner (ps)   +2.2         +32.0
Hold slack, worst corner (ps)    +17.2        +17.4
Clock skew, own registers (ps)   31.0         12.5
Port skew (ps)                   15.4         6.8
Utilization                      57.7%        63.7%
IR drop (limit 2.0%)             1.93%        1.81%
Power at the workload (mW)       110.3        86.5
Leakage (mW)                     1.50         1.05
Router and deck DRC              0            0
Lines and branches covered       99.5%, 98.3% 99.4%, 96.9%
Mutants caught, all and control  28, 17      28, 18
================================ ============ ============

An excerpt of the tagger's run::

    PASS  slack        36 of 36 items passed, 211 s
    PASS  gatesim      22 of 22 items passed, 920 s
    PASS  drc          3 of 3 items passed, 951 s
    PASS  mutants      2 of 2 items passed, 1022 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rob_tagger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The deck ran on a sample of each die's windows, as the command draws them,
and markers in rules that the command does not judge were left out (13,688
in the tagger). Paths through the register-file macros are estimates, since
their timing views are typical only, and IR drop counts only what the macros'
Liberty states of their power.
