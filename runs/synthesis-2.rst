synthesis-2: one lane
=====================

The first full pass at ``LANES = 2`` synthesized to 32,590 cells a partition
and 13,732 at the top, 144,092 in all against the estimate of 81,000, and the
partition's height set a die of 3,640.80 x 2,540.16 um (1.43:1). The same RTL
and synthesis script at ``LANES = 1`` come nearest the estimate, so ``LANES``
is now 1. No unit was removed or narrowed. An angle then takes
2,048 + 2,048 x 8 + 26 = 18,458 cycles, and ``ps_data`` is 42 bits a
partition.

Three RTL changes came with it, each for a path that missed at the top in run
top-9 or in flat timing:

- ``bf_part`` registers its reset's release at its pins (``release_q``) and
  takes the pin itself in test mode, so the clears inside a partition are timed
  from that register and not from the top's synchronizer across the die.
- ``bf_ctrl`` holds the configuration bus's request one cycle while the current
  angle's transmit values are selected into registers. The angle changes in
  the cycle that asks for them, so the select was on the path from
  ``cfg_angle`` to ``cfg_data``. Each write reaches the partitions one cycle
  later, still before ``cmd_start``.
- ``bf_compound`` registers the head's sums at each pixel bank, one cycle
  after the final adder, so the sum has a cycle to reach the farthest bank.
  The pixel is written at edge 24, within the limit of 26.

Counts
------

Flat synthesis, as the flow runs it (``flow/synth.tcl``, cells with ABC's
buffers, standard-cell area):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at L = 2
     - Cells at L = 1
     - Area at L = 1 (um2)
   * - ``bf_part``
     - 32,590 (run placement-1)
     - 18,419 (782 buffers)
     - 279,839
   * - ``bf_top``
     - 13,732 (run top-9)
     - 12,408 (689 buffers)
     - 282,974
   * - block, four partitions and the top
     - 144,092
     - 86,084
     -

By unit, from the same script with every unit's hierarchy kept
(``UNIT_REPORT=1``), both lane counts on the RTL above. A kept hierarchy stops
some merging, so the sums run 2% to 3% over the flat counts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at L = 2
     - Cells at L = 1
     - Area at L = 1 (um2)
   * - ``bf_lane`` (L of them)
     - 19,418
     - 9,709
     - 116,589
   * - ``bf_delay``
     - 9,944
     - 6,500
     - 103,272
   * - ``bf_gather``
     - 658
     - 319
     - 5,432
   * - ``bf_sine_rom`` (one a lane)
     - 973
     - 486
     - 6,023
   * - ``bf_mbist_collar`` and ``bf_sram_512x64`` (four each)
     - 976
     - 976
     - 24,291
   * - ``bf_part`` own logic, ``bf_sample_mem``, clock gates
     - 991
     - 908
     - 29,988
   * - ``bf_part`` in all
     - 32,960
     - 18,898
     - 285,596
   * - ``bf_axil_regs``
     - 2,788
     - 2,750
     - 67,119
   * - ``bf_ctrl``
     - 1,968
     - 1,968
     - 61,846
   * - ``bf_compound``
     - 3,172
     - 2,687
     - 43,126
   * - ``bf_pixel_out``
     - 1,416
     - 1,416
     - 34,967
   * - ``bf_sample_in``
     - 623
     - 621
     - 27,677
   * - ``bf_sum_tree``
     - 2,146
     - 1,075
     - 22,877
   * - ``bf_sequencer``, ``bf_mbist_ctrl``, resets, the top's own cells
     - 527
     - 484
     - 8,833
   * - pixel collars and wrappers (four each)
     - 976
     - 976
     - 24,291
   * - ``bf_top`` in all
     - 13,616
     - 11,977
     - 290,736

The lane and the delay unit scale with L. The gather, the sine table and the
sum tree halve. The top's compound logic loses the lane selects, and the rest
of the top does not depend on L.

Partition outline
-----------------

The partition's floorplan stage sizes the logic band for 53% at placement with
the scan flops counted (``reports/floorplan.txt``)::

    cells after synthesis 18419, of which buffers 782, area 279839 um2
    cells with one tie cell a load 20090, area 291966 um2
    scan flops add 33240 um2
    die 1600.32 x 820.26 um, logic band 106 rows (400.68 um)

That is 1,312,662 um2 against the ceiling of 1,335,000 um2.

Checks after the change
-----------------------

``python3 model/gen_cases.py`` regenerated the cases at L = 1. The window
overflow case no longer overflows, because one lane's window always holds its
own samples. At that point ``signoff run signoff/bf_top.toml --only
lock,design,bench`` passed 13 of 16 runs: angles16 and tiles2 stopped at
watchdogs sized for two lanes, and window_overflow still expected the overflow
status. The testbench was brought to one lane after this record's counts were
taken; its figures are in the runs table.
