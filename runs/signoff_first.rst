First whole sign-off runs of the partitions
===========================================

We ran the whole sign-off command on the bank (64 windows, layout from commit
01c12bf) and then on the tagger (same commit), each with four jobs, one at a
time. Both ran against the pending list of the first trial, which still named
every check as not reached.

Verdicts
--------

================ =============== =========================================
Level            Verdict         Real failures
================ =============== =========================================
rob_bank         FAIL            mutants (24 of 30 caught, bar 26), gatesim
rob_tagger       FAIL            structure (8 constant outputs)
================ =============== =========================================

Every other failure was a pending row under which nothing failed any more,
and those rows were removed. The record check stayed open in both runs,
since no run was made with ``--record``.

Causes and fixes
----------------

- Gate-level runs of the bank failed in every run from every start at cycle
  1, with ``tag_rsp_valid`` high before the synchronized reset had reached the
  flops. The bench judged those outputs before its other checks were armed.
  It now judges them from the same cycle (commit afdfcb1), and the bank's
  netlist then passed the workload and core_reset runs from random and
  all-ones starts.

      fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL:
      4 failed checks, first: tag_rsp_valid[1] during core reset

- The tagger's two lane bits in each response bucket were constant outputs,
  and the top's timing view of them had no arc, which left eight top ports
  untimed in the early run. The tagger now returns the 10-bit hash and the top
  adds the lane number (commits 65f5485 and a0fb2d5). The top lists its eight
  constant lane bits as allowed constant outputs.

      fail constant_output: 8 constant outputs not listed under [[allow]]
      what = "constant_output": tag_rsp_bucket[10], tag_rsp_bucket[11], ...

- The bank's surviving mutants got better tests (commit 2412bb1). The bench
  then caught 28 of 30 at the bank, 28 at the tagger and 28 at the top.

Main figures
------------

================================ ============ ============
Figure                           rob_bank     rob_tagger
================================ ============ ============
Setup slack, worst corner (ps)   +12.1        +19.4
Hold slack, worst corner (ps)    +16.6        +15.9
Clock skew (ps)                  29.9         11.6
Utilization                      66.6%        70.1%
IR drop                          1.15%        1.81%
Power (mW)                       110.3        86.5
Router and deck DRC              0            0
Lines and branches covered       99.5%, 98.3% 99.4%, 96.9%
================================ ============ ============

The utilization of both partitions lay above the own check's band, since the
outline had been sized from the synthesized cell area alone. The deck ran on
36 of the bank's 180 windows, as the command samples them, and 17,080 markers
in rules that the command does not judge were left out. Paths through the
macros are estimates, since their timing views are typical only.
