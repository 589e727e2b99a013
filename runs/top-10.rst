top-10: the top's floorplan at 52%, judged at placement and global route
=========================================================================

The top was redesigned at one lane so that both of its regions sit at 52% at
placement. The floorplan stage now derives the spine's width from its busiest
cut and the I/O strip's height from the rows that the spine leaves, and the
final adder is no longer fenced at the spine's foot. This run took the top
through floorplan, macros, scan, grid, global and detailed placement and a
global route of its own (no clock tree, no repair on routes), in a scratch
folder on the partition's early abstract (its views from its placed database,
``make build/bf_part/views_ci/bf_part.lef``). The abstract's size and pins are
those of the routed partition, but its timing is not, so no slack of this run
is quoted. The top's netlist was the one synthesized before the head sums were
registered at each pixel bank (184 flops fewer).

Floorplan report::

    partition 1600.32 x 820.26 um, row gap 49.74 um
    busiest spine cut 421 nets (374 at the partitions' pins, 47 final sum), 4.17 tracks a um
    spine 288.48 um wide, 0.36 nets a track at its cut
    placed area 376651 um2 needs 724329 um2 of rows, spine 536166 um2, i/o strip 15 rows
    die 3529.44 x 2014.74 um, aspect ratio 1.75

Placement
---------

``scripts/check_floorplan.tcl`` on the placed database::

    pass strip utilization 0.529, target 0.52
    pass spine utilization 0.526, target 0.52
    pass row0: 286 members in the spine fence
    pass row1: 258 members in the spine fence

The placer kept the register file, the configuration and the sequencer along
the spine and the sample input at its foot, and put the final adder in the
spine beside the south row's lower half (y 318 to 643 um, below the row
adder's fence at 669 to 733 um), so the final sum and not the two row sums
crosses the cut below the south row. Spare groups that fall in a row adder's
fence now join its group (286 members in row0's fence against 258 cells of
its own).

The same check first failed on the top's supply layers: the via stacks from the
rails to TopMetal1 leave 0.72 x 0.2 um pads on Metal3 (8,157 of them), which the
check counted as a grid layer. It now counts only shapes of 2 um or longer,
and still fails when the expected grid layers leave out Metal5::

    FAIL supply straps on Metal1 Metal5 TopMetal1 TopMetal2, expected Metal1 TopMetal1 TopMetal2

.. image:: img/top-10_placed.png
   :width: 600

Global route
------------

With the top's layer adjustments (0.4, 0.35, 0.1 and 0.1 on Metal2 to Metal5)::

    Metal2          193187         69960           36.21%             0 /  0 /  0
    Metal4          288546         85800           29.74%             0 /  0 /  0
    Total          1273829        321427           25.23%             0 /  0 /  0

Nets whose routing guides cross the spine (x 1,620.5 to 1,909.0 um), the
spine's own logic included:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
     - On Metal2
     - On Metal4
   * - pixel band (y 150 um)
     - 638
     - 252
     - 397
   * - below the south row (y 296 um)
     - 563
     - 222
     - 347
   * - between the rows (y 1,146 um)
     - 684
     - 285
     - 410

The busiest cut is between the rows, where the spine's own logic adds to the
through buses, at 79% of Metal2's and 76% of Metal4's tracks after the
adjustments. Global route has no overflow, so the spine stays at 288.48 um.

Not judged here
---------------

Timing: the early abstract's partition has no clock tree and unbuffered nets,
which give its pins clock-to-output delays of up to 40 ns. The clock tree
stage's hold repair on it ran out of buffers (RSZ-0060), so the tree and the
routed stages wait for the routed partition's views.
