Whole sign-off runs of both revisions from one commit
=====================================================

Every level of both revisions was built and signed off from one checkout of
commit b8fb1f4, whose build folder started empty:
``make -j 3 layout-partitions fix-top eco`` (8 min 50 s, four threads a
layout), then the whole sign-off run of each level with ``--record``, the
partitions first and each top last. The layouts are the same byte for byte
as those of 5d1a9d6 to 952ee9d (MD5 of the DEFs: bank 400bba02, tagger
c3d3e6f8, bank revision c1a3bc16, tagger revision fee1361b, top 79cf91a1,
top revision 83cc544d). Commit b8fb1f4 differs from 952ee9d in comments of
the revision configurations only. The later commits change records,
documents and own checks, none of which a sign-off run or a layout reads.

The partitions shared the machine: rob_bank and rob_tagger at ``-j 4`` side
by side, then rob_bank_eco and rob_tagger_eco at ``-j 3``, with the flat
timing and own checks of the same build at low priority. Each top run had
the machine to itself at ``-j 6``.

Runs
----

================ =========== ========== ================================================
Level            Wall time   Verdict    Remarks
================ =========== ========== ================================================
rob_bank         33 min      PASS       28 passed, 6 not applicable
rob_tagger       18 min      PASS       28 passed, 6 not applicable
rob_bank_eco     41 min      PASS       29 passed, 5 not applicable
rob_tagger_eco   22 min      PASS       29 passed, 5 not applicable
rob_top          114 min     PASS       29 passed, 5 not applicable (levels passed)
rob_top_eco      108 min     PASS       30 passed, 4 not applicable (levels passed)
================ =========== ========== ================================================

The partitions' figures equal those of the runs at 5d1a9d6
(``runs/signoff_closure.rst``), and their ``--record`` left
``runs/signoff.csv`` unchanged.

Figures
-------

``doc/margins.rst`` holds the margins of every level, written from these
runs' reports by ``scripts/signoff_margins.py``.

Excerpts
--------

The bank::

    PASS  slack        36 of 36 items passed, 891 s
    PASS  ir           2 of 2 items passed, 1914 s
    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tagger's revision::

    figures: ... setup_slack_ns=0.019242 hold_slack_ns=0.012205 ... eco_changed_pct=1.3203
    SIGNOFF PASS rob_tagger_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base top, whose levels check found the partitions' own runs on the same
GDS, and whose power counts each partition with its own run's power::

    PASS  power        4 of 4 items passed, 2540 s
            note: each rob_bank counts with the 110.4 mW of its own run
    PASS  drc          3 of 3 items passed, 3104 s
    PASS  lvs          7 of 7 items passed, 4234 s
            note: traced to their pins, and not checked inside: rob_bank, rob_tagger
    PASS  slack        36 of 36 items passed, 4466 s
            note: timed by the project's Liberty views as given, not flat: rob_bank, rob_tagger
    PASS  ir           2 of 2 items passed, 4940 s
            note: static, with ideal supplies: VDD at the 2180 points of power.sources; VSS at the 2180 points of power.sources
    PASS  levels       2 of 2 items passed, 0 s
    figures: ... power_mw=552.34 period_ns=0.851 setup_slack_ns=6e-06 hold_slack_ns=0.011595 ...
    SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup path is ``fp_desc[131]`` to ``u_ingress.input_desc[131]``
at +0.006 ps (SS), its worst hold ``fp_desc[49]`` at +11.6 ps (FF), and IR
drop 0.31% on VDD and 0.33% on VSS against 1.0%. Its ``--record`` renewed
the top's rows of ``runs/signoff.csv`` (setup 0.012 to 0.000006 ns, hold
0.0146 to 0.0116 ns, cell area, wire length and power), which came from the
layout before the partitions' supply wires were closed.

The revision's top::

    PASS  frozen       6 of 6 items passed, 430 s
    PASS  slack        36 of 36 items passed, 2867 s
    PASS  ir           2 of 2 items passed, 6066 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=552.35 period_ns=0.851 setup_slack_ns=0.001582 hold_slack_ns=0.004612 ... eco_changed_pct=1.032
    SIGNOFF PASS rob_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its worst setup is ``fp_desc[6]`` at +1.6 ps and its worst hold
``fp_desc[88]`` at +4.6 ps at FF, as the slack check alone had read before.
Sign-off counts 1.03% of the top's cells changed against its goal of 3%,
the own check 0.78% (and 1.32% against 1.23% in the tagger); why the two
counts differ was not traced. The top's runs needed at most 44.5 GB (read once a
minute), 94% of the machine's memory.


Timing of the revision's top before its whole run
-------------------------------------------------

Before the tops' whole runs, the slack check alone was run on the revision's
top (``--only slack``, its own ``--out``) and stopped once every mode and
corner had written its reports, since the flow had read the worst ``fp_*``
input at +11.2 ps and sign-off had read such inputs about 18 ps worse on the
base top before. Sign-off read the worst setup path at SS in the functional
mode at +1.6 ps, on ``fp_desc[6]`` through the delay cell that the
revision's hold repair had put on it, and the worst hold at FF at +4.6 ps,
on ``fp_desc[88]``. Its reference register for the port budgets at SS is
``u_ingress.g_lane[2].g_bank[0].u_queue.g_entry[5].entry_data[45]``, which
the flow's own timing puts at 628.5 ps against the mean of 628.8 ps, so the
two pick the same reference. The difference lies in the clock arrivals: on
that path sign-off's reference arrives 19.5 ps later than the flow's
(691.9 ps against 672.4 ps) and the capturing register only 9.0 ps later.
Which step of the two tree delays differs was not found. The ``fp_*``
inputs are therefore the thinnest margin of the top in both revisions.

Left open
---------

- Flat hold at FF: -3.7 ps in the base revision and -8.2 ps in the
  revision, on ``tag_rsp_bucket`` outputs (``signoff/pending``,
  ``flat_hold_wns_ps``). Not repaired.
- Release runs (``signoff run --release``, ``--out
  build/signoff_release/NAME``) on the same build: rob_bank and rob_tagger
  print SIGNOFF PASS (29 passed, record 19 of 19 items within 2% of
  ``runs/signoff.csv``; 34 and 20 min, side by side at ``-j 4``). The
  revisions' partitions and both tops were not run.

The margins script fails on a bad input: pointed at a folder without
reports it stops with ``FAIL /tmp/none/rob_bank/report.json: [Errno 2] No
such file or directory``, and on a copy of these reports with the top's ir
check taken out it stops with ``FAIL rob_top: no check ir`` (exit 1 both
times).
