First placement of every level
==============================

The first placement (``make place``) took the synthesized netlists through the
floorplan, scan swap, global placement, scan stitching, repair and detailed
placement at four threads. Timing is at SS with estimated parasitics, 25 ps
setup uncertainty and 5% derates.

=========== ================== ============= ================ ============ =============
Level       Die (um)           Utilization   Placed instances WNS (ps)     TNS (ns)
=========== ================== ============= ================ ============ =============
rob_bank    55.728 x 228.96    63%           42,404           -104.1       -59.5
rob_tagger  121.824 x 67.23    67%           20,250           +72.5 func   0
rob_top     488.70 x 244.35    58% own       58,099           -408         -190.8
=========== ================== ============= ================ ============ =============

Causes
------

- rob_top. The worst paths ran from the arbiters' crossbar registers to
  ``u_bank3`` (``fp_desc``) and from ``u_bank0``'s output register to the
  egress buffer at the east strip. Both cross three banks, about 200 um, with
  repeaters only in the 11.7 um channels. This is wire length set by the
  floorplan, so we gave each direction one register stage in the channels and
  the credit pulses one more flop. Cut-through now takes 8 cycles of the 10
  allowed, and each credit loop 7 cycles against 8 credits.
- rob_bank. ``b2_onehot_q[33]`` to ``u_write_buffer.entry_valid[2]`` had about
  25 logic stages and only three wire buffers. The cause is logic depth in RTL,
  since B2's decision fed the write buffer's coalescing in the same cycle. It is
  treated in the bank timing record.
- rob_tagger. Functional paths met. The reported -4.3 ns came from scan ports
  whose SDC still described four tagger chains while the RTL had six, which we
  corrected in the constraints.

The floorplan check passed on all three levels and rejected its bad case with
27 failures.
