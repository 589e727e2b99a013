top-2: the cause of the top's global-route overflow
=====================================================

Run top-1 left the top's global route at an overflow of 185,268, with load-bus
nets routed across the partitions. This record follows the global route of the
top through four fixes, each judged at global route on the placed and
clock-tree database, before any detailed route. Flow commits ``f947717`` to
``5b72a4f``.

Via stacks under the spine's straps
-----------------------------------

The resource table of top-1 showed far less Metal2 and Metal4 than the spine
should give::

    Layer     Direction    Original      Derated      Resource
    Metal2     Vertical       181619         57892          68.12%
    Metal4     Vertical       188143        148284          21.19%

A count of the power shapes in a 300 x 700 um window of the spine found 1,209
VDD and 1,104 VSS via stacks, each 24 cuts (9.72 um) wide on Via1 to Via4. The
grid joins every Metal1 rail to every TopMetal1 strap, and the straps, 10 um
wide at a 24 um pitch for each rail, cover 83% of the spine. A vertical track
under a strap therefore meets a via pad at every rail, every 3.78 um, and the
spine kept about a sixth of its north-south tracks. The Metal1-to-TopMetal1
connection is now limited to two columns of cuts (``-max_columns 2``). The
straps themselves are unchanged, so the spine still has the TopMetal1 share
that the IR budget asks for.

==============================  ==========  ==========
Figure                          top-1       via fix
==============================  ==========  ==========
Metal2 vertical, original       181,619     387,186
Metal4 vertical, original       188,143     393,722
Total overflow                  185,268     26,795
==============================  ==========  ==========

Spine and I/O strip
-------------------

The remaining 26,795 lay in the spine beside the south row's pin windows and in
the I/O strip west of the spine's foot. The nets named most often in the
congestion report were ``ld_data`` (7,910), the pixel banks' read data
(5,184), the sums and the scan ports. The plan states that the spine widens
first when global route overflows there. The spine went from 320 to 400 um and
the I/O strip from 21 to 30 rows.

Stale port budgets
------------------

With the wider floorplan the first global route gave 5,745, but the run after
repair gave 11,881, crowded at the spine's foot. The flow had read its
constraints once, before the ``aclk`` balancing and the branches moved the
registers' mean arrival, so the port budgets counted from a stale reference.
Hold repair then saw -3.9 ns at the input ports and strung up to twelve
sg13g2_dlygate4sd3_1 on each, which made setup -5.39 ns on the tile stream::

    pix_ready (in)                        7.659
    hold15887/X (sg13g2_dlygate4sd3_1)    8.318
    ...
    hold15890/X (sg13g2_dlygate4sd3_1)   13.816
    pix_data[2]_reg/D                    16.534   -5.393 slack (VIOLATED)

The clock-tree stage and global route now read the constraints again before
they repair. Read again on the same database, the worst hold was -0.21 ns, at
the ``aclk`` registers that sample ``clk`` event toggles.

Blockage round the macros
-------------------------

Of the 5,745, 4,421 gcells had no capacity at all and lay up to 500 um inside
the partitions. Global route added two gcells of blockage round every macro
(``set_macro_extension 2``), which puts each partition pin, on the block's edge,
and each pixel-bank pin, facing the I/O strip, inside a blocked gcell. The top
now adds none; the partition keeps two, since its SRAM pins face its own logic
band.

=========================  =======  ==========
Figure                     before   no extension
=========================  =======  ==========
Total overflow             5,745    512
gcells without capacity    4,421    278
=========================  =======  ==========

The 512 that remain lie round the south row adder's fence in the spine (y 800
to 1,000 um), on the adder's own nets and the load bus passing it. The fences
were sized from the cell area before scan replacement. They now count flops at
their scan twins' size.

Not settled here
----------------

- The estimate of the repaired global route gave -2.781 ns at ``sum_q[20]_reg``
  with 126 endpoints failing. Repair on global-route parasitics ran for over
  ten minutes at the top without finishing a pass and was stopped; the top is
  repaired on its extracted layout in the ECO stage only.
- The pixel banks' branches lead their registers by 0.02 to 0.09 ns in these
  runs, short of the 0.4 ns that the plan asks for. Hold repair covers their
  inputs.
