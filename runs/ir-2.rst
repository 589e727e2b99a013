ir-2: where the top's IR analysis carries the partitions' current
================================================================

Sign-off's ``ir`` check writes the current of every grid segment and the
voltage of every node (``ir/NET.current.csv`` and ``ir/NET.voltage.csv``).
``scripts/ir_paths.py`` reads them and reports, for each rail, the node at
which each partition's current is drawn and the current that crosses
horizontal cuts through the die, by layer and region. It was run on the top's
last sign-off, run top-9 (two lanes, the 400 um spine from x 1,620.48 to
2,020.48 um), since the top has had no sign-off at one lane::

    python3 scripts/ir_paths.py build/sig-top9/ir --spine 1620.48 2020.48 --core 20.16 3620.64 \
      --cuts 300 880 1500 2100

It fails on a missing or unreadable file (seen once on a folder without the
files).

Where the current is drawn
--------------------------

Each partition's current is drawn at one node near its centre, for example
``u_part0`` at (832.56, 880.95) um with a drop of 0.802% on VDD and 0.827% on
VSS. The partition's own drop (0.030% in run partition-6) comes on top of
that in the chain.

How it gets there
-----------------

.. list-table::
   :header-rows: 1

   * - Cut (VDD)
     - Current across
     - TopMetal1 in the spine
     - TopMetal1 beside the spine
     - TopMetal1 ring
   * - y 300 um (pixel band, below the south partitions)
     - 159.7 mA
     - 51%
     - 35%
     - 8%
   * - y 880 um (through the south partitions)
     - 79.2 mA
     - 20%
     - 80%
     - 1%
   * - y 1,500 um (through the north partitions)
     - 4.2 mA
     - 92%
     - 0%
     - 7%
   * - y 2,100 um (the north partitions' upper half)
     - 33.2 mA
     - 80%
     - 19%
     - 1%

VSS divides the same way within a few points. The analysis therefore conducts
through the partitions' TopMetal1 pins, which are part of the top's grid at
their crossings with its TopMetal2, as well as through the spine's TopMetal1.
Inside a partition row most of the current runs on the partitions' own
straps; the spine's TopMetal1 carries most of it through the pixel band and
between the rows, where the partitions have no straps. At 4.2 mA the cut
through the north partitions lies near where the currents from the north and
south taps meet.

TopMetal1 share of the spine
----------------------------

On the one-lane floorplan the checklist measures each rail's TopMetal1 at the
spine's mid-height: with 10 um straps at a 24 um pitch the grid kept 12 VDD
and 11 VSS straps in the 288.48 um spine (41.6% and 38.1%), since it keeps
its straps 4.7 um from the partitions. At 9.8 um on a 23 um pitch it keeps 12
of each, 40.8% for each rail (the grid stage of run top-10's floorplan, which
run top-12 used).

Not settled here
----------------

The top's drop at one lane has not been measured, because its routed layout
has had no sign-off.
