Throughput on reordered traffic
===============================

The bench run ``+test=reorder`` offers every west lane one descriptor per cycle
with tags swapped inside buckets at distances up to 15. It released 3,088
descriptors per 1,000 cycles at commit 346a2d2, against 4,000 for in-order
traffic. We instrumented a copy of the RTL and counted B2's hold cycles by
cause over the 2,000-cycle measuring window. The copy is not kept.

==== ========= =============== ========================== ================ ============
Bank Arrivals  B2 hold cycles  AHEAD while drain owns out Slot-word clash  Output idle
==== ========= =============== ========================== ================ ============
0    1,543     458             452                        6                457
1    1,540     461             453                        8                429
2    1,451     550             545                        5                457
3    1,475     525             520                        5                479
==== ========= =============== ========================== ================ ============

Cause
-----

About 94% of descriptors go through a window, so the drain carries almost all
releases and falls behind on some windows. An in-order arrival then lands 17 to
25 tags ahead of its window's head, which the distance rule calls AHEAD, and
B2 must hold because the drain owns the output register. The round-robin drain
serves the lagging window only once in many cycles, since about 8.5 windows are
ready on average. Every hold cycle is intake lost for good. The top, the
credit loops and the sender were ruled out (credits never reached 0, queues
never ran empty).

A cycle model of one bank under the same rules gave 3,086 (the RTL 3,088).
The limit is the 16-tag reach of a window:

=============================================== =================
Rule                                            Rate per 1,000
=============================================== =================
Round robin (as built)                          3,086
Drain serves the held window first              3,704
Held window first, 16 arrivals of lookahead     3,973
Reach of 24 tags, held window first             3,982
=============================================== =================

Fix and what remains
--------------------

The drain's pointer is now loaded with the window of B2's operand when that
operand is 16 or more tags ahead of its head, so the next pick serves it. B1's
operand is left out, because its window is known too late in the cycle for
the pointer. The bench's reorder run now gives 3,574 (commit 6127fd5, all
eleven runs passing), and 3,607 in the four-state simulator, whose random
stimulus differs. Full rate needs a reach of 24 to 32 tags, which means more
slot memory per window, and stays open as a listed miss. The specification
sets no limit on this figure. The in-order workload meets its 3,960.

An in-order descriptor 16 or more ahead of a lagging head is released AHEAD
whenever the drain does not own the output. No run showed it, and it is listed
as a weakness.
