Clock trees for the revision's slew, a read across a short core reset, the top's channels and the bank's macro pins
===================================================================================================================

On the build of 8b396a9 (runs/rtl_check.rst) rob_top failed sign-off's
electrical check on two leaf buffers of one gated tree (129.8 ps against
120 ps at SS) and rob_bank_eco on two gated-tree buffers against the
revision's 90 ps (109.0 ps). This record covers the RTL, bench and layout
changes made together after that, and the layouts and runs on them.

Ring node: a read performed before a short core reset
-----------------------------------------------------

After a core reset the core's handshake answered a request again when it
saw the request still high and itself not ready, also when it had already
answered it before the reset, so a read performed before a reset of one or
two cycles was answered ABORTED with data 0, while the same read before a
reset of 40 cycles was answered OK. The branch now takes only a request
that the core has not acknowledged (21279bf).

The bench's ``+test=ring`` now reads NODE_INFO of bank 0 and of the tagger
with core resets that start 33 to 67 clk cycles after the header (db82dd2).
Where a 40-cycle reset finds the read answered OK at a start and at the
start two cycles earlier, resets of 1 and 2 cycles at that start must give
OK with the value. The earlier start leaves room for the phase between clk
and ring_clk: in one run the tagger's read at start 35 was answered one
cycle before the reset with a 40-cycle reset and one cycle later with a
1-cycle reset, where the core had not answered it before the reset.

========================== ============================== ===================
Bench ``+test=ring``       ring node before 21279bf       ring node of 21279bf
========================== ============================== ===================
result                     BENCH FAIL, 54 checks          BENCH PASS
bank 0, starts 37 to 67    OK at 40 cycles, ABORTED at    OK at 40, 1 and 2
                           1 and 2 cycles                 cycles
========================== ============================== ===================

Reordered release rate
----------------------

The bench's ``+test=reorder`` adds blocks of 16 in falling order (15, 14,
..., 0, then 31, ..., 16), one and four buckets a west lane and bank: 2,111
and 2,192 descriptors a 1,000 cycles, every one ORDERED, none skipped. The
first tag of each block arrives 16 or more ahead of a window's head whose
slot is parked and holds B2 until the drain has released that run. The
other shapes give the figures they gave before (2,768 to 3,574). The
reference model's record table grew from 65,536 to 131,072 entries, since
the longer run filled it.

Clock trees sized for slew
--------------------------

The tree builder sizes buffers for skew. After the tree (placement
estimate) and again after global routing (route estimate), each tree buffer
whose loads see more than 55 ps at SS now takes the next stronger buffer,
pass by pass (``repair_clock_slew`` in flow/common.tcl, 7895b4c). The
target allows for sign-off's extraction, which on the bank's gated trees
read 1.36 to 1.5 times the flow's figures, and on the top's detoured gated
tree about what the router's extraction read.

================================== ================ ====================
Worst clock pin slew at SS         before           after
================================== ================ ====================
rob_bank_eco, sign-off electrical  109.0 ps (fail)  pass, worst pin of the
                                                    run 83.7 ps (a data pin)
rob_top, router's extraction       127.4 ps         76.2 ps
================================== ================ ====================

The bank's electrical row is sign-off's ``--only electrical`` run of the
revision on the first layout with the sizing (before the macro clock change
below); the top's row is the router's extraction of the repaired top on
3168c43.

Sized like the rest, the register files' clock buffers clocked the bank's
register files 39 to 58 ps ahead of its flops after the tree, and flat
timing read 84.6 ps of skew inside each bank (limit 60). The register files
now hang on copies of their leaf drivers and keep the drive that
attach_macro_clocks gives them (4195659): after the tree they are clocked
18 to 25 ps after the flops' mean, and flat timing reads 43.3 ps inside
each bank at SS.

The top's channels
------------------

With the new netlist the top ended routing at -75.7 ps and its repair stage
at -180.2 ps. The worst path ran from an arbiter in the ingress to a
crossbar stage register in the 7.344 um channel between two banks: one
22 um net was routed as a loop of several hundred um round the channel, and
the repair stage's new buffers detoured further. Neither a global-route run
without the clock sizing (-226 ps before repair, against -233 ps with it)
nor the router at high effort (-367 ps) changed that. The stage registers
stood in their fences in the port band, but the cells that drive their D
pins (the hold multiplexers of registers with an enable) did not: one stood
52 um along the channel from its register, and these loops filled the
channel's tracks.

