partition-5: Metal2 notch filled in the GDS stage
================================================

``bf_part`` was taken again from the ECO round of run partition-4 (RTL at
commit ``c9e5f82``), with the GDS stage changed twice. The ECO round ran again
because its script changed, on a path that the partition does not take, and
gave the same database, so the final stage and the views kept their keys and
were not rebuilt. Two whole sign-off runs followed (``--record``).

Metal2 notch
------------

Partition-4's only DRC marker was a Metal2 notch between two corners of one
net's metal::

    rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (509.28, 611.69) in bf_part

A ``Via2_YX`` pad (right edge at x 509.385), a ``Via1_YY`` pad (509.38) and the
wire above them (509.375) step by 5 nm, and the step's corner stands 0.2099 um
from the corner where the wire meets a Metal2 route to the west. The sign-off
deck, which runs the distance checks on tiles, marks it. On a 30 x 30 um clip
of the same layout, the kit's deck run as it is does not, and the sign-off deck
does.

The GDS stage now looks for notches under the least space inside the routing of
Metal1 to Metal5 (the level's own wires and vias, not the cells) and fills each
with the smallest box over its own metal that leaves no width or space error
within a micron. Here the first box, the marker's own, left an error, and the
second, 0.1 um wider all round, did not::

    Metal2 notch at 509.2775,611.6875 filled with (509.075,611.565;509.385,611.81)

The sign-off deck on the clip then showed no Metal2 marker.

Fill beside the partition's west edge
-------------------------------------

The top's DRC of run top-7 found 126 Metal2 and 124 Metal4 fill markers
(M2Fil.c, M4Fil.c) 2.2 um inside the east partitions' outer edge. The
partition's abstract blocks only the box that its own shapes span
(x 2.4 to 1600.32 um, from the rows to the east pins), so the top routes in the
2.4 um strip along the partition's west edge, and the east partitions are
mirrored. The partition's fill there stood 0.18 um from those wires. Its fill
now keeps to that box, less the fill margin::

    fill kept to the shapes' box (2.4,0;1600.32,1047.06)

Sign-off
--------

The first whole run passed every check and failed only on the pending row of
the notch, which no longer had a failing item (``drc``: 3 of 4 items, the fourth
being the pending row). The row was removed and the whole run repeated::

    SIGNOFF PASS bf_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are partition-4's, since only the GDS changed: setup +0.247 ns and
hold +0.019 ns over every mode and corner, 81.29 mW, 592,330 um2 of cells and
1.91 m of wire.

Not settled here
----------------

- The survivors of the mutant run (5 in all logic and 7 in control) are those of
  partition-4, and the mutant scores pass their limits.
- Metal2 density has 0.24 points of margin, as in partition-4.
