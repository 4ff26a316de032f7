Variscite-ROB plan
==================

Variscite-ROB restores per-bucket order between the recirculation stage of a
folded switch pipe and the traffic manager, in ASAP7 at 1.175 GHz (851 ps).
A first-pass packet takes a 12-bit tag from a per-bucket counter in the
tagger. Its final-pass descriptor comes back with that tag, and a reorder
bank releases the descriptors of each bucket in tag order, skipping a missing
tag after a programmed timeout. What is seen at the ports and registers is
specified in *Variscite-ROB interface*. Here we set out how the block is
built, where it stands on the die, and the sizes and margins that follow.

Design
------

Data flows west to east.

- Ingress (top). Four west lanes take final-pass descriptors over credit
  links into 16 queues, one for each west lane and bank, eight entries each.
  Credits are kept per queue, so a bank held by back-pressure fills only its
  own four queues and never blocks the others.
- Crossbar (top). Each bank has a round-robin arbiter over the four queues
  that hold work for it. The winner goes into the bank's crossbar register
  near the west edge, against credits for the bank's input buffer, and then
  through a bus stage in the channel beside the bank.
- Bank (partition, four copies). Each bank restores the order of the 1,024
  buckets of its lane. Expected tags are kept in SRAM, active windows in
  flops, and parked descriptors in slot SRAM. In-order descriptors cut
  through, the rest park until the gap fills or times out.
- Egress (top). A release passes a bus stage in the channel east of its bank
  and enters one buffer per east lane near the east edge, which returns
  credits to the bank and drives the enqueue port from flops.
- Tagger (partition). Four independent lanes hash a 128-bit flow key to one
  of 1,024 buckets and return the bucket's counter as the tag.
- Ring. A 32-bit register ring on ring_clk threads the top, the tagger and
  the four banks and reaches every register.

Levels and instances
~~~~~~~~~~~~~~~~~~~~

========== =================== =========================== =========
Level      Module              Instances                   Macros
========== =================== =========================== =========
top        ``rob_top``         1                           none
bank       ``rob_bank``        ``u_bank0`` to ``u_bank3``  10 each
tagger     ``rob_tagger``      ``u_tagger``                8
========== =================== =========================== =========

Each partition is hardened once, and the four banks share one layout. The
sizing parameter is ``WINDOWS``, the number of active windows in a bank. The
RTL accepts 16 to 64 in steps of 8, and we set it to 64, the value at which
the bank comes nearest its instance estimate. The first synthesis
(``runs/synth_first.rst``) gave these sizes.

================== ========== ================== =========== =====================
Level              Cells      Instance estimate  Registers   Area with macros (um2)
================== ========== ================== =========== =====================
bank, 48 windows   32,593     60,000             5,523       6,569.1
bank, 64 windows   41,661     60,000             6,607       8,251.2
tagger             15,789     25,000             3,431       4,487.2
top own            32,393     35,000             15,373      6,278.4
================== ========== ================== =========== =====================

Every level is below its estimate, because the window table, its match and
its pick need far less logic than the estimate assumed. We neither padded a
level nor cut its function.

Shared RTL stands behind wrappers: ``rob_sram_2p`` for every macro,
``rob_clock_gate`` (``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) for
every clock gate, and ``rob_sync`` (two flops) for every crossing bit and
reset synchronizer. ``rob_word_buffer`` and ``rob_ring_node`` are shared by
the levels.

Memories and word maps
----------------------

Every macro is the kit's register file ``fakeregfile_128x64``. It has 128
words of 64 bits, one read and one write port (both on clk here) and a bit
write mask. It measures 8.36 x 33.6 um, has every pin on its left edge in M4,
and obstructs M1 to M4. The kit ships no usable model and no GDS. We write
our own model, in which a read of a word at the edge that writes it returns X
in every bit of the word, and the memory starts as X. ``rob_sram_2p`` asserts
that no read and write of one word meet at one edge. LVS treats the macro as
a black box. Its Liberty view is a typical one only, so every figure that
rests on it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 34 30

   * - Memory
     - Level
     - Macros
     - Address
     - Word
   * - expected tags
     - bank
     - 2
     - macro ``bucket[9]``, word ``bucket[8:2]``, field ``bucket[1:0]``
     - four 16-bit fields, tag in bits ``field*16 +: 12``, bits 15:12 zero
   * - slots
     - bank
     - ``WINDOWS/8`` = 8
     - macro ``w/8``, word ``(w mod 8)*16 + (tag mod 16)``
     - 64-bit descriptor
   * - tag counters
     - tagger
     - 2 a lane, 8 in all
     - as the expected tags
     - four 12-bit counters in 16-bit fields

A slot's address depends only on its window and its tag, so it never moves
while the head advances. A drained slot needs no status store, since every
descriptor released from a window is ORDERED. With 64 windows the block holds
4 x (2 + 8) + 8 = 48 macros.

Valid flops. No memory is swept after reset. Each word of an expected-tag or
counter macro has a valid flop, cleared by reset (256 in a bank, 1,024 in the
tagger). A word whose flop is clear reads as zero in every field. The first
write to such a word writes all four fields, with zero in the fields that have
no new value, and sets the flop. Stale or random memory contents therefore
never show, after power-up or after a reset in mid-traffic.

Write buffer. Every write to an expected-tag or counter macro passes through a
``rob_word_buffer`` of three entries, one buffer per macro, which also holds
that macro's valid flops.

- Entries coalesce by word. A later write to a field replaces the pending
  value (input 0 wins if both inputs write one field at one edge, which the
  bank never does).
- An entry is issued to the macro only at an edge at which that macro does
  not read the same word, and the macro takes at most one write an edge.
- A read merges the pending fields of its word, so a lookup always sees the
  latest value.
- The buffer reports full when fewer than two entries are free.

The bank's buffers have two inputs (B2 and the drain's write-back), the
tagger's one. In the bank, writes into the buffers are staged one edge to
shorten B2's path, and the merge forwards the staged writes.

Bank pipeline
-------------

