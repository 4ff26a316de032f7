Variscite-ROB interface
=======================

Variscite-ROB restores per-bucket order between the recirculation stage of a
folded switch pipe and the traffic manager. The tagger gives each first-pass
packet a 12-bit tag from a counter of its bucket. The final-pass descriptor
comes back with that tag, and the reorder bank of its lane releases the
descriptors of each bucket in tag order. In every clk cycle the block takes
four tag requests and four descriptors and gives four releases.

We describe here what is seen at the ports and registers of the top
(``rob_top``) and of its two partition types, ``rob_bank`` (four copies,
``u_bank0`` to ``u_bank3``) and ``rob_tagger`` (``u_tagger``). How the block
is built is in *Variscite-ROB plan*.

Conventions
-----------

- Lanes are packed into vectors. Lane ``l`` of a port with ``W`` bits a lane
  is ``[l*W +: W]``.
- Edges are rising edges of clk. Cycle ``n`` runs from edge ``n`` to edge
  ``n+1``. A signal driven in cycle ``n`` is sampled at edge ``n+1``.
- A bucket is 12 bits wide. Bits 11:10 name the tagger lane that issued the
  tag, which is also the bank that restores the order (east lane ``b``
  carries the releases of bank ``b``). Bits 9:0 name the bucket within that
  lane.
- Tags compare by serial-number arithmetic modulo 4096.
- Cycle R is the first clk cycle in which every flop of every level is out of
  reset (see `Resets`_).

Clocks
------

Every port is timed against clk or ring_clk, which are asynchronous to each
other. Their periods in each mode are given in the plan, section Clocks,
resets and modes.

Ports
-----

Top
~~~

An input budget "in at t" is the latest arrival after the launching clock edge.
An output budget "out at t" is the latest time after the edge at which the
block drives the port, which leaves the rest of the period outside (for the
east lanes 851 - 300 = 551 ps).

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 9 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - clk, ring_clk
     - in
     - 1
     -
     -
     - clocks
   * - rst_n, ring_rst_n
     - in
     - 1
     - none
     - asynchronous
     - active-low resets of the core and ring domains
   * - scan_en
     - in
     - 1
     - clk
     - static in func
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 66
     - clk or ring_clk
     - half the chain's clock period
     - scan chains (see the plan, section Scan and test). Bits 19, 29, 39,
       49, 59 and 65 are the ring_clk chains, the rest run on clk
   * - fp_valid
     - in
     - 4
     - clk
     - in at 465 ps
     - descriptor valid, one bit a west lane
   * - fp_desc
     - in
     - 256
     - clk
     - in at 465 ps
     - 64-bit descriptor
   * - fp_bucket
     - in
     - 48
     - clk
     - in at 465 ps
     - 12-bit bucket
   * - fp_tag
     - in
     - 48
     - clk
     - in at 465 ps
     - 12-bit tag
   * - fp_credit
     - out
     - 16
     - clk
     - out at 425 ps
     - credit pulse of queue (lane, bank), bit ``lane*4 + bank``
   * - fp_link_up
     - out
     - 1
     - clk
     - out at 425 ps
     - high while the ingress accepts descriptors
   * - enq_valid
     - out
     - 4
     - clk
     - out at 300 ps
     - release valid, one bit an east lane
   * - enq_desc
     - out
     - 256
     - clk
     - out at 300 ps
     - released descriptor
   * - enq_status
     - out
     - 8
     - clk
     - out at 300 ps
     - 2-bit release status a lane
   * - enq_ready
     - in
     - 4
     - clk
     - in at 340 ps
     - the traffic manager takes the release
   * - tag_req_valid
     - in
     - 4
     - clk
     - in at 340 ps
     - tag request, one bit a north lane
   * - tag_req_key
     - in
     - 512
     - clk
     - in at 340 ps
     - 128-bit flow key
   * - tag_rsp_valid
     - out
     - 4
     - clk
     - out at 385 ps
     - tag response valid
   * - tag_rsp_bucket
     - out
     - 48
     - clk
     - out at 385 ps
     - 12-bit bucket (bits 11:10 the lane)
   * - tag_rsp_tag
     - out
     - 48
     - clk
     - out at 385 ps
     - 12-bit tag
   * - ring_in_valid, ring_in_data
     - in
     - 1, 32
     - ring_clk
     - in at 5 ns
     - ring input
   * - ring_out_valid, ring_out_data
     - out
     - 1, 32
     - ring_clk
     - out at 5 ns
     - ring output

