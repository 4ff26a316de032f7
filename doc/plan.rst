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
  near the west edge, against credits for the bank's input buffer.
- Bank (partition, four copies). Each bank restores the order of the 1,024
  buckets of its lane. Expected tags are kept in SRAM, active windows in
  flops, and parked descriptors in slot SRAM. In-order descriptors cut
  through, the rest park until the gap fills or times out.
- Egress (top). One buffer per east lane near the east edge returns credits
  to its bank and drives the enqueue port from flops.
- Tagger (partition). Four independent lanes hash a 128-bit flow key to one
  of 1,024 buckets and return the bucket's counter as the tag.
- Ring. A 32-bit register ring on ring_clk threads the top, the tagger and
  the four banks and reaches every register.

Levels and instances
~~~~~~~~~~~~~~~~~~~~

========== =================== ================= ====== ===================
Level      Module              Instances         Macros Instance estimate
========== =================== ================= ====== ===================
top        ``rob_top``         1                 none   35,000 own cells
bank       ``rob_bank``        ``u_bank0`` to    8 each 60,000 each
                               ``u_bank3``
tagger     ``rob_tagger``      ``u_tagger``      8      25,000
========== =================== ================= ====== ===================

Each partition is hardened once, and the four banks share one layout. The
sizing parameter is ``WINDOWS``, the number of active windows in a bank. It is
48, and the RTL accepts 16 to 64 in steps of 8. The floorplan below is drawn
for 48. At 64 the bank needs eight slot macros, whose column (285 um) no
longer fits the bank's height, so another value needs a new floorplan.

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
and obstructs M1 to M4. The kit ships no usable
model and no GDS. We write our own model, in which a read of a word at the
edge that writes it returns X in every bit of the word, and the memory starts
as X. ``rob_sram_2p`` asserts that no read and write of one word meet at one
edge. LVS treats the macro as a black box. Its Liberty view is a typical one
only, so every figure that rests on it is an estimate.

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
     - ``WINDOWS/8`` = 6
     - macro ``w/8``, word ``(w mod 8)*16 + (tag mod 16)``
     - 64-bit descriptor
   * - tag counters
     - tagger
     - 2 a lane, 8 in all
     - as the expected tags
     - four 12-bit counters in 16-bit fields

A slot's address depends only on its window and its tag, so it never moves
while the head advances. A drained slot needs no status store, since every
descriptor released from a window is ORDERED. With 48 windows the block holds
4 x (2 + 6) + 8 = 40 macros.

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
tagger's one.

Bank pipeline
-------------

Edges are numbered as in the cut-through table of `Latency`_. A window holds
valid, bucket (10 bits), head (12), map (16), timer (16) and expired, about
56 flops, and all 48 are compared in parallel.

======= ============ ============================================================
Stage   Registered   Work
        at edge
======= ============ ============================================================
B0      4            Bank input register. Eight-entry input buffer with bypass,
                     so the input register is the B1 operand in cycle 4 when
                     the buffer is empty. One ``fp_credit`` pulse for each entry
                     that leaves.
B1      5            The expected-tag macro samples the read address. The
                     bucket is matched against every valid window, and the
                     hint (hit and window index) is registered. The operand
                     moves to B2.
B2      6            Decision by the rules in *Variscite-ROB interface*,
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
into the write buffer as the bucket's expected tag at that edge.

B2 holds its operand, and B1 and B0 stall behind it, in these cases:

- It must release at once (LATE, AHEAD, DUPLICATE, or an in-order arrival
  with no window free while the drain owns the output) and the drain owns
  the output register or the bank holds no egress credit.
- Its slot write would address the slot word that the drain reads at the same
  edge. This is the tag 16 above the drained one, and holding avoids a read
  of X and a map bit cleared and set at one edge.
- The write buffer is full.
- It needs a window and none is free. The forced timeout has then started
  (*Variscite-ROB interface*, section Timeout).

The drain releases only with an egress credit and while the write buffer is
not full, because a release may close a window and write back its head.
Window timers stop while the bank holds no egress credit.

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
- Crossbar. Each bank's arbiter registers the bank's credit pulse once at the
  partition edge before it reaches the counter, because the pulse crosses a
  long wire.
