Next stepping's revision
========================

The revision repairs every level's routed base layout under the next
stepping's rules (hold uncertainty 10 ps, max transition 90 ps), the
partitions first and then the top on their new views (``make eco``, folders
``build/LEVEL/eco``). The base layouts are those of a clean checkout of
commit bb4531e, with the top after its setup repair (``runs/fix_top.rst``).

Before the repair
-----------------

Under the new rules the base layouts kept hold at FF but broke the
transition limit on a few data nets:

================================ ============ ============ ============
Figure (flow, routed)            rob_bank     rob_tagger   rob_top
================================ ============ ============ ============
Setup at SS (ps)                 +12.7        +20.6        +13.8
Hold at FF, 10 ps (ps)           +12.5        +12.5        +10.3
Nets over 90 ps                  3            8            0
================================ ============ ============ ============

The hold margins of the base flow (15 ps, for the later 5 ps of
uncertainty) and its 25% slew margin on data nets had left that much.

Repair
------

Each level ran slew repair with a 10% margin, setup repair by sizing with
margins of 12 ps in the partitions and 15 ps at the top, and hold repair with
an 8 ps margin. Every cell keeps its footprint, no repair moves a cell or
touches the clock tree, and unchanged cells are locked while the new and
resized ones are legalized.

================================ ============ ============ ============
Figure (flow, routed)            rob_bank     rob_tagger   rob_top
================================ ============ ============ ============
Setup at SS (ps)                 +11.6        +20.7        +15.0
Hold at FF, 10 ps (ps)           +12.5        +12.5        +11.2
Nets over 90 ps                  0            0            0
Cells added, resized             9, 13        7, 19        6, 7
Share of cells changed           0.03%        0.12%        0.02%
Cells moved, furthest (rows)     0            0            1, 1.2
Router violations                0            0            0
Repair and routing time (s)      13           6            31
================================ ============ ============ ============

``make check-eco`` passes at every level. Flat timing of the revision
(``make flat-timing REVISION=eco``) gives setup +12.8 ps at SS and hold
+11.2 ps at FF, and skew of 80.2 ps across the hierarchy at SS.

On the first revision of the top, before the base top's delay cells were
trimmed, the resizer moved eight resized cells (flops to SDFHx4, port
buffers to BUFx3) up to 2.0 rows aside, although the repairs keep cell
moves off and the cells keep their footprint. The moves are counted by
the project's check, since the placer's displacement limit is in whole
microns and the sign-off command's frozen placement allows no move at all.

Sign-off
--------

The first whole run of the bank's revision failed frozen and goals: the
command's own reader refused the routed database as the start ("incompatible
database schema revision 0.139 > 0.129"), and goals then had no count of
changed cells. The start is now the base layout's DEF, with which frozen
passes with no change to logic, clock tree, pins, pin order, outline or
ports, and the goal reads 0.036% of the bank's cells changed.