Every output of the top comes from a flop. scan_en is held at 0 in
functional mode and at 1 in shift mode. The top wires the scan ports of the
partitions straight to its own ``scan_in`` and ``scan_out`` bits.

Bank
~~~~

Every bank input goes straight into a register and every bank output comes
from one, ``rst_n`` and ``ring_rst_n`` included. At the bank, ``rst_n`` and
``ring_rst_n`` are synchronous active-low inputs, driven by the top. The
budgets of the partition ports are in the plan, section Port budgets.

At a partition alone, cycle R starts at the edge at which its ``rst_n`` pin
register samples ``rst_n`` high. In the top this is edge ``e+3`` of
`Resets`_. The ring domain's cycle R follows the ``ring_rst_n`` pin register
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk, ring_clk
     - in
     - 1
     -
     - clocks
   * - rst_n
     - in
     - 1
     - clk
     - synchronous core reset, active low
   * - ring_rst_n
     - in
     - 1
     - ring_clk
     - synchronous ring reset, active low
   * - scan_en
     - in
     - 1
     - clk
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 10
     - clk, ring_clk
     - chains 0 to 8 on clk, chain 9 on ring_clk
   * - fp_valid
     - in
     - 1
     - clk
     - descriptor from the top's crossbar bus stage
   * - fp_desc
     - in
     - 64
     - clk
     - descriptor
   * - fp_bucket
     - in
     - 10
     - clk
     - bucket within this bank's lane
   * - fp_tag
     - in
     - 12
     - clk
     - tag
   * - fp_credit
     - out
     - 1
     - clk
     - one pulse for each input-buffer entry freed
   * - enq_valid
     - out
     - 1
     - clk
     - release toward the top's egress buffer
   * - enq_desc
     - out
     - 64
     - clk
     - released descriptor
   * - enq_status
     - out
     - 2
     - clk
     - release status
   * - enq_credit
     - in
     - 1
     - clk
     - one pulse for each egress-buffer entry freed
   * - ring_in_valid, ring_in_data
     - in
     - 1, 32
     - ring_clk
     - ring input
   * - ring_out_valid, ring_out_data
     - out
     - 1, 32
     - ring_clk
     - ring output

The bank has the parameter ``WINDOWS`` (64). It is never overridden in the
top.

Tagger
~~~~~~

The same register rule, reset pins and cycle R apply as at the bank.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk, ring_clk, rst_n, ring_rst_n, scan_en
     - in
     - 1
     -
     - as at the bank
   * - scan_in, scan_out
     - in, out
     - 6
     - clk, ring_clk
     - chains 0 to 4 on clk, chain 5 on ring_clk
   * - tag_req_valid
     - in
     - 4
     - clk
     - tag request a lane
   * - tag_req_key
     - in
     - 512
     - clk
     - 128-bit flow key a lane
   * - tag_rsp_valid
     - out
     - 4
     - clk
     - response valid
   * - tag_rsp_bucket
     - out
     - 40
     - clk
     - 10-bit bucket hash a lane
   * - tag_rsp_tag
     - out
     - 48
     - clk
     - 12-bit tag
   * - ring_in_valid, ring_in_data
     - in
     - 1, 32
     - ring_clk
     - ring input
   * - ring_out_valid, ring_out_data
     - out
     - 1, 32
     - ring_clk
     - ring output

Tag protocol
------------

A tag request is one cycle of ``tag_req_valid[l]`` with the key on
``tag_req_key[l]``. There is no ready, and no request is ever refused while
the core is out of reset. The four north lanes are independent, and every lane
has its own 1,024 buckets and counters.

For a request of lane ``l`` in cycle ``c`` the tagger drives in cycle ``c+3``:

- ``tag_rsp_valid[l]`` high for one cycle,
- ``tag_rsp_bucket[l]`` = ``{l, h}``, where ``h`` is the 10-bit hash of the
  key (the tagger drives ``h`` and the top adds the lane number),
