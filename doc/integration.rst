Variscite-ROB integration notes
===============================

The block is delivered as the top ``rob_top`` with its two hardened
partitions, in two revisions. The base revision meets the current
stepping's rules. The ECO revision also meets the next stepping's rules
(hold uncertainty 10 ps, max transition 90 ps on data nets), with RTL, clock
trees, macros, pins and power grid unchanged.

Hand-off views
--------------

``make handoff`` writes the base views and ``make handoff-eco`` the ECO
views, each level in its own folder of ``build/handoff/REVISION/``.

================== ==================================================================
View               Contents
================== ==================================================================
``.gds``           routed layout, the partitions' GDS merged into the top's
``.lef``           abstract. A partition's keeps every third M6 track open for the
                   top and closes its M6 supply wires but for the pin pieces;
                   the top's closes every layer it uses but for its pins
``.ss.lib``        timing view at SS, FF and TT, each written in a session with
``.ff.lib``        its corner alone, from the functional SDC without port drivers
``.tt.lib``
``.v``             netlist of the routed layout, with scan cells and chains
``.spef``          extraction of the routed layout
``.func.sdc``      constraints of each mode, standing alone (below), resolved at
``.shift.sdc``     SS. The ECO revision's files end with the next stepping's two
                   rules
``.MODE.ss.sdc``   the same resolved at SS, FF and TT, one file for each corner
``.MODE.ff.sdc``
``.MODE.tt.sdc``
================== ==================================================================

The project's own constraints count each port budget from the register
whose clock arrival is nearest the mean clock arrival of the level, which a
helper of the sign-off set-up finds when the file is read. The hand-off SDC
names that register instead: ``flow/handoff_sdc.tcl`` reads the project's
SDC on the level's final layout, in the timer and extraction that sign-off
uses and one corner at a time, and writes each reference out as
``-reference_pin`` of that register's clock pin, with the mean and the
register in the file's header. The register differs from corner to corner,
so each corner has a file; ``rob_LEVEL.MODE.sdc`` is the SS one. Such a
file sources nothing. ``make check-handoff-sdc`` (``check-handoff-sdc-eco``)
reads each one in a session that refuses ``source`` and requires every
port's worst setup and hold slack to be within 0.01 ps of the project's
constraints, and ``make check-handoff-sdc-refuses`` shows it failing on the
project's own file, on budgets counted from the clock edge and on a
reference register that the layout lacks.

The top's views are written on the partitions' views of the same revision,
so a chip that times the top by its Liberty view times paths inside the
partitions only through their models. Flat timing (``make flat-timing``,
``REVISION=eco`` for the revision) reads every level's netlist and
extraction together.

Release rate on reordered traffic
---------------------------------

The requirement of four descriptors in and four out per cycle holds for
in-order traffic. With tags reordered inside buckets the block does not hold
it, and this is a listed miss. On the bench's reordered workloads, every west
lane sending one descriptor a cycle spread over the banks and no tag 16 or
more ahead of the lowest of its bucket not yet sent, the block releases
between 2,111 descriptors a 1,000 cycles (one bucket for each west lane and
bank, blocks of 16 in falling order) and 3,574 (eight buckets for each west
lane and bank, blocks of 16 shuffled by three random swaps), against 4,000
for in-order traffic. The plan, section Results, lists each workload. These
figures hold for the measured workloads only: other orders within the same
reach may go lower, and no figure is derived that holds for every such order.
Swapped pairs (tags 1, 0, 3, 2 and so on) keep full rate.

Almost every reordered descriptor passes through a window, and the drain
falls behind on some windows. An arrival 16 or more tags ahead of a window's
head whose slot is parked waits until the drain has released that run, and
is then judged again. Falling blocks meet this once for each block of each
bucket. An arrival 1 to 15 tags ahead of the lowest tag of its bucket that has
not yet reached the bank is never released AHEAD, unless an earlier tag of its
bucket was released AHEAD and the reference still waits at that tag. A
traffic manager should plan for about 53% of full rate (the lowest found) while
most of a pipe's traffic is reordered, and possibly less on orders that were
not measured, and for full rate on in-order traffic.