- Egress. Each east lane has a seven-entry store behind the head register,
  eight entries in all. The bank's release is written at the next edge, and
  ``enq_ready`` only pops the head.
- Ring. The top's node is hop 0. A last register on ring_clk drives
  ``ring_out``.
- Resets. ``rob_sync`` in each domain, then one register for each destination
  (the top's own logic, the tagger, each bank), placed at the partition edge.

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

This first floorplan rests on the instance estimates. Its outlines are
redone from the first synthesis (`Outlines from cell area`_).

::

    +-----------------------------------------------------------------------+
    |                    north strip: north port buffers                    |
    | +------------------+  +--------+  +--------+  +--------+  +--------+  |
    | | u_tagger         |  |u_bank0 |  |u_bank1 |  |u_bank2 |  |u_bank3 |  |
    | | 4 lanes of logic |  |       S|  |       S|  |       S|  |       S|e |
    | | TT TT TT TT      |  |       S|  |       S|  |       S|  |       S|g |
    | +------------------+  |E      S|  |E      S|  |E      S|  |E      S|r |
    |  ingress: fp input    |E      S|  |E      S|  |E      S|  |E      S|e |
    |  registers, 16        |       S|  |       S|  |       S|  |       S|s |
    |  queues, 4 arbiters,  |       S|  |       S|  |       S|  |       S|s |
    |  crossbar registers   |        |  |        |  |        |  |        |  |
    |                       +--------+  +--------+  +--------+  +--------+  |
    |           south strip: clock root, resets, ring, scan                 |
    +-----------------------------------------------------------------------+
     West ports beside the ingress, north ports over the tagger, east ports
     at the egress region, south ports along the bottom.
     T tag counter macro, E expected-tag macro, S slot macro.

Outlines and placements
~~~~~~~~~~~~~~~~~~~~~~~

Coordinates are lower-left corners in the top's frame, in um.

========== ============ ============ =====================
Instance   x            y            Size
========== ============ ============ =====================
die        0            0            457.920 x 228.960
u_tagger   5.184        155.520      112.320 x 69.120
u_bank0    127.872      8.640        62.208 x 216.000
u_bank1    200.448      8.640        62.208 x 216.000
u_bank2    273.024      8.640        62.208 x 216.000
u_bank3    345.600      8.640        62.208 x 216.000
========== ============ ============ =====================

- The die is a 2:1 rectangle. Its height is the banks' height plus the
  south and north strips.
- Channels between partitions are 10.368 um, under the 12 um limit. The top
  buffers the crossing buses there.
- Every die edge keeps a strip of the top's rows for the port buffers. The
  strips are 5.184 um on the west, 4.320 um on the north and 8.640 um on the
  south (clock root, reset synchronizers, ring and scan ports). On the east the egress region
  (50.1 um from bank 3 to the edge) holds the egress buffers beside the port
  buffers. The tagger stands below the north strip, not against the edge.
- Partition origins lie on a grid of 1.728 um in x and 8.640 um in y. In x
  that is the common multiple of the site width (0.054) and the track pitches
  of M1 to M7 (0.036, 0.048, 0.064). In y it is the common multiple of a row
  pair (0.54, whose rails alternate VDD and VSS) and the reserved M6 track
  period (0.192), so rows, rails and reserved tracks of a partition line up
  with the top's.

Macros in a bank (bank frame, um):

================ ============= ============== ========================= ===========
Macros           x             y              Orientation               Pins face
================ ============= ============== ========================= ===========
expected tag 0,1 1.08          72.36, 108.00  mirrored (MY)             east
slot 0 to 5      52.848        1.08 + 35.64 i not mirrored (R0)         west
================ ============= ============== ========================= ===========

- The two expected-tag macros stand on the west edge, centred in height,
  beside the lookup stage.
- The slot macros stand in one column on the east edge beside the drain. The
  column sets the bank's height. Six macros at a 35.64 um pitch need 213.96
  um, which we round up to the y grid.
- Every macro keeps 1 um of keep-out on three sides and 2 um on its pin side.

In the tagger the eight macros stand in a row along the south edge
at y = 1.08, in facing pairs, one pair a lane (lane 0 at the west). In each
pair the western macro is mirrored (MY) and the eastern one is not, so their
pins face each other across a 4.32 um gap. Pairs are 28.08 um apart, and each
lane's logic stands above its pair.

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
     - ``enq_*``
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
     - ``fp_*``, above and below the expected-tag macros
     - 88
   * - bank
     - east
     - M6, free tracks
     - ``enq_*``
     - 68
   * - bank
     - south
     - M5
     - clocks, resets, ``scan_*``, ``ring_*``
     - 91
   * - tagger
     - north
     - M5
     - ``tag_*``
     - 616
   * - tagger
     - east
     - M4
     - clocks, resets, ``scan_*``, ``ring_*``, above the macro row
     - 79

The bank's east pins are on M6 because the slot column covers the east edge
on M1 to M4. The densest edge is the tagger's north edge, with 616 pins on
2,340 M5 tracks.

Layers and reserved M6 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Partitions route on M1 to M6, the top on M1 to M7. Supplies keep to the same
  layers.
- In every partition, every third M6 track (track index 0, 3, 6 and so on
  from the first track at y = 0.016 um, so every 0.192 um) stays free of
  partition wires, supply wires included. These tracks carry the top's
  crossbar and egress buses and the chip's pipe buses. A partition's abstract
  view must leave them open.
- M6 is horizontal, so the buses to banks 1 to 3 and from banks 0 to 2 cross
  the banks on the reserved tracks (see `M6 track use`_).

Power grid
~~~~~~~~~~

========== ============ ======================================================
Layer      Level        Use
========== ============ ======================================================
M1, M2     every level  rails along the rows
M5         every level  vertical straps, 0.12 um, each net every 4.32 um,
                        also crossing the macros' M4 supply bars
M6         partitions   horizontal bands of 32 nm wires on the free tracks
                        only, two wires for each three tracks. A band spans four
                        track triples (eight wires, 0.768 um). One VDD and one
                        VSS band every 8.64 um. Supply pins.
M6         top          horizontal straps outside the partitions
M7         top          vertical straps over the whole die, 0.544 um, each net
                        every 10.752 um. Supply pins.
========== ============ ======================================================

A stock 0.288 um M6 strap would cover one or two reserved tracks, so the
partition straps are built from minimum-width wires. A band of eight such
wires has about the metal of one stock strap. Each partition is fed through
its M6 supply pins by the top's M7 straps. Sign-off feeds the top at points
on the M7 straps where the chip's M8 grid lands. We assume an M8 pitch of
21.6 um until the chip gives its own.

The static IR drop limit of 3% per rail is shared out because the drops of
the levels add.

=============== ======== ================ ========== =================
Level           Share    At 0.70 V (TT)   Macros     Macro power
=============== ======== ================ ========== =================
each bank       2.0%     14 mV            8          24 mW
tagger          2.0%     14 mV            8          24 mW
top             1.0%     7 mV             none       carries all 120 mW
=============== ======== ================ ========== =================

Every macro is taken at 3 mW. The logic's share comes from the workload run.

Clock tree
~~~~~~~~~~

- The clk tree starts at the ``clk`` port in the middle of the south edge and
  drives each partition's clk pin and the top's own flop groups.
- Skew is at most 60 ps inside a partition and 120 ps across the hierarchy,
  measured by our own flat timing script.
- Macro clock pins hang on the register tree, not on a separate macro tree,
  so the macros are clocked with the flops that drive them and their hold
  margin does not suffer.
- ring_clk has its own small tree from its port on the south edge.

Scan and test
-------------

Chains never mix clk and ring_clk, and no chain is longer than 1,000 flops.
Each level has its own chains, and the flow swaps flops and stitches chains
after the floorplan.

======== ========== ============== ================== ==============================
Level    Chains     clk, ring_clk  Top scan bits      clk flops (estimate) a chain
======== ========== ============== ================== ==============================
top own  20         19, 1          19:0               about 760
bank     10 each    9, 1           29:20 to 59:50     about 520
tagger   6          5, 1           65:60              about 670
======== ========== ============== ================== ==============================

The flop estimates come from the word maps and the register lists above (top
about 14,500, bank 4,700, tagger 3,350). The tagger has five clk chains
because its 1,024 valid flops and eight write buffers would put about 1,120
flops on each of three chains, over the limit.

Our own short scripts cover what the sign-off command does not:

- a scan shift simulation through every chain,
- a four-state simulation in which no control output is unknown after reset,
- flat timing across the hierarchy, with skew,
- SLVT share (at most 35% of cells) and hold-cell area (under 7% of cell area)
  at each level,
- a floorplan check in CI of utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers and supply wires against the reserved
  tracks.

The self-checking top-level testbench has these runs, each ending with a
pass or fail line.

======================= ====================================================
Run                     Covers
======================= ====================================================
``+test=workload``      every west lane one descriptor a cycle, spread evenly
                        over the banks, ``enq_ready`` high. Reports
                        descriptors_per_kcycle, tag_latency_cycles and
                        cut_through_cycles
``+test=reorder``       the same load with tags swapped inside buckets (up to
                        15 apart). Reports reorder_descriptors_per_kcycle
``+test=backpressure``  one lane held for 200 cycles, and a lane held for five
                        timeout periods with a gap pending
``+test=bank_hazards``  one bucket every cycle, write-back and cut-through on
                        one macro, park and drain on one window, slot-word
                        conflict
``+test=full_table``    every window open, forced timeout
``+test=tagger``        neighbouring buckets back to back, one bucket every
                        cycle, tag latency, four-state
``+test=core_reset``    core reset alone in mid-traffic, first cycle after
                        reset, stale memory after a second reset, link-up
``+test=ring_reset``    ring reset alone in mid-traffic, first ring access
                        after it
``+test=ring``          every node's registers, core reset across an open
                        access, two accesses back to back
``+test=statuses``      LATE, AHEAD and DUPLICATE, timeout skip, timer restart
``+test=random``        random mix of all traffic with random ``enq_ready``
======================= ====================================================

Protocol models
~~~~~~~~~~~~~~~

Ordering across the windows and the credit links is the main job of the
block, so it is model-checked in Murphi (``make model``).

- ``model/messages.m`` follows descriptors through tagger, queues, input
  buffer, windows and egress, with their credits. It has one bank, three
  buckets, two windows, two lanes, depth one everywhere, eight tags and two
  slots a window. It leaves out the bank's pipeline timing, the write buffer and timer
  values (a timeout may fire at any step in which it could). It checks one
  window per bucket, parked descriptors in their bucket's window, credit
  conservation, order and deadlock.
- ``model/bank_pipeline.m`` steps B1, B2 and the drain cycle by cycle with the
  write buffer, the holds and the bypasses stated above, at two buckets in one
  word and two windows.

Their results and counterexamples are recorded in runs/ when they have run.

ECO readiness
-------------

The next stepping raises hold uncertainty to 10 ps and cuts max transition on
data nets to 90 ps. The ECO may add or resize at most 3% of a level's
instances (about 1,800 in a bank, 750 in the tagger and 1,050 at the top),
and may move no existing cell more than two rows. RTL, clock tree, macros,
pins and grid stay frozen. The base layout prepares for it:

- hold is repaired against a 10 ps uncertainty already, so the ECO finds
  little to add,
- slew is repaired with margin on data nets,
- free sites are left near the hold-critical endpoints (macro inputs, scan
  paths), which the utilization targets below allow,
- hold repair may use the HB delay cells, which give more delay for their area
  than buffers.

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
4       bank input register                           bank
5       expected-tag read address, match register     bank
6       bank output register                          bank
7       egress head register, ``enq_valid`` at port   top
======= ============================================= ==========

======= ============================================= ==========
Edge    Tag                                           Level
======= ============================================= ==========
1       request register                              tagger
2       counter read address                          tagger
3       response register, increment into the buffer  tagger
======= ============================================= ==========

Against the limits in *Variscite-ROB interface*, section Latency, the
cut-through leaves 4 cycles and the tag 6 for registers that the chip may
add. An in-order arrival that parks because the drain owns the output
reaches the port at edge 9 at the earliest.

Credit loops
~~~~~~~~~~~~

A link sustains one transfer a cycle when its credits cover its round trip.
Every credit pulse leaves a flop and is registered once more before the
counter that uses it.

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
     - crossbar register at edge 1, bank input register at edge 2, leaves the
       buffer at edge 3, ``fp_credit`` in cycle 3, top input register at edge
       4, counter at edge 5.
     - 5
     - 8
     - 3
   * - egress buffer
     - bank output register at edge 1, egress at edge 2, taken at edge 3,
       ``enq_credit`` in cycle 3, bank input register at edge 4, counter at
       edge 5.
     - 5
     - 8
     - 3

Each spare cycle allows one more register on the link (a repeater register in
a channel, say) without losing throughput. Under the even workload each
queue is served every fourth cycle on average, and its eight entries absorb
the round-robin's bursts.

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
64 mask bits), so a bank and the tagger each have 1,152. Each needs 55 ps of
hold, plus 10 ps of uncertainty in the repair target. The 7% limit on
hold-cell area allows about 410 um2 in a bank (0.36 um2 an input) and about
200 um2 in the tagger (0.17 um2 an input, which is 2.4 ``BUFx2`` or 3
``HB1xp67``). Five ``BUFx2`` an input would take about 15% of the tagger's
cell area. The tagger is the tight case, and the hold repair run of
``rob_tagger`` measures it. These are estimates from the outline derivation
below.