- ``tag_rsp_tag[l]`` = the bucket's counter before the request.

The counter then holds the tag plus 1 modulo 4096. Requests of one lane to
one bucket get consecutive tags in request order, whatever their spacing.
Every counter reads 0 after a core reset.

The hash is a fixed XOR matrix. Bit ``i`` of ``h`` is the parity of
``key & M[i]``, with the rows below (bit ``j`` of a row selects key bit
``j``).

=== ====================================
Row Value (128 bits)
=== ====================================
0   6513270e269e0d37f2a74de452e6b438
1   d23f0824128b2f330c5c7fd0a6a3a450
2   9531985d5d9dc9f81818e811892f902b
3   36f675cc81e74ef5e8e25d940ed90475
4   6b0d549b6f03675a1600a35a099950d8
5   8d116ece1738f7d93d9c172411e20b8f
6   90c192cfd3ac94af0f21ddb66cad4a26
7   a170b33839263059f28c105d1fb17c23
8   0fd630f1f29d0da9953f48f1a09f76b5
9   0cb1e29c658cda1495e60af593bd04cf
=== ====================================

Descriptor protocol
-------------------

A descriptor is one cycle of ``fp_valid[l]`` with ``fp_desc[l]``,
``fp_bucket[l]`` and ``fp_tag[l]``. It goes into queue (``l``, ``b``) with
``b = fp_bucket[l][11:10]``. There are 16 such queues of eight entries. The
descriptor word reaches ``enq_desc`` of east lane ``b`` unchanged.

The sender keeps one credit count for each queue, four for each lane. The
rules are:

- Every cycle in which ``fp_link_up`` and ``fp_credit[l*4 + b]`` are both
  high adds one credit to queue (``l``, ``b``).
- A descriptor for queue (``l``, ``b``) may be sent only against a credit of
  that queue, and takes it.
- While ``fp_link_up`` is low the sender holds every count at zero and sends
  nothing.

A sender that is reset without the block gets no credit back for entries
that are already free, so it must be reset together with the block's core. A
descriptor sent in a cycle in which ``fp_link_up`` is low is ignored and not
counted. A descriptor that finds its queue full (the sender broke the credit
rule) is dropped and counted in OVERFLOW. No credit comes back for either.

Each ``fp_credit`` bit pulses for one cycle for every entry that leaves its
queue. In an idle block a descriptor sent in cycle ``c`` leaves its queue at
edge ``c+3``, so its credit is on ``fp_credit`` in cycle ``c+3``.

Link-up and credits after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ============ ================================================
Cycle             fp_link_up   fp_credit
================= ============ ================================================
during reset, R   0            0
R+1               1            0
R+2 to R+9        1            every bit high (the eight initial credits)
from R+10         1            one pulse for each entry that leaves the queue
================= ============ ================================================

A queue that pops an entry during R+2 to R+9 sends that credit after the
initial eight, so its bit stays high until every owed credit has gone. The
earliest descriptor can be sent in cycle R+3, after the pulse of cycle R+2 has
been counted. ``fp_link_up`` falls at the edge at which the internal reset
starts, and a descriptor sampled at that edge is dropped with the rest.

Release protocol
----------------

East lane ``b`` carries the releases of bank ``b``. ``enq_valid``,
``enq_desc`` and ``enq_status`` come straight from flops. A release is taken
at an edge at which ``enq_valid`` and ``enq_ready`` are both high. Until then
the three outputs stay unchanged. ``enq_ready`` may change in any cycle and
may be high without ``enq_valid``. Each lane gives at most one release a
cycle, and with ``enq_ready`` high it sustains one a cycle.

Every descriptor accepted into a queue is released exactly once, unless a
core reset drops it. Within one lane, the ORDERED releases of one bucket come
out in increasing serial tag order. A tag is missing between two of them only
where the bank skipped it after a timeout (counted in SKIPPED). The order of
releases of different buckets, and the place of a LATE, AHEAD or DUPLICATE
release among the ORDERED ones of its bucket, are free.

Release status
~~~~~~~~~~~~~~

==== ========= ================================================================
Code Name      Meaning
==== ========= ================================================================
0    ORDERED   released in tag order for its bucket, by cut-through or from a
               window, possibly after a skipped gap