Edges are numbered as in the cut-through table of `Latency`_. A window holds
valid, bucket (10 bits), head (12), map (16), timer (16) and expired, about
56 flops, and all 64 are compared in parallel.

======= ============ ============================================================
Stage   Registered   Work
        at edge
======= ============ ============================================================
B0      5            Bank input register. Eight-entry input buffer with bypass,
                     so the input register is the B1 operand in cycle 5 when
                     the buffer is empty. One ``fp_credit`` pulse for each entry
                     that leaves.
B1      6            The expected-tag macro samples the read address. The
                     bucket is matched against every valid window, and the
                     hint (hit and window index) is registered. The operand
                     moves to B2.
B2      7            Decision by the rules in *Variscite-ROB interface*,
                     section Tag distance rules, against the state as it
                     stands at this edge. Park (slot write and map bit),
                     release into the output register, expected tag + 1 into
                     the write buffer, open or close windows.
Drain   pick + 1     Pick one ready window round-robin. Its slot macro samples
                     the read address, and head, map and timer update.
Output  pick + 2     The slot data enters the output register. The drain owns
                     the output register in the cycle after its pick.
======= ============ ============================================================

B2 corrects the B1 hint. If B2's own allocation at the edge that began this
cycle was for the same bucket, that window is used. A hinted window that is
no longer valid is ignored, and the expected tag (merged with the write
buffer) is used instead. The reference is the head plus one when the drain
advances that window in the same cycle. A window closes at the edge at which
its map is empty after both the drain's and B2's updates, and its head goes
into the write buffer as the bucket's expected tag at that edge. The next
free window is chosen a cycle ahead, so a window that closes can be allocated
again one cycle later.

B2 holds its operand, and B1 and B0 stall behind it, in these cases:

- It must release at once (LATE, AHEAD, DUPLICATE, or an in-order arrival
  with no window free while the drain owns the output) and the drain owns
  the output register or the bank holds no egress credit for it.
- It is 16 or more tags ahead of its window's head while the head slot is
  parked, taking the head as the drain leaves it at that edge. The drain
  releases the parked run and moves the head, and the operand is judged
  again. It parks once it falls inside the 16 slots, and leaves as AHEAD
  only against a head whose slot is empty.
- Its slot write would address the slot word that the drain reads at the same
  edge. This is the tag 16 above the drained one, and holding avoids a read
  of X and a map bit cleared and set at one edge.
- The write buffer is full.
- It needs a window for a gap and none is free. The forced timeout then starts
  (*Variscite-ROB interface*, section Timeout) and is checked again in every
  held cycle. An in-order arrival that finds no free window while the drain
  owns the output holds without forcing.

A held operand keeps two values that would otherwise go stale:

- Its merged expected tag stays in a register. B1 reads the macro every
  cycle, so after the first held cycle the macro output shows the next
  operand's word. The register is updated when a window of the same bucket
  closes and writes back its head. Without it a held arrival can be judged
  against the wrong word (case M1 of *Variscite-ROB design review*).
- Its last-allocation hint stays with it. Without it a held duplicate of a
  tag that has just opened a window misses the hint and opens a second
  window for its bucket (case M2).

The drain and B2 share the egress credits. The drain takes its credit at the
pick edge and has priority, so a B2 release at the same edge needs a second
credit. The drain releases a present slot only while neither expected-tag
write buffer is full, because the release may close a window and need an
entry for its write-back. Window timers stop while the bank holds no egress
credit.

Drain focus. When the operand in B2 is 16 or more tags ahead of its window's
head, the drain's round-robin pointer is loaded with that window, so the next
pick starts there. Without this a lagging window is served once in many
cycles and the in-order arrivals behind it hold B2 (see `Results`_). B1's
operand is left out, because its hinted head is known too late in the cycle.

Input credits. Every take from the input buffer returns exactly one credit.
The eight start-up credits go out one a cycle, and a take that meets one of
them is owed and sent after them. Before this fix a take merged with a
start-up pulse lost its credit.

Tagger pipeline
---------------

The four lanes are copies with no shared state.

======= ============ ============================================================
Stage   Registered   Work
        at edge
======= ============ ============================================================
T0      1            Request register (valid and key).
T1      2            Hash the key to a 10-bit bucket (an XOR tree of up to 128
                     inputs a bit). Macro ``bucket[9]`` samples the read
                     address ``bucket[8:2]``.
T2      3            Read data merged with the write buffer. The response
                     register takes the old counter, and the increment enters
                     the write buffer.
======= ============ ============================================================

A request in the next cycle to the same bucket reads its word at the edge
where the increment enters the buffer, so the merge in T2 already sees the new
value. Requests are never stalled, so the buffer must take one write every
cycle. At most one new word enters a cycle, and at most one entry (the word
read at that edge) is blocked, so with three entries one entry is always free
to issue when two are waiting. The buffer never reports full.

Top
---

- Ingress. Each west lane has an input register and four eight-entry queues
  (64-bit descriptor, 10-bit bucket, 12-bit tag). A queue's credit logic owes
  eight credits after reset and sends them once ``fp_link_up`` is high.
- Crossbar. Each bank's crossbar register drives a bus stage register in the
  channel west of the bank, which drives the bank's input pins. The bank's
  credit pulse passes a stage flop in the channel and then the arbiter's input
  register before it reaches the counter.
- Egress. Each bank's output drives a bus stage register in the channel east
  of the bank. Each east lane has a seven-entry store behind the head
  register, eight entries in all, and the release is written at the edge
  after the stage. ``enq_ready`` only pops the head. The egress credit pulse
  passes a stage flop in the channel on its way back to the bank.
- Ring. The top's node is hop 0. A last register on ring_clk drives
  ``ring_out``.