M6 track use
~~~~~~~~~~~~

A bank is 216 um high, so 1,125 reserved tracks cross it. A crossbar bus
needs 88 wires (87 forward, one credit back) and an egress bus 68.

======== ================= ============= ======= ===========
Bank     Crossbar buses to Egress buses  Wires   Share
                           from
======== ================= ============= ======= ===========
bank 0   1, 2, 3           none          264     23%
bank 1   2, 3              0             244     22%
bank 2   3                 0, 1          224     20%
bank 3   none              0, 1, 2       204     18%
======== ================= ============= ======= ===========

The rest of the reserved tracks is left to the chip's pipe buses.

Outlines from cell area
~~~~~~~~~~~~~~~~~~~~~~~

This derivation rests on the instance estimates and is to be replaced by the
measured synthesis figures. Utilization is the standard-cell area after the
scan-flop swap divided by the core area less the macros and their keep-outs.
We take a scan flop (``SDFHx1``) at 0.3645 um2 and the mean of every other
cell at 0.075 um2. A macro with its keep-out takes 11.36 x 35.6 = 404.4 um2.

=============================== =================== ==================== ==============
Quantity                        Bank                Tagger               Top own
=============================== =================== ==================== ==============
instances (estimate)            60,000              25,000               35,000
flops (estimate)                4,700               3,350                14,500
flop area                       1,713 um2           1,221 um2            5,285 um2
other cells                     55,300              21,650               20,500
other area                      4,148 um2           1,624 um2            1,538 um2
cell area                       5,861 um2           2,845 um2            6,823 um2
utilization target              58%                 64%                  none
placeable area needed           10,105 um2          4,445 um2
macro area with keep-out        3,235 um2           3,235 um2
core area needed                13,340 um2          7,680 um2
outline                         62.208 x 216.000    112.320 x 69.120     457.920 x 228.960
utilization at the outline      57.4%               62.8%                16% of the free area
=============================== =================== ==================== ==============

- The bank's height comes from its slot column and its width from the area.
- The tagger's height is eight steps of the y grid, which leaves about 33 um of
  rows above the macro row for the lanes' logic. Its width comes from the area
  and exceeds the 91 um that the macro row needs.
- The top's size follows from the partitions, the channels and the 2:1 shape.
  Its own cells are mostly the 11,008 queue flops in the ingress.
- Taps, clock tree, hold and timing repair add area after the floorplan, and
  the utilization targets leave room for them.

Measured sizes
~~~~~~~~~~~~~~

================================ ================= ================= =================
Figure                           Bank              Tagger            Top own
================================ ================= ================= =================
instances after synthesis        not yet measured  not yet measured  not yet measured
flops                            not yet measured  not yet measured  not yet measured
cell area after scan swap        not yet measured  not yet measured  not yet measured
utilization at the floorplan     not yet measured  not yet measured  not yet measured
outline                          not yet measured  not yet measured  not yet measured
================================ ================= ================= =================

Port budgets
------------

The port budgets of the partitions follow from the top's budgets, the
floorplan and the registers on both sides of every partition edge. They are
kept in the port budgets document written with the constraints.