1    LATE      the tag is behind the reference (a tag already released or
               skipped included)
2    AHEAD     the tag is 16 to 2047 ahead of the reference, and no
               descriptor is parked at the reference
3    DUPLICATE the same tag is already parked in the bucket's window
==== ========= ================================================================

Tag distance rules
~~~~~~~~~~~~~~~~~~

The bank keeps an expected tag for each of the 1,024 buckets of its lane, and
up to 64 windows. A window holds a bucket, a head tag, a 16-slot presence map
and a timer. An arrival is judged by its distance ``d = (tag - ref) mod
4096``. The reference ``ref`` is the head of the bucket's window if it has
one, else the bucket's expected tag. Both are taken as they stand at the
decision, after the update of the previous arrival and after the drain's
update in the same cycle (a head that the drain advances in that cycle counts
as advanced).

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Bucket
     - ``d``
     - Action
     - Release
   * - no window
     - 0
     - cut-through, expected tag + 1
     - ORDERED at once
   * - no window
     - 1 to 15
     - open a window (head = expected tag, timer 0), park
     - ORDERED later, by the drain
   * - window
     - 0 to 15, slot empty
     - park (the head tag itself included)
     - ORDERED later, by the drain
   * - window
     - 0 to 15, slot taken
     - release at once, the parked one stays
     - DUPLICATE at once
   * - window, head slot taken
     - 16 to 2047
     - wait while the drain releases the parked run and moves the head, then
       judge again
     - as judged again
   * - no window, or head slot empty
     - 16 to 2047
     - release at once, reference unchanged
     - AHEAD at once
   * - either
     - 2048 to 4095
     - release at once, reference unchanged
     - LATE at once

Only the drain releases from a window, so no ORDERED release of a bucket
overtakes a parked descriptor of that bucket. An arrival 1 to 15 tags ahead of
the lowest tag of its bucket that has not yet reached the bank is never
released AHEAD, unless an earlier tag of its bucket was released AHEAD and the
reference still waits at that tag. It parks, unless its tag is already parked
(DUPLICATE) or has been skipped after a timeout (LATE).

The drain works every cycle. Among the windows that are ready (the head slot
is taken, or the timer has expired) it picks one in round-robin order. While
the arrival under decision is 16 or more tags ahead of its window's head, the
drain's next pick starts at that window (see the plan, section Bank
pipeline).

- If the head slot is taken, the parked descriptor is released ORDERED, the
  head advances by 1 and the timer restarts at 0. This needs an egress credit.
- If the head slot is empty and the timer has expired, the head tag is skipped
  (head + 1, SKIPPED + 1) and nothing is released. The timer stays expired while
  consecutive head slots are empty.

A window closes at the edge at which its map is empty after the updates of
the drain and of the arrival in that cycle. Its head then becomes the
bucket's expected tag.

Timeout
~~~~~~~

A window's timer counts clk cycles while the window is open, its head slot is
empty and the bank holds an egress credit. It stops while the bank holds no
egress credit, because the missing descriptor may be waiting behind the
stalled output. The timer expires when it reaches TIMEOUT (a bank register,
1,024 cycles after reset, where 0 acts as 1), and an expired window's timer
stops. A write to TIMEOUT applies from the cycle after the write and does not
restart the timers.

The bank forces a timeout when an arrival opens a window for a gap (distance
1 to 15, no window) while every window is open, none has expired and none
closes at that edge. It then marks the window whose timer is largest as
expired, and FORCED counts each such force. Ties go to the lower window
index, and the comparison may use timer values up to three cycles old. The
arrival waits until a window closes and then takes it. An in-order arrival
without a window that finds no free window while the drain owns the output
waits without forcing.

Partition protocols
~~~~~~~~~~~~~~~~~~~

Between the top and each bank two credit links run in clk.

- Crossbar to bank. The top sends one descriptor a cycle on ``fp_valid``
  against credits for the bank's eight-entry input buffer. The bank pulses
  ``fp_credit`` once for each entry that leaves the buffer. After reset the
  top holds no credit, and the bank pulses the eight initial credits in cycles
  R+2 to R+9. An entry that leaves during those cycles adds its pulse after
  them, so every entry returns exactly one credit.