- Resets. ``rob_sync`` in each domain, then one register for each destination
  (the top's own logic, the tagger, each bank), placed at the partition edge.

The bus stages came from the first top placement, which missed by 408 ps on
buses of about 200 um that cross three banks with repeaters only in the
channels (``runs/place_first.rst``). They cost two cycles of cut-through
latency and two cycles of each bank credit loop (`Latency`_, `Credit
loops`_).

Wide registers (queue entries, buffer entries) are clock-gated by
``rob_clock_gate``.

Clocks, resets and modes
------------------------

========= =========== ========= ====================================
Clock     func        shift     Notes
========= =========== ========= ====================================
clk       0.851 ns    10 ns     data paths, every partition
ring_clk  10 ns       10 ns     ring nodes, asynchronous to clk
========= =========== ========= ====================================

- Modes are func (``scan_en`` = 0) and shift (``scan_en`` = 1). Setup
  uncertainty is 25 ps and hold uncertainty 5 ps in both.
- Setup and hold are timed at SS (0.63 V, 100 C) and hold also at FF, with 5%
  OCV on cells and nets. Power and static IR drop are taken at TT.
- ``rst_n`` and ``ring_rst_n`` are asynchronous. Each passes ``rob_sync`` in
  its own domain, then a register for each destination, then the register
  that each level puts on its pin. The top's own logic has the same depth, so
  every flop of a domain leaves reset at one edge in every level.
- Flops have a synchronous reset or none, because the kit's scan flops have
  no asynchronous reset.
- The only crossing between the clocks is the request and acknowledge
  handshake inside ``rob_ring_node``, through ``rob_sync`` with held data.
  The resets are the other asynchronous inputs.

Floorplan
---------

::

    +--------------------------------------------------------------------------+
    |                    north strip: north port buffers                       |
    | +-------------+    +--------+    +--------+    +--------+    +--------+    |
    | | u_tagger    |    |u_bank0 |    |u_bank1 |    |u_bank2 |    |u_bank3 |  e |
    | |             |    |       S|    |       S|    |       S|    |       S|  g |
    | | TT TT TT TT |    |E      S|    |E      S|    |E      S|    |E      S|  r |
    | +-------------+   x|  pins  |r  x|  pins  |r  x|  pins  |r  x|  pins  |r e |
    |  ingress: fp       |E      S|    |E      S|    |E      S|    |E      S|  s |
    |  input registers,  |       S|    |       S|    |       S|    |       S|  s |
    |  16 queues,        |        |    |        |    |        |    |        |    |
    |  4 arbiters        +--------+    +--------+    +--------+    +--------+    |
    |     south strip: clock root, resets, ring, scan, release wires           |
    +--------------------------------------------------------------------------+
     West ports beside the ingress, north ports over the tagger, east ports
     at the egress region, south ports along the bottom.
     T tag counter macro, E expected-tag macro, S four slot macros,
     x crossbar bus stage, r release bus stage.

The floorplan step derives every outline from the synthesized netlist and
prints it. The measured outlines, placements and die size stand in the layout
run records (``runs/place_first.rst`` and ``runs/route_first.rst`` for the
48-window bank). For the 64-window bank, see the run record.

Bank floorplan
~~~~~~~~~~~~~~

- The eight slot macros stand on the east edge in two stacks of four, below
  and above a 21.6 um pin band in the middle of the height. The column sets
  the bank's height (eight macro heights of 33.6 um plus the pin band,
  rounded up to the 2.16 um macro grid), and the width gives 58% utilization.
- The slot macros stand 0.27 um west of their grid position, so no M5 track
  runs over their 24 nm pins.
- The two expected-tag macros stand on the west edge on either side of the
  pin band, mirrored (MY) so that their pins face the lookup logic. The slot
  macros are not mirrored (R0), and their pins face the drain.
- Inputs enter on the west edge and releases leave on the east edge, both in
  the pin band. Clocks, resets, ring and scan leave on the south edge between
  the macro columns.

Tagger floorplan
~~~~~~~~~~~~~~~~

Each lane's two counter macros form a facing pair along the south edge, the
western one mirrored (MY), with 12.96 um between their pin edges. Pairs stand
side by side in lane order (lane 0 at the west), and each lane's logic and
pins stand above its pair. The macro row sets the width and the height gives
64% utilization.

Top floorplan
~~~~~~~~~~~~~

- The banks stand in a row and set the height, and the die is twice as wide as
  high. Channels between banks are 11.52 um, under the 12 um limit.
- Every die edge keeps a strip of the top's rows for the port buffers. The
  strip under the bank row is 16.2 um, because the ring hops, scan chains and
  release wires between bank pins run along it, and the other strips are
  5.4 um. The tagger stands below the north strip, not against the edge.
- The egress region east of bank 3 is as wide as its cells need at 50%
  utilization. The ingress keeps to the west column below the tagger.
- Each bank's crossbar stage is fenced in the channel west of the bank and
  its release stage in the channel east of it, level with the bank's pin
  band. Left free, the placer pulled them toward the arbiters and their buses
  crowded the south strip.
- Partition origins lie on a grid of 0.576 um in x and 0.192 um in y, so the
  reserved M6 tracks of a partition fall on the top's own tracks.

Every macro keeps a 1.08 um halo, and a 4.32 um strip beside its pin edge is
placed at no more than 50% density, so hold buffers and later fixes find free
sites next to the macro inputs.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 38 30

   * - Level
     - Edge
     - Layer
     - Ports
     - Pins
   * - top
     - west
     - M4
     - ``fp_*``, within the ingress's height
     - 373
   * - top
     - east
     - M4
     - ``enq_*``, within the banks' height
     - 272
   * - top
     - north
     - M5
     - ``tag_*``, over the tagger
     - 616
   * - top
     - south
     - M5
     - clocks, resets, ``scan_*``, ``ring_*`` (``clk`` in the middle)
     - 199
   * - bank
     - west
     - M4
     - ``fp_*``, in the pin band
     - 88
   * - bank
     - east
     - M4
     - ``enq_*``, in the pin band
     - 68
   * - bank
     - south
     - M5
     - clocks, resets, ``scan_*``, ``ring_*``
     - 91
   * - tagger
     - north
     - M5
     - ``tag_*``, each lane above its pair
     - 616
   * - tagger
     - east
     - M4
     - clocks, resets, ``scan_*``, ``ring_*``, above the macro row
     - 79

The densest edge is the tagger's north edge, with 616 pins.