A channel one supply pitch wider (12.528 um) ended routing at +2.1 ps, but
the plan sets channels of at most 12 um and the floorplan check failed it,
so the channel stays at 7.344 um. With the D-pin drivers fenced with their
stage registers (c27c409), the same netlist ends global routing at
-34.2 ps before repair (-252.3 ps without) and routing at +11.8 ps.

The bank's register file pins
-----------------------------

The register files' pins stand 0.048 um apart on M4 at their edge. The
route stage left M5 end-of-line keep-out violations between neighbouring
pins (3 on one layout, 24 on the next), each between two stubs that the
router dropped on M5 right at the pin edge; sign-off's routing check
failed the bank on them. Routing them again with their neighbours' nets
cleared 3 of them (the final stage now does this for any violation the
route stage leaves, 3168c43) but not the 24. With M5 kept off a 0.2 um
strip outside each register file's pin edge the router reaches the pins on
M4 and leaves none (4195659).

Layouts
-------

Every level of both revisions laid out on c27c409 (the tagger's layouts are
those of 7895b4c: the same routed database and DEF). Timing by the flow's
own timer, setup at SS and hold at FF; the revisions' hold with 10 ps of
uncertainty.

=================== ============ ========== ========= ============ ==========
Level               Stage        WNS (ps)   Hold (ps) Router viol. Area (um2)
=================== ============ ========== ========= ============ ==========
rob_bank            6_final      +12.6      +17.6     0            7,740.3
rob_bank revision   eco          +11.9      +12.6     0            7,742.6
rob_tagger          6_final      +19.8      +17.4     0            3,056.1
rob_tagger revision eco          +19.8      +12.4     0            3,065.2
rob_top             6_final      +11.8      +17.0     0            10,062.9
rob_top             fix          +13.5      +12.1     0            10,052.2
rob_top revision    eco          +14.0      +10.8     0            10,056.0
=================== ============ ========== ========= ============ ==========

The top's repair stage now also takes off buffers that hold repair put in,
as it does delay cells, and judges the enq_* outputs 12 ps worse, since
flat timing read them 10.9 ps worse than the stage on the build before
(-6.5 ps flat against +4.4 ps in the stage, a1df494).

Flat timing (``make flat-timing``) of the base passes in both modes:

=============================== ============ ============
Figure                          SS           FF
=============================== ============ ============
setup, worst                    +12.6 ps     +141.6 ps
hold, worst                     +33.5 ps     +7.9 ps
clk skew across the hierarchy   78.2 ps      73.5 ps
clk skew inside a bank          43.3 ps      34.3 ps
clk skew inside the tagger      35.2 ps      27.2 ps
=============================== ============ ============

