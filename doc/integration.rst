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

=============== ==================================================================
View            Contents
=============== ==================================================================
``.gds``        routed layout, the partitions' GDS merged into the top's
``.lef``        abstract. A partition's keeps every third M6 track open for the
                top and closes its M6 supply wires but for the pin pieces;
                the top's closes every layer it uses but for its pins
``.ss.lib``     timing view at SS, FF and TT, each written in a session with
``.ff.lib``     its corner alone, from the functional SDC without port drivers
``.tt.lib``
``.v``          netlist of the routed layout, with scan cells and chains
``.spef``       extraction of the routed layout
``.func.sdc``   constraints of each mode. The ECO revision's files end with the
``.shift.sdc``  next stepping's two rules
=============== ==================================================================

The top's views are written on the partitions' views of the same revision,
so a chip that times the top by its Liberty view times paths inside the
partitions only through their models. Flat timing (``make flat-timing``,
``REVISION=eco`` for the revision) reads every level's netlist and
extraction together.

Release rate on reordered traffic
---------------------------------

The specification sets no rate for traffic reordered inside buckets, and the
block does not hold full rate on it. On the bench's reorder run (tags swapped
inside buckets, up to 15 apart, on all four lanes at full load) it releases
3,574 descriptors a 1,000 cycles against 4,000 for in-order traffic. Almost
every reordered descriptor passes through a window, the drain falls behind on
some windows, and arrivals 16 or more tags ahead of a lagging window's head
wait for it. A traffic manager should plan for about 89% of full rate while
most of a pipe's traffic is reordered, and for full rate on in-order traffic.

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

Remaining margins
-----------------

Figures from the flow's timing of the routed layouts and from flat timing
across the hierarchy (records ``runs/fix_top.rst`` and
``runs/eco_revision.rst``).

==================================== ============ ============ ============
Figure                               rob_bank     rob_tagger   rob_top
==================================== ============ ============ ============
Base: setup at SS (ps)               +12.7        +20.6        +13.8
Base: hold at FF (ps)                +17.5        +17.5        +15.3
ECO: setup at SS (ps)                +11.6        +20.7        +15.0
ECO: hold at FF, 10 ps (ps)          +12.5        +12.5        +11.2
ECO: cells added or resized          22, 0.03%    26, 0.12%    13, 0.02%
ECO: furthest move (rows)            0            0            1.2
==================================== ============ ============ ============

Flat timing across the hierarchy gives setup +7.1 ps at SS and hold
+15.3 ps at FF in the base revision, and +12.8 ps and +11.2 ps in the ECO
revision. The sign-off command's own slack figures are in the run records.