Layers and reserved M6 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Partitions route on M2 to M6, the top on M2 to M7. Supplies keep to the same
  layers.
- In every partition, every third M6 track (track index 0, 3, 6 and so on
  from the first track at y = 0.016 um, so every 0.192 um) stays free of
  partition wires, supply wires included. These tracks carry the top's
  crossbar and egress buses and the chip's pipe buses. A partition's abstract
  view must leave them open, and close the partition's M6 supply wires on
  the free tracks between their pin pieces, which the top's wires must not
  touch (``make check-partition-wiring``).
- M6 is horizontal, so the buses to banks 1 to 3 and from banks 0 to 2 cross
  the banks on the reserved tracks (see `M6 track use`_).

Power grid
~~~~~~~~~~

One pattern of vertical supply straps serves both levels. The partitions' M5
straps and the top's M7 straps stand at one pitch (5.184 um) and one phase
(the VDD strap's centre 2.604 um from the die's origin, VSS half a pitch
east), so that a partition's current climbs from M5 through a VIA56 cut, a
short M6 piece and VIA67 cuts into the M7 strap of its net above, without
running along the 32 nm M6 wires. The pitch divides the top's bank pitch
(77.76 um, fifteen times) and is nine 0.576 um origin steps, and every
partition's origin in the top lies on a whole number of pitches. Over the
macros, which draw most of each partition's current, every strap becomes a
bundle of three, 0.864 um apart, in the partition's M5 and in the top's M7
alike. The grid script sets the pattern once for both levels, the flow stops
when a strap misses it, and the floorplan check requires a VIA67 cut on every
pin piece.

========== ============ ======================================================
Layer      Level        Use
========== ============ ======================================================
M1, M2     every level  rails along the rows
M5         every level  vertical straps, 0.12 um, on the supply pattern, in
                        bundles of three over the macros (kept 3 um from a
                        macro's pin edge), also joining the macros' M4
                        supply pins
M6         partitions   minimum-width wires on the free tracks only. VDD takes
                        the four free tracks of two track triples and VSS the
                        next four, and the set repeats every 28 triples
                        (5.376 um). The supply pins are the 0.544 um pieces
                        of these wires where they cross an M5 strap of their
                        net.
M6         top          horizontal straps outside the partitions, 0.288 um,
                        a pair every 5.4 um
M7         top          vertical straps, 0.544 um, on the supply pattern over
                        the whole die, and bundles over the partitions'
                        bundles, each running on to the nearest M8 row of its
                        net. Supply pins.
========== ============ ======================================================

A stock 0.288 um M6 strap would cover one or two reserved tracks, so the
partition wires are drawn at minimum width on the free tracks. Each crossing
of such a wire with an M5 strap of its net has one VIA56 cut, west of the
strap centre on the first free track of a triple and east of it on the
second, because cuts on neighbouring tracks break the V5 spacing. The top's
three VIA67 cuts on each pin piece are staggered by half a cut pitch for the
same reason one layer up. Sign-off feeds the top at points on the M7 straps
where the chip's M8 grid lands. We assume an M8 pitch of 21.6 um for each net
until the chip gives its own.

The static IR drop limit of 3% per rail is shared out because the drops of
the levels add: 2.0% (14 mV at 0.70 V) in each partition and 1.0% (7 mV) at
the top. Sign-off takes each macro at the power that its Liberty view gives
under the workload (6.46 mW for the register file, from a typical-only view)
plus the 3 mW that the limits add, so 9.46 mW a macro.

=============== ======== ========== ============ ============ ===============
Level           Share    Macros     Macro power  Level power  Supply current
=============== ======== ========== ============ ============ ===============
each bank       2.0%     10         94.5 mW      110.5 mW     158 mA
tagger          2.0%     8          75.7 mW      86.5 mW      124 mA
top             1.0%     none       none         551 mW       787 mA
=============== ======== ========== ============ ============ ===============

The level power is sign-off's on the workload run at TT, and the top's
includes its partitions. The macro figures rest on the typical-only macro
view, so the drop at other corners is not known beyond it.

Sign-off's run at a partition holds the partition's pin pieces ideal and
writes the current of every wire and via. Its run at the top takes each
partition as one instance with that level's power and places the current at
the middles of the partition's pin shapes, as the top's current file shows,
which spreads it evenly over the pieces. In the chip the current leaves at
the pieces as the partition's own run distributes it, mostly under the
macros. ``scripts/strap_drop.py`` reads a partition's own pin currents (the
VIA56 cuts under its pieces) as loads on the top's M7 straps, each strap fed
without loss at the M8 rows, and gives the worst drop for both placements.
The difference between the two is the margin that the split must hold: the
partition's own drop and the top's drop with the partition's own currents
must stay within 3% together, and the figures of ``runs/supply_pattern.rst``
show that they do.

Clock tree
~~~~~~~~~~

- The clk tree starts at the ``clk`` port in the middle of the south edge and
  drives each partition's clk pin and the top's own flop groups.
- Skew is at most 60 ps inside a partition and 120 ps across the hierarchy,
  measured by our own flat timing script.
- Macro clock pins hang on the register tree one level above the nearest
  leaf, not on a separate macro tree. The macros are then clocked about one
  buffer ahead of the flops around them, which eases the hold on their
  inputs.
- ring_clk has its own small tree from its port on the south edge.

Scan and test
-------------

Chains never mix clk and ring_clk, and no chain is longer than 1,000 flops.
Each level has its own chains, and the flow swaps flops and stitches chains
after the floorplan. At the top the chains are stitched again once the clock
tree stands, in the order of a walk through the tree, so that neighbours in a
chain share a leaf or a low branch. Stitched by location alone, neighbours
hung on branches that part near the root of a tree some 500 ps deep, and hold
repair gave 4,703 delay cells to the scan inputs.

======== ========== ============== ================== ============================
Level    Chains     clk, ring_clk  Top scan bits      Registers a clk chain
======== ========== ============== ================== ============================
top own  20         19, 1          19:0               about 810
bank     10 each    9, 1           29:20 to 59:50     about 730
tagger   6          5, 1           65:60              about 690
======== ========== ============== ================== ============================