- Bank to egress. The bank sends one release a cycle on ``enq_valid`` against
  credits for the top's eight-entry egress buffer of its lane. The top pulses
  ``enq_credit`` once for each release taken at the east port. After reset the
  bank holds no credit, and the eight initial credits reach the bank's
  ``enq_credit`` pin in cycles R+3 to R+10. The bank counts every
  ``enq_credit`` pulse from cycle R on, and none during its reset.

In the top every bus between a bank and the west or east strip, and every
credit pulse, passes one register stage in the channel beside the bank. The
bank sees only its own registered pins, and the stages count in the latency
below.

Latency
-------

Latency is counted in clk edges, from the edge that samples the input at the
top port to the edge that drives the output valid at the top port.

============================ ============= ===================== =====
Path                         Input cycle   Output valid in cycle Edges
============================ ============= ===================== =====
tag request to response      c             c+3                   2
descriptor to release        c             c+9                   8
============================ ============= ===================== =====

The second row holds for an in-order descriptor of a bucket without a window,
in a bank that is idle and holds an egress credit. The limits are 8 cycles for
the tag and 10 for the cut-through, and both counts are within them. The plan
derives both edge by edge (section Derived sizes and margins).

Register ring
-------------

A 32-bit ring on ring_clk runs from ``ring_in`` through the nodes below and
out of ``ring_out``. Each node, and the top's last register before
``ring_out``, is one register stage, so a word that passes the whole block
appears on ``ring_out`` seven ring_clk cycles after it is on ``ring_in``.

=== ================ ===================
Hop Node             NODE_INFO
=== ================ ===================
0   top              0x0000_0001
1   tagger           0x0000_0002
2   bank 0           0x0040_0003
3   bank 1           0x0040_0003
4   bank 2           0x0040_0003
5   bank 3           0x0040_0003
=== ================ ===================

Frame
~~~~~

A frame is two valid words, a header and then a data word. The host sends the
data word in the ring cycle after the header. Every valid word on the ring is
part of a frame, so nodes tell header from data by counting words.

======= ========= ======================================= =======================
Bits    Field     Request                                 Response
======= ========= ======================================= =======================
31:28   hop       nodes still to pass before the target   0
27      response  0                                       1
26      write     1 write, 0 read                         copied
25:24   status    0                                       see below
23:8              0                                       0
7:0     address   register address                        copied
======= ========= ======================================= =======================

The data word of a request carries the write data (the host sends 0 for a
read). The data word of a response carries the read data of a read answered
OK, zero for a read with any other status, and the request's data for a write.

A node handles a request header as follows.

- Hop not 0: the node passes the frame with hop decreased by 1.
- Hop 0: the node takes both words and puts idle cycles in their place. It
  hands the access to the core domain and sends the response frame, in two
  consecutive ring cycles, once the core has answered and its input is idle.

Responses pass every node unchanged. A request with hop 6 or more leaves
``ring_out`` as a request with hop decreased by 6, for a node further along
the chip's ring.

Only one access is in flight on the ring. The host sends the next request
after the data word of the previous response has left ``ring_out``.

Status
~~~~~~

====== ================ =======================================================
Code   Name             Meaning
====== ================ =======================================================
0      OK               the access was performed
1      CORE_IN_RESET    the node's core was in reset, or not yet back from it,
                        when the node would have raised the access. Nothing
                        was performed.
2      NO_REGISTER      unknown address, or a write to a read-only register
3      ABORTED          a core reset came while the access was open. Nothing
                        was performed.
====== ================ =======================================================

An access is open from the node raising it until the core has performed it.
One performed before a core reset is answered OK, a read with the value that
it read. A write answered ABORTED leaves the register at its reset value.

Every register, NODE_INFO included, sits in the core domain, so the status of
an access follows the core's reset as above. A node whose core is in reset
answers CORE_IN_RESET, whatever the address. The node sees its core's reset
through a synchronizer, so an access that it raises within three ring_clk
cycles after the core's reset has begun may be answered ABORTED instead.

A request's header on ``ring_in`` in ring_clk cycle ``c`` gives the response
header on ``ring_out`` in cycle ``c+13`` and its data word in ``c+14``,
whatever the hop. A request answered CORE_IN_RESET takes 10 cycles instead of
13. Both counts hold with clk at its functional period, at which the core
closes its side of the handshake within one ring_clk cycle.

