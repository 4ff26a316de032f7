Partition budgets
=================

Every path across a partition edge is timed in two halves. The partition's own constraints say when
its inputs arrive and when its outputs must leave, and the top times its half against the
partition's Liberty view. Both halves count from the mean clock arrival at the registers, the same
reference as the top's port budgets, so the two halves add up to one clock period.

Every partition input goes straight into a register and every output leaves a register. Each half
of a crossing therefore holds one launch or one capture, plus a wire. The top's end of a crossing is
either one of its own registers or one of its port buffers, and the budgets below follow from which
one it is.

Register to register
--------------------

The crossbar register sends descriptors to a bank pin, and the bank's output register sends releases
to the egress register of the top. Both are full-cycle paths of up to about 350 um at the top,
because the crossbar and egress buses reach bank 3 and come back from bank 0 across the row of
banks. The credit pulses in both directions and the per-partition reset registers take the same
budget, although their wires are shorter.

We give the top 550 ps of the 851 ps cycle and the partition 301 ps, in both directions. The
figures below are at the slow corner, from the trial synthesis and the platform's wire values (M6 at
11.9 ohm/um and 0.176 fF/um, about 130 ps for 350 um with three repeaters). Setup uncertainty
(25 ps) counts on the capturing side, and the used time includes the 5% derate.

.. list-table::
   :header-rows: 1

   * - Direction
     - Side
     - What the side holds
     - Used (ps)
     - Budget (ps)
     - Left (ps)
   * - Into a bank
     - Top
     - clock to output with the inverter behind QN (95), 350 um of wire (130)
     - 236
     - 550
     - 314
   * - Into a bank
     - Bank
     - port buffer and wire (40), setup (25), uncertainty (25)
     - 95
     - 301
     - 206
   * - Out of a bank
     - Bank
     - clock to output with the inverter behind QN (95), port buffer and wire (40)
     - 142
     - 301
     - 159
   * - Out of a bank
     - Top
     - 350 um of wire (130), setup (25), uncertainty (25)
     - 189
     - 550
     - 361

The top keeps the larger share because its wires run through channels and over the banks, and
because up to 120 ps of clock skew is allowed across the hierarchy. In the trial synthesis the bank's
release outputs leave at 136 ps and its crossbar inputs reach their registers 178 ps before they are
needed.

Port to partition
-----------------

The tagger's request and response pins connect through the north strip to the top's ports. The top
keeps 100 ps between a port and a partition pin for its port buffer and a wire of up to about 60 um.

- A request reaches the top's port at 340 ps, so it reaches the tagger pin at 440 ps.
- A response must be at the top's port at 385 ps (output delay 466 ps), so it must leave the tagger
  pin by 285 ps (output delay 566 ps).

The tagger's response register also feeds its own write buffer, with a fan-out of 18 in the trial
synthesis. Layout must split that net to keep the output path inside 285 ps.

The scan ports of the partitions are wired straight to the top's scan ports, which get half of their
clock period outside the block (425 ps for the clk chains in functional mode, 5 ns otherwise). The
same 100 ps rule gives the partitions 525 ps in functional mode and 5.1 ns in shift mode.

Ring
----

The ring runs at 10 ns on ring_clk and every node is one register stage, so two neighbouring nodes
share the cycle. The top keeps 200 ps for the wire between them. A partition's ring outputs must
leave by 4.9 ns and its ring inputs arrive at 5.1 ns, which gives input and output delays of 5.1 ns.
The ring reset register of each partition takes the same input budget.

Hold
----

Every partition input and output has a minimum delay of 0 ps, so each partition meets hold at its
own pins without counting on the top's launch delay. This costs a few hold buffers at the partition
inputs and leaves the top free to place its registers close to the partition edge.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Partition
     - Pins
     - Top's end
     - Input delay (ps)
     - Output delay (ps)
   * - rob_bank
     - fp_valid, fp_desc, fp_bucket, fp_tag
     - crossbar register
     - 550
     -
   * - rob_bank
     - enq_credit, rst_n
     - egress credit register, reset register
     - 550
     -
   * - rob_bank
     - enq_valid, enq_desc, enq_status, fp_credit
     - egress register, bank credit counter
     -
     - 550
   * - rob_tagger
     - tag_req_valid, tag_req_key
     - port buffer
     - 440
     -
   * - rob_tagger
     - tag_rsp_valid, tag_rsp_bucket, tag_rsp_tag
     - port buffer
     -
     - 566
   * - rob_tagger
     - rst_n
     - reset register
     - 550
     -
   * - both
     - ring_in_valid, ring_in_data, ring_rst_n, ring_out_valid, ring_out_data
     - ring node, ring reset register
     - 5100
     - 5100
   * - both
     - scan_in, scan_out of the clk chains
     - port buffer
     - 525 (func), 5100 (shift)
     - 525 (func), 5100 (shift)
   * - both
     - scan_in, scan_out of the ring_clk chain
     - port buffer
     - 5100
     - 5100