The last column divides the registers after synthesis (`Levels and
instances`_, bank at 64 windows) over the clk chains. The tagger needs five
clk chains, because its registers would put about 1,140 flops on each of
three.

Our own short scripts cover what the sign-off command does not:

- a scan shift simulation through every chain,
- a four-state simulation in which no control output is unknown after reset,
- flat timing across the hierarchy, with skew,
- SLVT share (at most 35% of cells) and hold-cell area (under 7% of cell area)
  at each level,
- a floorplan check in CI of utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers, and signal and supply wires against
  the reserved tracks.

Bench runs
~~~~~~~~~~

The self-checking top-level testbench has these runs, each ending with a
pass or fail line.

======================= ====================================================
Run                     Covers
======================= ====================================================
``+test=workload``      every west lane one descriptor a cycle, spread evenly
                        over the banks, eight buckets for each west lane and
                        bank in turn, tags in order, ``enq_ready`` high.
                        Reports descriptors_per_kcycle, tag_latency_cycles
                        and cut_through_cycles
``+test=reorder``       the same load and buckets, with each bucket's tags in
                        blocks of 16 consecutive tags, each block shuffled by
                        three random swaps, so every tag is at most 15 from
                        its block's first. Reports
                        reorder_descriptors_per_kcycle. Then tags 1, 0, 3, 2
                        and so on, one bucket a bank (review case S4), and the
                        eight workloads of the table below, each for 2,000
                        cycles after 300 of warm-up
``+test=backpressure``  one lane held for 200 cycles, and a lane held for five
                        timeout periods with a gap pending
``+test=bank_hazards``  one bucket every cycle, write-back and cut-through on
                        one macro, park and drain on one window, slot-word
                        conflict, held operands (cases M1 and M2)
``+test=full_table``    every window open, forced timeout
``+test=tagger``        neighbouring buckets back to back, one bucket every
                        cycle, tag latency, four-state
``+test=core_reset``    core reset alone in mid-traffic, first cycle after
                        reset, stale memory after a second reset, link-up
``+test=ring_reset``    ring reset alone in mid-traffic, first ring access
                        after it
``+test=ring``          every node's registers, core reset across an open
                        access, two accesses back to back, ring latency, a
                        TIMEOUT write across core resets of 4 to 25 cycles
                        (the write is performed exactly when answered OK),
                        NODE_INFO reads of bank 0 and the tagger across core
                        resets of 40, 1 and 2 cycles (a read answered OK
                        before a long reset is answered OK after a short one)
``+test=statuses``      LATE, AHEAD and DUPLICATE, timeout skip, timer restart
``+test=random``        random mix of all traffic with random ``enq_ready``
``+test=window_reach``  tags 1 to 5, 0, 20, 6 to 19 and 21 to 45 of one bucket
                        back to back into each bank, and a load of disjoint
                        swaps up to 15 apart. Nothing may leave AHEAD or be
                        skipped
======================= ====================================================

Results
~~~~~~~

================================= =================== =========================== =====================
Figure                            Limit               Measured                    Run
================================= =================== =========================== =====================
descriptors_per_kcycle            at least 3,960      4,000                       ``+test=workload``
tag_latency_cycles                at most 8           2                           ``+test=workload``
cut_through_cycles                at most 10 (idle)   8 idle, 10 worst under load ``+test=workload``
reordered, lowest found          at least 3,960      2,111 (listed miss)       ``+test=reorder``
================================= =================== =========================== =====================

The requirement of four descriptors in and four out per cycle with the lanes
evenly loaded holds for in-order traffic. With tags reordered inside buckets
it is a listed miss. Every workload below loads every west lane with one
descriptor a cycle, rotating over the banks, with ``enq_ready`` high. No tag
is ever 16 or more ahead of the lowest one of its bucket not yet sent, and
every descriptor leaves ORDERED.

=============================================== ======================================== ==========
Figure                                          Buckets and reordering                   Measured
=============================================== ======================================== ==========
reorder_descriptors_per_kcycle                  eight a lane and bank, blocks of 16           3,574
                                                shuffled by three random swaps
(swapped pairs, S4)                             one a bank, tags 1, 0, 3, 2 and so on    at least
                                                                                             3,960
reorder_blocks64_per_kcycle                     one a lane and bank, blocks of 64 with        2,978
                                                32 disjoint swaps of 1 to 15 positions
reorder_all_swapped_per_kcycle                  one a lane and bank, blocks of 16 with        2,768
                                                8 disjoint swaps (every tag swapped)
reorder_all_swapped_4buckets_per_kcycle         four a lane and bank, the same blocks         2,869
reorder_half_swapped_4buckets_per_kcycle        four a lane and bank, blocks of 16 with       3,299
                                                4 disjoint swaps
reorder_random16_per_kcycle                     one a lane and bank, blocks of 16 in          2,780
                                                random order
reorder_random16_4buckets_per_kcycle            four a lane and bank, the same blocks         2,856
reorder_falling16_per_kcycle                    one a lane and bank, blocks of 16 in          2,111
                                                falling order (15, 14, ..., 0)
reorder_falling16_4buckets_per_kcycle           four a lane and bank, the same blocks         2,192
=============================================== ======================================== ==========

Reordered traffic is a listed miss, and the figures above hold for the
workloads in the table only. Other orders that keep every tag within 15 of
the lowest of its bucket not yet sent may go lower; the lowest found is
blocks of 16 in falling order (2,111 with one bucket a lane and bank, 2,192
with four), and no figure is derived that holds for every such order. Almost every
reordered descriptor goes through a window, so the drain carries almost every
release and falls behind on some windows. An arrival 16 or more tags ahead of
a window's head whose slot is parked then holds B2 until the drain has
released that run, and the arrivals behind it wait. In falling blocks the
first tag of each block (31, say) arrives while the head still stands on the
parked run 0 to 15 that the drain is releasing, so B2 holds once for each
block of each bucket. An arrival 1 to 15 tags ahead of the lowest tag of its
bucket that has not yet reached the bank is never released AHEAD, unless an
earlier tag of its bucket was released AHEAD and the reference still waits at
that tag. Drain focus, which points the drain at the window of an operand 16
or more tags ahead, raised the run from 3,088 to 3,574 (``runs/reorder.rst``). A longer
window reach (24 to 32 tags, so more slot memory for each window) would let
these arrivals park instead of waiting, and we leave it open.

