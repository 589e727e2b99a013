top-11: the top at one lane, routed with detours
================================================

The top was built by make on the routed partition of run partition-6, with the
floorplan of run top-10 (now 17 strip rows, since the head sum registers at the
pixel banks came in), the clock branches in their new order and the grid's
TopMetal1 at 9.8 um on a 23 um pitch. It stopped in the ECO round, and its
routing was not kept.

Floorplan and tree
------------------

::

    busiest spine cut 421 nets (374 at the partitions' pins, 47 final sum), 4.17 tracks a um
    spine 288.48 um wide, 0.36 nets a track at its cut
    placed area 390484 um2 needs 750930 um2 of rows, spine 536166 um2, i/o strip 17 rows
    die 3529.44 x 2022.30 um, aspect ratio 1.75

At the tree stage setup was +0.208 ns and hold +0.049 ns on placement
estimates. With the partitions' branches built first, pixel banks 0, 1 and 2
were clocked 0.30, 0.39 and 0.33 ns ahead of the registers within 250 um, and
bank 3 only 0.09 ns ahead, because its best tap lay 0.3 ns late.

Detours
-------

Global route ended with 16 overflows at the spine's foot and 4.16 m of wire,
against 2.76 m in the placement trial of run top-10. Extraction after detailed
routing then read -10.54 ns of setup (the register file's read data, through a
NOR4 driving 0.99 pF) and -7.27 ns into a pixel bank's BIST collar. 267 nets
carried more than the 300 fF limit. The routed database showed why: 147 nets
were routed more than twice their pins' box and 200 um more, 504 mm in all,
for example::

    bist_cmp        route 8475 um, pins in a box of 1113 um (x 1620 to 1909, y 656 to 1480)
    ld_data[113]    route 7140 um, pins in a box of 1094 um

Every one of them has its pins inside the spine. Global route, short of
capacity between the partition rows, sent them round a partition. The layer
adjustments of runs top-4 to top-9 were set on the 400 um spine at 27%; the
288 um spine at 52% has less to spare. Global route was tried again on the same
database with less held back (guide length and nets routed more than twice
their box plus 300 um):

.. list-table::
   :header-rows: 1

   * - Held back on Metal2 to Metal5
     - Guide length
     - Nets out of their way
     - Their extra length
   * - 0.4, 0.35, 0.1, 0.1 (as routed)
     - 5,324 mm
     - 420
     - 999 mm
   * - 0.4, 0.2, 0.1, 0.05
     - 4,884 mm
     - 277
     - 537 mm
   * - 0.3, 0.2, 0.05, 0.05
     - 4,085 mm
     - 17
     - 19 mm

The top now keeps back 0.3, 0.2, 0.05 and 0.05.

ECO round
---------

The round's repair changed 686 cells, and legalising them with the unchanged
cells locked failed on one (``pixel_sram[0].u_collar.expect_delay[2]_reg``,
DPL-0036). The fallback then clears the decap under the changed cells, and the
stage died there with signal 11: the procedure read the name of every
instance while it destroyed decap cells of the same list. It now lists the
changed cells first. Where unchanged cells are locked, the clearing also runs
before the first legalisation, so that no cell is destroyed between tries. On a
copy of this run's database the round then legalised at the first try.

Not settled here
----------------

The tree stage's report compares each bank's pins with the registers' mean
taken when the branch was tapped; bank 3's lead is open.
