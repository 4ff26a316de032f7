First synthesis at full size
============================

We synthesized every level at full size with the slow corner and three Vt
flavours, registers kept (``make synth``). The partitions are boxes in the
top's netlist. The synthesis estimate met 851 ps at all three levels, but only
by 0 to 2 ps, because synthesis gives spare time back as area.

=========== ========== =========== ======= ====== ============ ===============
Level       Cells      Estimate    Flops   SLVT   Area (um2)   Of which macros
=========== ========== =========== ======= ====== ============ ===============
rob_bank    32,593     60,000      5,523   8.2%   6,569.1      2,201.5
rob_tagger  15,789     25,000      3,431   6.3%   4,487.2      2,201.5
rob_top     32,393     35,000 own  15,373  0.9%   6,278.4      none
=========== ========== =========== ======= ====== ============ ===============

Every level is below its instance estimate. The bank's window table, its
48-way match and its pick need far less logic than the estimate assumed. We
neither padded a level nor cut its function.

Sizing
------

The sizing parameter is chosen in 16 to 64 so that the bank comes nearest its
estimate. We synthesized the same RTL with WINDOWS = 64:

=========== ========== ========== ============
WINDOWS     Cells      Registers  Area (um2)
=========== ========== ========== ============
48          32,593     5,523      6,569.1
64          41,661     6,607      8,251.2
=========== ========== ========== ============

64 is nearest the estimate, so the bank takes eight slot macros and the block
48 macros in all. The bank's outline and slot column follow from the macro
count by query.

Not checked here: placement, timing with wires, and equivalence of the 64-window
netlist (run later).