Mutants
~~~~~~~

The bench kills every mutant of the top and all but one of the bank's. Five
survivors are left, none of which can be seen at the ports or in the
specified registers at the specified clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant
     - Level
     - Why it survives
   * - write-buffer issue pointer and entry match (tagger 0 and 98,
       bank 99)
     - bank, tagger
     - At most two of three entries are held at one edge, so a pending entry
       always issues and a new write always finds an entry. Reads merge
       pending fields. Only the order in which writes reach the memory
       changes, and that order is free.
   * - ring acknowledge hold inverted (tagger 97)
     - tagger
     - The core repeats the access. The tagger's registers are read-only, so
       only a later answer and a later sample of REQUESTS differ, and the
       interface fixes neither.
   * - ring node raising a new request before the handshake closed
       (tagger 24)
     - tagger
     - The core drops acknowledge within about 2.6 ns, and a new request
       reaches the node at least three ring cycles later, so the
       synchronized acknowledge is always low by then. It would show only
       with a core clock slower than about a third of ring_clk.

Protocol models
~~~~~~~~~~~~~~~

Ordering across the windows and the credit links is the main job of the
block, so it is model-checked in Murphi. ``make model`` runs four checks at
two threads in about 520 s, compilation included. It is not part of CI.

- ``model/messages.m`` follows descriptors through tagger, queues, windows
  and egress, with their credits, at two buckets, two lanes, queue and egress
  depth one, eight tags, two slots a window, three tags a bucket, one copied
  and one lost descriptor. It checks one window per bucket, parked
  descriptors in their bucket's window, credit conservation, order and
  deadlock.
- ``model/bank_pipeline.m`` steps B1, B2, the drain and the write buffer cycle
  by cycle at two buckets in one word, two slots a window, eight tags, a
  timeout of 2 and two input and two egress credits.

In both models B2 holds an arrival 16 or more tags (two in the models) ahead
of its window's head while the head slot is parked, as the RTL does. The
pipeline model tests the slot after the head instead when the drain moves
the head at the same edge. Both assert that no AHEAD release is made while the
next tag of its bucket is parked. With the hold taken out, this assertion
fails in ``messages.m`` and in the two-window pipeline check.

=================================== =========== ============ ========
Check                               Windows     States       Time
=================================== =========== ============ ========
``messages.m``                      1           2,917,731    68 s
``messages.m``                      2           4,513,880    189 s
``bank_pipeline.m``                 2           4,335,565    200 s
``bank_pipeline.m`` (one egress     1           1,803,574    27 s
credit)
=================================== =========== ============ ========

Every check ends with "No error found". The pipeline model first found two
counterexamples in the rules as written, a stale expected tag and a second
window for one bucket while B2 holds. Both are fixed and listed as M1 and M2
in *Variscite-ROB design review*. The model keeps B2's word current by
reading it again in every held cycle, while the RTL keeps the merged value in
a register. Both keep the value that B2 judges against current.

The models take these decisions where the rules left a choice:

- B2 sees the map after the drain's clear at the same edge.
- The drain has priority for the egress credit.
- The forced timeout is checked again in every held cycle.
- In the write buffer, a new write never joins an entry issued at the same
  edge, entries issue oldest first, and a word's valid flop is set when the
  word is issued.

The models leave out the following, so these parts rest on the bench.

- ``messages.m`` leaves out the bank pipeline, the write buffer, the input
  credits and timer values (a timeout may fire at any step in which it could),
  and has one bank.
- ``bank_pipeline.m`` leaves out the top, a second expected-tag word (so the
  write buffer never fills), the round-robin pointer, the counters, the ring
  and tag wrap. It uses a span of 2 slots in a tag space of 8, against 16 and
  4,096 on chip.
- B2's hold is checked for order, deadlock and draining, but not for its
  length. The pipeline model's drain picks freely and leaves out the drain
  focus, and ``messages.m`` moves a head only in a step of its own, so it has
  no case in which the head advances at the decision.
- The one-window pipeline check reaches the same states with and without the
  hold, because the drain takes the only egress credit first. Only the
  two-window check tells the two rules apart.
- No model property checks the reordered throughput (review case S4), the
  forced timeout's latency or the timer pause (R7).

ECO readiness
-------------

The next stepping raises hold uncertainty to 10 ps and cuts max transition on
data nets to 90 ps. The ECO may add or resize at most 3% of a level's
instances (about 1,250 in a bank, 470 in the tagger and 970 at the top, from
the cells after synthesis), and may move no existing cell more than two rows.
RTL, clock tree, macros, pins and grid stay frozen. The base layout prepares
for it:

- hold is repaired with a 15 ps margin at every repair stage, which covers
  the later 10 ps,
- slew is repaired with a 25% margin on data nets,
- the strips beside the macro pin edges leave free sites near the
  hold-critical macro inputs,
- hold repair may use the HB delay cells, which give more delay for their area
  than buffers,
- on the extracted wires, delay cells are taken off paths that miss setup
  where the hold slack through them stays 45 ps above the margin. Earlier
  stages pad paths, such as the top's output ports, whose hold comes out far
  ahead once the tree is routed.

The revision is a repair stage on each level's routed base database, in the
order bank, tagger, top, so that the top is repaired on the partitions' new
timing views. It reads the level's own constraints with the next stepping's
two rules after them (``eco/next_stepping.sdc``) and then:

- repairs slew with a 10% margin, setup by sizing alone, and hold with an
  8 ps margin, none of which may move a cell, rebuild logic or touch the
  clock tree,
- locks every cell that kept its master, so that legalization places only
  new and resized cells,
- removes the wires of every net on a new, resized or moved cell and routes
  them again.