Flat timing of the revision (``make flat-timing REVISION=eco``, the
revision's constraints with 10 ps of hold uncertainty) passes in both
modes on the same build:

=============================== ============ ============
Figure                          SS           FF
=============================== ============ ============
setup, worst                    +12.3 ps     +140.6 ps
hold, worst                     +28.5 ps     +2.8 ps
clk skew across the hierarchy   78.2 ps      73.5 ps
clk skew inside a bank          43.3 ps      34.3 ps
clk skew inside the tagger      35.3 ps      27.2 ps
=============================== ============ ============

The floorplan, layout and partition wiring checks pass on this build
(``make check-layout check-floorplan check-partition-wiring``), as do the
cell checks (SLVT 14.6% of the top's cells, hold buffers 4.10% of its
area).

Sign-off
--------

Whole runs (``signoff run signoff/NAME.toml --record``); the figures are
in doc/margins.rst and runs/signoff.csv.

================ ============ ====================================================
Level            Verdict      Build and notes
================ ============ ====================================================
rob_bank         SIGNOFF PASS c27c409; 28 passed, mutants 30 of 30 and 18 of 20
rob_bank_eco     SIGNOFF PASS c27c409; 29 passed, 36 cells added and 56 resized
rob_tagger       SIGNOFF PASS c27c409; 28 passed, mutants 26 of 30 and 19 of 20
rob_tagger_eco   SIGNOFF PASS c27c409; 29 passed, 164 cells added and 42 resized
rob_top          SIGNOFF PASS c27c409; 29 passed, mutants 30 of 30 and 20 of 20
rob_top_eco      SIGNOFF PASS c27c409; 30 passed, mutants 30 of 30 and 20 of 20
================ ============ ====================================================

The tagger's two runs were first made on the build of 7895b4c, whose
tagger routed database, DEF and netlist c27c409 keeps, and passed there.
The GDS is written again with new time stamps in each build, so its hash
differs, and the top's levels check wants the partitions' runs on the same
GDS: both were run again on the build of c27c409, side by side (about 25
minutes), with the same verdicts and figures (setup +25.8 and +25.2 ps,
hold +17.4 and +12.4 ps).

Two earlier runs of rob_bank and rob_bank_eco did not end: one pair was
killed by the kernel for memory while a layout and a scan simulation ran
beside them, and one pair lost its bench compile when the compiler
processes of a scan simulation beside it were stopped. The bank's run on
the layout before the register files' M5 strip failed its routing check on
M5 end-of-line keep-out (Lef58EolKeepOut, Lef58SpacingEndOfLine) between
net17324 and net5737 at (55.02, 239.93) um, the pins described above.

rob_top's whole run, alone on the machine with six cores, took 14,476 s
(about four hours; up to about 33 GB of the machine's memory, read once a
minute) and ends::

    PASS  ir           2 of 2 items passed, 11368 s
    PASS  lvs          7 of 7 items passed, 11788 s
    PASS  clocks       16 of 16 items passed, 13470 s
    PASS  sdc          23 of 23 items passed, 13472 s
    PASS  routing      6 of 6 items passed, 14476 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +18.3 ps (SS), hold +12.8 ps (FF), IR drop 0.63% on VDD and 0.37%
on VSS, port register skew 36.8 ps at SS against 42.5 ps, 59,607 placed
cells of the top's own. The routing check ran the router's checker in
strips of the die, and then again in strips of another size: the first
pass marked 186 places, mostly end-of-line keep-out on M2 to M4 in the
west logic; after the second pass the check reported its 6 items passed. The
router's own check of the same layout counts none. The open router's
checker, run on the same DEF in one of those strips and with the same
cell grid, marked the same 55 places as the first pass. A first run of
that checker over the whole die at once was stopped by the kernel at
24.6 GB. The marked places were not studied further.

rob_top_eco's routing check alone (``--only routing -j 8``, its own
output folder) passed (6 of 6) in about 40 minutes; its first pass marked
187 places in strips of 17 um cells, its second 37 in strips of 21 um
cells.

rob_top_eco's first whole run on this build, alone on the machine with
six cores (``-j 6``), was killed by the kernel for memory 19 minutes in,
after its coverage check, while its later checks started side by side:
the machine's 47 GB were used up (read once a minute) with nothing else
running. A 32 GB swap file was then added to the machine, outside the
repository, and the run was started again the same way. That run took
12,022 s (about three hours twenty minutes), used up to about 44 GB of
memory and none of the swap file (read every 30 seconds), and ends::

    PASS  sdc          23 of 23 items passed, 8811 s
    PASS  ir           2 of 2 items passed, 11277 s
    PASS  routing      6 of 6 items passed, 12022 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rob_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +22.3 ps (SS, ``fp_desc[156]``), hold +11.6 ps (FF, with the
revision's 10 ps of hold uncertainty, between two registers of the top's
egress stage of bank 1), worst transition 77.9 ps against the revision's
90 ps, IR drop 0.63% on VDD and 0.37% on VSS, mutants 30 of 30 and 20 of
20, coverage 99.4% of lines and 98.5% of branches. Its levels check took
the partitions' runs on this build. As in the routing check run alone,
the routing check's first pass of strips marked 187 places (counted in
its strip reports) and its second 37, and the check passed.

rob_top's electrical, slack and clocks checks alone (``signoff run
signoff/rob_top.toml --only electrical,slack,clocks``, its own output
folder), on c27c409 with the pending rows of the two clock pins taken out:
electrical passes (13 of 13; worst transition 91.8 ps at SS on a data pin,
``_46458_/A``, clock buffer inputs 68.4 ps at TT) and slack passes (36 of
36). The run was made so that the top's clock fix had a sign-off reading before
a whole run; it is no whole run.

rob_top_eco's electrical, slack and clocks checks alone, the same way:
electrical passes against the revision's 90 ps (13 of 13; worst 77.9 ps at
SS on ``load_slew24916/A``, clock buffer inputs 68.4 ps at TT) and slack
passes (36 of 36) with the revision's 10 ps of hold uncertainty. The clocks
check of either run had not ended when this record was written.