Supply feed points
------------------

The top's supply pins are its vertical M7 straps, 0.544 um wide. VDD straps
stand every 5.184 um with their centres 2.604 um from the die's origin, and
VSS straps half a pitch east. Over the partitions' macros each strap is a
bundle of three, 0.864 um apart. Sign-off feeds the top at points on these
straps where the chip's M8 straps cross them, taken at a pitch of 21.6 um for
each net with VSS half a pitch above VDD, and ``signoff/rob_top.power.toml``
lists the 2,180 points of each net. The chip's M8 grid must land on every
strap at least this often. When the chip gives its own grid, the pitch and
first rows in ``flow/grid.tcl`` change, the top is laid out again (its M7
bundles run to the nearest M8 row), ``make power-sources`` writes the list
again, and the top's IR drop is judged anew.

The IR figures count each partition's current as sign-off places it, spread
evenly over the partition's pin pieces. With the partitions' own pin
currents the top's straps drop more over the macros (up to 1.42%,
``runs/supply_pattern.rst``), which the partitions' lower own drops make up
within the 3% of each rail.

The revision
------------

The ECO scripts are ``flow/eco.tcl`` with ``eco/next_stepping.sdc``, run on
each level's routed base database (``make eco``). Each level has its own
sign-off configuration, ``signoff/rob_LEVEL_eco.toml``, with the level's
limits, a ``[frozen]`` table against the base database and a goal on the
share of cells changed. ``make check-eco`` holds each level to the limits on
changed and moved cells.

What the stage changes, at every level: slew first, then setup by sizing
alone with each cell kept on its footprint, then hold by delay cells under
the next stepping's 10 ps of hold uncertainty; at the top, the cells of
paths still under 30 ps then take the next faster threshold voltage one at a
time, a swap kept only where its path gains and hold keeps its margin. No
cell is removed or moved, and clock trees, macros, pins and the grid stay.
The changed cells are locked around legalization, only their nets are
routed again, and the stage writes a new GDS. Each revision's sign-off run
proves the revised netlist equal to the frozen RTL (its equiv check, with
``scan_en`` at 0 and the scan outputs left out, since the chains are
stitched in layout), and its frozen check compares the revision with the
base database.

Clock, reset and port budgets
-----------------------------

The top's clock pins are ``clk`` (851 ps) and ``ring_clk`` (10 ns); each
drives its own tree, and the partitions' trees hang below the top's. The
insertion delays (flow timing of the routed base layouts, each level alone;
minimum, mean and maximum over its registers) are:

================ ======================= =======================
Pin              SS (ps)                 FF (ps)
================ ======================= =======================
top ``clk``      615.1 / 628.8 / 654.4   343.7 / 352.9 / 370.0
top ``ring_clk`` 371.3 / 375.1 / 388.2   217.8 / 224.0 / 226.2
bank ``clk``     303.7 / 317.9 / 333.0   164.0 / 178.8 / 198.4
tagger ``clk``   189.7 / 195.7 / 213.1   107.1 / 112.0 / 127.9
================ ======================= =======================

Across the hierarchy (flat timing, every register of every level) ``clk``
arrives between 574.4 and 654.4 ps at SS and between 333.4 and 386.1 ps at
FF. The revision changes none of these by more than 0.1 ps. The resets
``rst_n`` and ``ring_rst_n`` are asynchronous at the top's pins; each is
synchronized to its clock inside the top and reaches every partition from a
register of its own, timed there as a synchronous input with the budget
below.