Its own sign-off configuration (``signoff/rob_LEVEL_eco.toml``) keeps the
level's limits, adds a ``[frozen]`` table against the base database (logic,
clock tree, pins, pin order, outline, ports) and a goal of at most 3% of the
cells added or resized. ``make check-eco`` counts moves against the limit of
two rows, since the placer's displacement limit is in whole microns.

The base top also ends with a repair stage of this kind, under its own
constraints, for the last picoseconds of setup (``make fix-top``).

Derived sizes and margins
-------------------------

Latency
~~~~~~~

Edges count from the edge that samples the request at the top port (edge 1).

======= ============================================= ==========
Edge    Cut-through                                   Level
======= ============================================= ==========
1       fp input register                             top
2       queue entry                                   top
3       crossbar register                             top
4       bus stage in the channel                      top
5       bank input register                           bank
6       expected-tag read address, match register     bank
7       bank output register                          bank
8       bus stage in the channel                      top
9       egress head register, ``enq_valid`` at port   top
======= ============================================= ==========

======= ============================================= ==========
Edge    Tag                                           Level
======= ============================================= ==========
1       request register                              tagger
2       counter read address                          tagger
3       response register, increment into the buffer  tagger
======= ============================================= ==========

Against the limits in *Variscite-ROB interface*, section Latency, the
cut-through leaves 2 cycles and the tag 6 for registers that the chip may
add. An in-order arrival that parks because the drain owns the output
reaches the port at edge 11 at the earliest, which matches the worst case
seen under load (`Results`_).

Credit loops
~~~~~~~~~~~~

A link sustains one transfer a cycle when its credits cover its round trip.
Every credit pulse leaves a flop and is registered once more before the
counter that uses it. Between the top and a bank the pulse also passes a
stage flop in the channel.

.. list-table::
   :header-rows: 1
   :widths: 18 50 10 10 12

   * - Link
     - Round trip (cycle of the send decision is 0)
     - Cycles
     - Credits
     - Spare
   * - west queue
     - queue entry at edge 2, pop at edge 3, ``fp_credit`` in cycle 3. A
       sender that registers the pulse once and then counts sends again in
       cycle 5.
     - 5
     - 8
     - 3
   * - bank input buffer
     - crossbar register at edge 1, bus stage at edge 2, bank input register
       at edge 3, leaves the buffer at edge 4, ``fp_credit`` in cycle 4,
       stage flop at edge 5, arbiter's input register at edge 6, counter at
       edge 7.
     - 7
     - 8
     - 1
   * - egress buffer
     - bank output register at edge 1, bus stage at edge 2, egress at edge 3,
       taken at edge 4, ``enq_credit`` in cycle 4, stage flop at edge 5, bank
       input register at edge 6, counter at edge 7.
     - 7
     - 8
     - 1

The spare cycle allows one more register on a bank link without losing
throughput. Under the even workload each queue is served every fourth cycle
on average, and its eight entries absorb the round-robin's bursts.

Macro timing
~~~~~~~~~~~~

The macro has a typical view only. We add 10% to its figures for the SS
corner.

======================== ============ ==========
Macro figure             Typical view Used
======================== ============ ==========
clock to read data       218 ps       240 ps
setup on every input     50 ps        55 ps
hold on every input      50 ps        55 ps
======================== ============ ==========

====================================================== ======================
Path (851 ps less 25 ps uncertainty)                   Left for logic and wire
====================================================== ======================
flop to macro input                                    771 ps less clock to Q
macro read data to flop                                586 ps less setup
macro to macro: expected tag through B2 to slot write  531 ps
====================================================== ======================

The macro-to-macro path binds. With 5% OCV it leaves about 506 ps of nominal
delay, from which the skew between the two macros' clock pins also comes.
These figures are estimates, since they rest on the typical-only view.

Hold at macro inputs
~~~~~~~~~~~~~~~~~~~~

A macro has 144 timed inputs (two 7-bit addresses, two enables, 64 data and
64 mask bits), so a bank has 1,440 and the tagger 1,152. Each needs 55 ps of
hold, plus the uncertainty and the 15 ps repair margin. Plain ``BUFx2`` would
take about five cells an input, far over the 7% limit on hold-cell area in
the tagger, which has the most macro inputs for its logic. The HB delay cells
and the macro clocks one level ahead of the register leaves bring it under
the limit. The delay-cell area of each level is in *Variscite-ROB design
review* (R11) and rests on the typical-only view, so it is an estimate.

At the top most delay cells sit on scan shift paths, where the deep tree and
the derates separate neighbours in a chain (``runs/route_first.rst``). A chain
order that follows the clock leaves would remove most of them, and it is not
yet done.

M6 track use
~~~~~~~~~~~~

A crossbar bus needs 88 wires (87 forward, one credit back) and an egress bus
68. The buses cross the banks on the reserved tracks, one every 0.192 um of a
bank's height.

======== ================= ============= ======= =========================
Bank     Crossbar buses to Egress buses  Wires   Share at 216 um (1,125
                           from                  tracks)
======== ================= ============= ======= =========================
bank 0   1, 2, 3           none          264     23%
bank 1   2, 3              0             244     22%
bank 2   3                 0, 1          224     20%
bank 3   none              0, 1, 2       204     18%
======== ================= ============= ======= =========================

The 64-window bank is taller than 216 um (six slot macros), so its shares are
lower. The rest of the reserved tracks is left to the chip's pipe buses.

Outlines from cell area
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan step takes the synthesized cell area, with every flop counted
as a scan flop, adds the macro area and divides the sum by the level's
utilization target. That gives the core area, from which each outline
follows.

=========== ============ =================================================
Level       Utilization  Outline
=========== ============ =================================================
bank        58%          height from the slot column and pin band, width
                         from the core area
tagger      64%          width from the four macro pairs, height from the
                         core area
top         none         height from the bank row and the strips, width
                         twice the height
=========== ============ =================================================

