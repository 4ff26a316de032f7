Bank timing in RTL
==================

The first placement left the bank 104 to 112 ps short of 851 ps. We read the
paths and changed the RTL where the logic was deep, with the bank's two-edge
latency from input register to output register unchanged.

Changes
-------

- B1 now takes the hinted window's head and whether the drain advances it at
  the coming edge, so B2 classifies the arrival from registers.
- The bank's writes to the expected-tag buffer are staged one edge, and the
  merge forwards the staged writes, as the tagger does for its increments.
- The merge for the word read at the coming edge is taken in B1 and registered.
- B2's operand is banked behind one select flop instead of about 130 enables.
- The drain picks both request sets (release allowed or not) in parallel and
  selects late.
- The reset pin is registered in four copies of equal depth.

Results
-------

=================== ================ ==============
Figure              Before           After
=================== ================ ==============
Placed WNS (ps)     -112.4           -22.4
Placed TNS (ns)     -37.3            -0.085
Failing endpoints   400 or more      9
Cells               32,188           32,472
Registers           5,249            5,712
=================== ================ ==============

The remaining paths are the drain's grant, which drives about 70 loads a bit
across the tall core, and the expected-tag macro's data through B2's hold
into the input buffer. Placement moved by up to 30 ps between netlists of
nearly the same RTL, so a synthesis margin alone does not predict it.

All eleven bench runs passed on the changed RTL with logs identical to the
earlier bank, and ten random unit runs compared cycle by cycle at the ports
(nine identical, one differing only in when a full write buffer let a release
go).