Every port budget counts from the mean clock arrival at the level's own
registers (the sign-off command's rule), with a minimum of 0. The
partitions' budgets, taken from the top's budgets and its wires, are:

====================== ==================== ====================
Port                   Input max (ns)       Output max (ns)
====================== ==================== ====================
bank ``fp_*``          0.550                0.550
bank ``enq_*``         0.550                0.550
bank ``rst_n``         0.550                -
tagger ``tag_req_*``   0.440                -
tagger ``tag_rsp_*``   -                    0.566
tagger ``rst_n``       0.550                -
``ring_*``, both       5.1                  5.1
``scan_*``, both       0.525 (func), 5.1    0.525 (func), 5.1
====================== ==================== ====================

The top's own budgets are those of ``constraints/rob_top.func.sdc``:
``fp_*`` inputs 465 ps and outputs 426 ps, ``enq_ready`` 340 ps and the
``enq_*`` outputs 551 ps, ``tag_req_*`` 340 ps and ``tag_rsp_*`` 466 ps,
ring ports 5 ns.

Remaining margins
-----------------

The sign-off margins of every level of both revisions, setup and hold in
each mode at SS and FF, transitions, port-register skew, IR drop on each
rail against its share, utilization and power, are in ``doc/margins.rst``,
written by ``scripts/signoff_margins.py`` from the whole sign-off runs on
the build of commit c27c409 (``runs/clock_slew.rst``). The thinnest are the
top's: setup +18.3 ps at SS from ``fp_bucket[19]`` and hold +12.8 ps at FF
from ``enq_ready[0]`` in the base revision, and in the revision setup
+22.3 ps from ``fp_desc[156]`` and hold +11.6 ps at FF between two
registers of the top's egress stage of bank 1, with its 10 ps of hold
uncertainty. On an earlier build, sign-off read the ``fp_*`` input paths 6
to 10 ps worse than the layout's repair stage, whose ports' reference it
takes, as sign-off does, on extracted clock arrivals
(``runs/flat_port_timing.rst``); a chip that moves the port budgets by more
than a few picoseconds should expect to repair them.

The figures that the sign-off command does not judge come from the project's
own checks on the same build:

==================================== ================== ==================
Figure (limit)                       Base               Revision
==================================== ================== ==================
Flat setup at SS (0)                 +12.6 ps           +12.3 ps
Flat hold at SS (0)                  +33.5 ps           +28.5 ps
Flat hold at FF (0)                  +7.9 ps            +2.8 ps
Skew across the hierarchy, SS (120)  78.2 ps            78.2 ps
Skew across the hierarchy, FF        73.5 ps            73.5 ps
Skew inside the bank, SS (60)        43.3 ps            43.3 ps
Skew inside the tagger, SS (60)      35.2 ps            35.3 ps
SLVT share, bank/tagger/top (35%)    17.4/3.0/14.6%     17.4/3.0/14.7%
Hold-buffer area (7%)                2.11/5.76/4.10%    2.13/6.11/4.14%
Cells added or resized (3%)          -                  0.14/0.87/0.48%
Furthest move (two rows)             -                  1.6 rows (top)
==================================== ================== ==================

Flat timing (``make flat-timing``, ``REVISION=eco`` for the revision) reads
every level's netlist and extraction together, and fails on negative setup
or hold as on skew. Its thinnest ends on the build of c27c409 are setup at
SS inside a bank, from the drain arbiter to a slot memory's read address
(+12.6 ps, +12.3 ps in the revision), and hold at FF on the
``tag_rsp_bucket[5]`` output (+7.9 ps, +2.8 ps in the revision). The top's
own timing reads the ``tag_rsp_*`` outputs' setup about 35 ps better than
flat timing, because its
reference register shares that much clock path with the tagger's clock pin,
so the base repair takes hold cells off them by that allowance
(``runs/rtl_check.rst``). A flat port slack depends on which register
near the mean becomes the reference, through the clock pessimism that it
shares with the launching register: two layouts a few cells apart moved
``enq_valid[3]`` by 38 ps so. A chip that times the block flat should take
the port budgets from the mean arrival, as the specification states them,
and expect its own figures on these outputs to differ by that much.