Taps, clock tree, hold and timing repair add area after the floorplan, so
the outline also counts an allowance for them, as a share of the synthesized
cell area, and the routed partition lands near its target. We measured the
shares on the 64-window partitions sized without it, and the bank's again
on the build with the write buffer's entries in plain registers
(runs/rtl_check.rst):

=========== ============ ============ ============ ========== ===========
Level       Synthesized  Routed cells Taps (um2)   Growth     Allowance
            (um2)        (um2)
=========== ============ ============ ============ ========== ===========
bank        6,498.4      7,848.2      80.0         22.0%      22%
bank (new)  6,525.2      7,695.8      80.0         17.9%      18%
tagger      2,535.8      2,971.0      42.3         18.8%      19%
=========== ============ ============ ============ ========== ===========

The floorplan check holds the synthesized cells, the allowance and the
macros to the target within 0.5 points, and the cell-mix check holds the
routed partition to -1 and +6 points of it.

Port budgets
------------

Every path across a partition edge is timed in two halves. The partition's
own constraints say when its inputs arrive and when its outputs must leave,
and the top times its half against the partition's Liberty view. Both halves
count from the mean clock arrival at the registers, the same reference as the
top's port budgets, so the two halves add up to one clock period.

Every partition input goes straight into a register and every output leaves a
register, so each half of a crossing holds one launch or one capture and a
wire. The top's end of a crossing is one of its own registers or one of its
port buffers, and the budget follows from which one it is.

Bank crossings
~~~~~~~~~~~~~~

Descriptors reach a bank pin from the top's bus stage, and releases leave the
bank's output register for the release stage. The credit pulses in both
directions and the bank's reset register take the same budget. We give the
top 550 ps of the 851 ps cycle and the bank 301 ps, in both directions.

We set the split before the bus stages, when the crossbar and egress registers
drove the bank pins over up to about 350 um at the top. The estimates below
are for that case, at the slow corner from the cells and the platform's M6
wire values (11.9 ohm/um and 0.176 fF/um, about 130 ps for 350 um with three
repeaters). Setup uncertainty (25 ps) counts on the capturing side, and the
used time includes the 5% derate. With the stages in the channel beside the
bank the top's wire is now short, and we kept the split.

.. list-table::
   :header-rows: 1
   :widths: 14 8 46 10 10 12

   * - Direction
     - Side
     - What the side holds
     - Used (ps)
     - Budget (ps)
     - Left (ps)
   * - into a bank
     - top
     - clock to output with the inverter behind QN (95), 350 um of wire (130)
     - 236
     - 550
     - 314
   * - into a bank
     - bank
     - port buffer and wire (40), setup (25), uncertainty (25)
     - 95
     - 301
     - 206
   * - out of a bank
     - bank
     - clock to output with the inverter behind QN (95), port buffer and wire
       (40)
     - 142
     - 301
     - 159
   * - out of a bank
     - top
     - 350 um of wire (130), setup (25), uncertainty (25)
     - 189
     - 550
     - 361

The top keeps the larger share, because its wires run through channels and
over the banks and because up to 120 ps of clock skew is allowed across the
hierarchy.

Tagger and scan ports
~~~~~~~~~~~~~~~~~~~~~

The tagger's request and response pins connect through the north strip to the
top's ports. The top keeps 100 ps between a port and a partition pin for its
port buffer and a wire of up to about 60 um.

- A request reaches the top's port at 340 ps, so it reaches the tagger pin at
  440 ps.
- A response must be at the top's port at 385 ps, so it must leave the tagger
  pin by 285 ps (output delay 566 ps).

The tagger's response register also feeds its own write buffer, and layout
must split that net to keep the output path inside 285 ps.

The scan ports of the partitions are wired straight to the top's scan ports.
The architecture times scan data in shift mode only, where the top's scan
ports get 5 ns outside the block. In functional mode they keep a bound of one
whole period with nothing outside, because the tagger's chain ends lie
270 um from the top's south edge (``runs/layout_final.rst``). The partitions
keep 525 ps in functional mode and 5.1 ns in shift mode.

Ring and hold
~~~~~~~~~~~~~

The ring runs at 10 ns on ring_clk and every node is one register stage, so
two neighbouring nodes share the cycle. The top keeps 200 ps for the wire
between them. A partition's ring outputs must leave by 4.9 ns and its ring
inputs arrive at 5.1 ns, which gives input and output delays of 5.1 ns. The
ring reset register of each partition takes the same input budget.

Every partition input and output has a minimum delay of 0 ps, so each
partition meets hold at its own pins without counting on the top's launch
delay. This costs a few hold buffers at the partition inputs and leaves the
top free to place its registers close to the partition edge.

Summary
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 34 24 15 15

   * - Partition
     - Pins
     - Top's end
     - Input delay (ps)
     - Output delay (ps)
   * - rob_bank
     - ``fp_valid``, ``fp_desc``, ``fp_bucket``, ``fp_tag``
     - crossbar bus stage
     - 550
     -
   * - rob_bank
     - ``enq_credit``, ``rst_n``
     - egress credit stage, reset register
     - 550
     -
   * - rob_bank
     - ``enq_valid``, ``enq_desc``, ``enq_status``, ``fp_credit``
     - release bus stage, input credit stage
     -
     - 550
   * - rob_tagger
     - ``tag_req_valid``, ``tag_req_key``
     - port buffer
     - 440
     -
   * - rob_tagger
     - ``tag_rsp_valid``, ``tag_rsp_bucket``, ``tag_rsp_tag``
     - port buffer
     -
     - 566
   * - rob_tagger
     - ``rst_n``
     - reset register
     - 550
     -
   * - both
     - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``,
       ``ring_out_valid``, ``ring_out_data``
     - ring node, ring reset register
     - 5,100
     - 5,100
   * - both
     - ``scan_in``, ``scan_out`` of the clk chains
     - port buffer
     - 525 (func), 5,100 (shift)
     - 525 (func), 5,100 (shift)
   * - both
     - ``scan_in``, ``scan_out`` of the ring_clk chain
     - port buffer
     - 5,100
     - 5,100

RTL freeze
----------

The RTL is frozen at commit 1835037, after the first whole sign-off runs of
every level. From there on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.