Register map
~~~~~~~~~~~~

Registers are 32 bits at word addresses. Every counter is read-only, wraps at
2^32, is cleared by a core reset and lags its events by up to three clk
cycles, as does ACTIVE_WINDOWS. Unused bits read as 0.

Common to every node:

======= =========== ====== ==========================================================
Address Name        Access Value
======= =========== ====== ==========================================================
0x00    NODE_INFO   RO     bits 23:16 ``WINDOWS`` (banks) or 0, bits 7:0 kind (1 top, 2 tagger, 3 bank)
======= =========== ====== ==========================================================

Top (hop 0):

============ =========== ====== ===============================================
Address      Name        Access Meaning
============ =========== ====== ===============================================
0x01 to 0x04 ACCEPTED    RO     descriptors of west lane 0 to 3 written into a
                                queue
0x05 to 0x08 RELEASED    RO     releases taken on east lane 0 to 3
0x09         OVERFLOW    RO     descriptors dropped on a full queue, all lanes
0x0A         STATUS      RO     bit 0 ``fp_link_up``
============ =========== ====== ===============================================

Tagger (hop 1):

============ =========== ====== ===============================================
Address      Name        Access Meaning
============ =========== ====== ===============================================
0x01 to 0x04 REQUESTS    RO     tag requests of north lane 0 to 3
============ =========== ====== ===============================================

Bank (hops 2 to 5):

======= =============== ====== ==================================================
Address Name            Access Meaning
======= =============== ====== ==================================================
0x01    TIMEOUT         RW     bits 15:0, window timeout in clk cycles, 1,024
                               after reset, 0 acts as 1
0x02    RELEASED        RO     releases of every status
0x03    CUT_THROUGH     RO     ORDERED releases without a window
0x04    PARKED          RO     descriptors written into a slot
0x05    SKIPPED         RO     tags skipped after a timeout
0x06    LATE            RO     LATE releases
0x07    AHEAD           RO     AHEAD releases
0x08    DUPLICATE       RO     DUPLICATE releases
0x09    FORCED          RO     windows forced to expire because all were open
0x0A    ACTIVE_WINDOWS  RO     windows open now
======= =============== ====== ==================================================

Bits 31:16 of TIMEOUT read as 0 and ignore writes. Once every window has
closed, a bank's counters satisfy RELEASED = CUT_THROUGH + PARKED + LATE +
AHEAD + DUPLICATE.

Resets
------

Each clock domain has its own reset port, and every flop of a domain leaves
reset at the same edge in every level. The plan gives the reset structure
(section Clocks, resets and modes).

If ``e`` is the first clk edge that samples ``rst_n`` high, cycle R starts at
edge ``e+3``, and ``fp_link_up`` is high from edge ``e+4``. Entering reset
takes the same number of edges. Because ``rst_n`` is asynchronous, ``e``
may fall one edge later than the port change suggests, so a sender must
follow ``fp_link_up`` and never count cycles from ``rst_n``.

At power-up both resets are held low together for at least five ring_clk
cycles with both clocks running, because the ring reset reaches a node four
ring_clk edges after its pin. After that either reset alone may be as short
as one edge of its clock.

No port accepts a transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` low with ``ring_rst_n`` high:

- Every clk flop of every level returns to reset. Queued, parked and
  in-flight descriptors and tag requests are dropped without a release.
- ``fp_link_up``, ``fp_credit``, ``enq_valid`` and ``tag_rsp_valid`` are 0.
  ``fp_valid``, ``enq_ready`` and ``tag_req_valid`` are ignored.
- Afterwards every expected tag and every tag counter reads 0, every window is
  closed, every counter register is 0 and TIMEOUT is 1,024. Stale contents of
  the memories never show.
- The ring goes on forwarding, and every access is answered as in
  `Status`_ (CORE_IN_RESET, or ABORTED if it was open when the reset came).
- A tag request in cycle R is answered with tag 0. A descriptor may be sent as
  soon as the sender holds a credit (see `Link-up and credits after reset`_).

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` low with ``rst_n`` high:

- Every ring node and the ring output register return to reset.
  ``ring_out_valid`` is 0 and ``ring_in`` is ignored.
- An open access is dropped without a response, so the host must not wait for
  it. A write that was open may or may not have been performed.
- Core traffic goes on undisturbed on every port.
- The ring domain's cycle R follows ``ring_rst_n`` as cycle R follows
  ``rst_n``, so a request sent from the fifth ring_clk cycle after the one in
  which ``ring_rst_n`` rises is answered. One sent earlier may be ignored.
  If the core is still closing the dropped access, the node waits for it and
  then performs the new one.

Both resets
~~~~~~~~~~~

Both domains return to reset as above, and the block comes back with the
ring idle and the core as after a core reset.

Where requests meet
-------------------

The rows below give the outcome wherever two requests can meet on one
address or resource, or state that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Meeting
     - Outcome
   * - One bucket back to back at a bank
     - Each arrival is judged against the state that the previous arrival
       left, its write of the expected tag and its window included, and
       against the drain's update in the same cycle. Expected tag 5 and tags
       7, 6, 5 back to back: 7 opens a window with head 5 and parks, 6 and 5
       park in it, and the drain releases 5, 6, 7 ORDERED. Expected tag 100
       and tags 101, 100, 102, 103 come out as 100 to 103 ORDERED, and the
       window closes with expected tag 104.
   * - One bucket back to back at the tagger
     - Consecutive tags in request order. Two lanes never share a bucket.
   * - One macro word (tagger and bank)
     - Buckets ``4k`` to ``4k+3`` share a word. Requests to neighbouring
       buckets in consecutive cycles each see the exact current value, never
       an unknown. In what order the pending field writes reach the memory
       is free and not visible at the ports.
   * - Park and drain on one window
     - The arrival is judged against the head as the drain leaves it. The
       drain's clear and the arrival's set of map bits both take effect. An
       in-order arrival for the window that the drain picks parks and comes
       out after the drained one (head 4 with 5 parked, then 4 and 6 back to
       back, gives 4, 5, 6). The window closes only if its map is empty after
       both updates, and a later arrival for the bucket sees the head as its
       expected tag.
   * - Drain and cut-through on the output register
     - The drain owns the bank's output register in the cycle after its pick.
       In that cycle an in-order arrival of a bucket without a window opens a
       window and parks, and the drain releases it later (two cycles more
       than a cut-through when the bank is otherwise idle). An arrival that
       must be released at once (LATE, AHEAD, DUPLICATE, or in order with no
       free window) waits while the drain owns the output register or no
       egress credit is free for it (the drain has priority), and is judged
       again at each edge against the state as it then stands. With several
       windows ready it can wait through a run of their releases, and a
       DUPLICATE becomes LATE once its parked twin has left.
   * - Window write-back and cut-through on one macro
     - Both field writes are kept and both land. Their order of arrival at
       the memory is free. A lookup in the meantime sees both new values.
       While fewer than two write-buffer entries are free, arrivals and
       releases by the drain wait.
   * - Slot word read and written at one edge
     - Never happens. An arrival that would park in the slot word that the
       drain reads at the same edge (tag equal to the drained tag + 16) waits
       one cycle and is judged again against the new state.
   * - Several ready windows
     - Round-robin. The order across buckets is free.
   * - Four west lanes to one bank
     - Round-robin over the four queues of the bank. Each queue is first in,
       first out. The order across lanes is free.
   * - All windows open
     - Forced timeout as in `Timeout`_. No arrival waits a full timeout.
   * - TIMEOUT written while windows wait
     - The new value applies from the next cycle. A timer already at or past
       it expires at once.
   * - Ring access during a core reset
     - CORE_IN_RESET or ABORTED as in `Status`_, never OK for an access that
       the core did not perform. An access that the core performed before
       the reset is answered OK, a read with the value that it read. A write
       answered ABORTED leaves the register at its reset value.
   * - Two ring accesses back to back
     - The second request follows the first response. If the target is
       still closing the first handshake, it holds the second frame and
       answers when done. Two requests in flight are outside the protocol.
   * - Reset of one clock domain alone
     - See `Core reset alone`_ and `Ring reset alone`_.
