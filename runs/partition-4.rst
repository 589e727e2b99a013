partition-4: port buffers and fill to the kit's density
======================================================

``bf_part`` was taken again from its clock tree of run partition-2 (RTL at
commit ``c9e5f82``; the synthesis, floorplan, placement and clock-tree stages
kept their keys), through global route, detailed route, both ECO rounds, the
final views and the GDS, with the flow at commits ``3da2b59`` to ``f239c0c``,
followed by a whole sign-off run (``--record``). Figures are at the slow corner
with 5% OCV and 0.25 ns setup uncertainty.

Port buffers
------------

Partition-3's sign-off found 113 ports with no buffer between them and the
logic. Before global route, every signal port that no buffer or delay cell alone
meets now gets a ``sg13g2_buf_4`` beside its pin: 158 ports here, more than
sign-off's 113, because the flow counts only a buffer that is the port's one
load or driver. A first version
kept the nets between port and buffer from repair, which stopped the hold repair
(``RSZ-3009 insert_buffer failed on drvr_pin 'ld_data[42]'``) and would have
stopped antenna repair on those nets (``ODB-0373`` at the top), so the buffers
are left to the repairs like any other cell. Sign-off's ``port_buffers`` item
now passes.

Fill
----

Partition-3 ended at 34.71% of Metal2 against the kit's global 35% (M2.j) and
0% of TopMetal2 against 25% (TM2.c). Two changes to the GDS stage:

- On Metal2 and Metal3, the room that the fixed fill shapes leave between
  routes is filled as it stands, cut into pieces of 1 to 5 um (the kit's least
  and largest fill widths), each piece a fill space from the next. A first
  version kept pieces that only a thin neck had joined 0.29 um apart (M2Fil.b)
  and L-shaped pieces under the fill width at their corner (M2Fil.a1); a DRC
  run on a 400 x 300 um window of the logic band found both, and they are now
  left out or cut into slabs. The first whole sign-off run still found 99 Metal2
  and 15 Metal3 fill markers under the fill width, where pieces overlapped, so
  the GDS stage now holds every piece to the fill width and space against all of
  the layer's fill and leaves out any piece that breaks them, overlaps or
  touches another. Metal2 fill went from 15.3% to 15.8% of the die.
- The partition has no TopMetal2 of its own. Its fill there lies in 9 um stripes
  of 10 um pieces inside the band that the top's 10 um straps cover in both
  partition rows (4.74 and 4.80 um below each multiple of 15 um of the
  partition), 45.2% of the die. The top's GDS stage checks that every piece lies
  under a strap.

Figures
-------

=======================================  ===============  ===============
Stage (flow's own report)                partition-3      partition-4
=======================================  ===============  ===============
global route estimate: setup / hold      -                +0.145 / +0.016
detailed route violations                0                0
antenna nets after routing               -                2
routed, repaired and rerouted: setup     -                +0.318
routed, repaired and rerouted: hold      -                -0.034
ECO round, before repair: setup / hold   -                +0.327 / +0.030
final: setup / hold                      +0.225 / +0.028  +0.321 / +0.033
=======================================  ===============  ===============

The first ECO stage added 8 buffers on 20 nets and 23 hold buffers and routed
every net again with 9 diodes; the ECO round gave ``spare_4_0_low``'s split
pins a tie cell of their own again, buffered 20 SRAM pins and added one hold
buffer, and routed 137 nets again with no violation and no antenna net.

Sign-off
--------

The whole sign-off run (``--record``, on the GDS with the fill fix below) gave
27 checks passed and one open: setup +0.247 ns and hold +0.019 ns over every
mode and corner, electrical with every port buffered, LVS, IR (0.033%), power
(81.29 mW), gatesim, equivalence, coverage (99.6% of lines, 99.0% of branches)
and mutants (86.7%, 75.0% in control). The densities now meet the kit's rules
(Metal2 35.24%, Metal3 36.99%, TopMetal2 45.21%). DRC is left with one marker::

    rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (509.28, 611.69) in bf_part

There a ``Via1_YY`` and a ``Via2_YX`` of one routed net stand 5 nm apart in x, and
their Metal2 enclosures leave a notch of 0.205 um, which the router did not
report.

A first sign-off run of the same layout, before the fill fix, found the pieces
of Metal2 and Metal3 fill under the fill width that the fill section describes
(99 and 15 markers of the kit's extra rules), and failed electrical only on its
pending row, which no longer had a failing item.

.. image:: img/bf_part_routed.png
   :width: 600

Not settled here
----------------

- The Metal2 notch: a patch of Metal2 over it, or the net routed again, as an
  ECO stage on the routed database. Either changes the partition's final
  database and so its views, which calls for the top to be built again.
- Metal2 density has 0.24 points of margin.
