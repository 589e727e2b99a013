top-12: the top routed without detours, broken in its ECO round
================================================================

Run top-11's tree-stage database was routed again by make with global route
keeping back 0.3, 0.2, 0.05 and 0.05 of Metal2 to Metal5. No sign-off was run
on it: its GDS stage failed and its timing after the ECO round was far off.
Its figures below are the flow's own (slow and fast corners from the final
stage's extraction, capacitance scaled as sign-off scales it).

Route
-----

Global route ended with no overflow and 3.16 m of wire (top-11: 16 overflows
and 4.16 m). The first detailed route was clean at its 10th iteration. Check
of antennas then found 139 nets, and the route stage's repair gave them 249
diodes. The second, incremental route stalled::

    [INFO DRT-0199]   Number of violations = 105.    (iterations 7 to 10)
    Viol/Layer      Metal1 Metal2 Metal3 Metal4   Via4 Metal5
    Short                4     21      9     19      1     29

It was stopped, and the top now repairs no antennas after routing (listed as
open), with detailed routing ending at its 20th iteration. The route taken
again in this way was clean, with the 139 antenna nets left.

ECO round
---------

Extraction of the route read setup -4.043 ns and hold -0.062 ns. Repair left
setup at -2.214 ns into ``pixel_sram[1].u_collar.fail_reg``. That path starts
at ``pixel_sram[0].u_collar.expect_delay[2]_reg``: flat synthesis had merged
the four pixel collars' equal registers into bank 0's, and the one register
sat 2.7 mm from bank 0 beside bank 3, driving the compares of all four banks.
Synthesis of the top now keeps each collar's registers (twelve
``expect_delay`` registers in place of three, by the netlist).

The same register, resized, found no site among the locked unchanged cells,
also with the decap under it cleared (DPL-0036). The round then let every cell
move, which legalised with a total displacement of 5,246 um (56 um at most)
and touched 1,131 nets. Their route stopped at the 20th iteration with 9
markers. The final stage's extraction then read::

    worst slack max -9.325
    worst slack min -0.840

The worst recovery path shows what moved: the core reset's test mux drove
2.10 pF (about 10 mm of route) after the round. The fallback that lets every
cell move reroutes too much of the spine, so it is not a repair.

GDS
---

The GDS stage stopped::

    gds.py bf_top: partition TopMetal2 fill outside the top's straps at (25.16,319.01;3504.28,1992.83)

The partition's TopMetal2 fill stripes sit where the top's straps cover them
when a strap's lower edge lies 10.26 um above each multiple of 15 um of the
partition. The new strip moved the south partitions to y 308.28 um, and the
straps stayed at their old phase. The top's grid now takes the straps' phase
from the south partitions' origin (checked on the trial floorplan of run
top-10: strap edges at 10.26 um over the partition).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-9 (L = 2, sign-off)
     - top-12 (L = 1, flow)
   * - die
     - 3,640.80 x 2,540.16 um, 1.43:1
     - 3,529.44 x 2,022.30 um, 1.75:1
   * - setup at the tree stage (estimates)
     -
     - +0.208 ns
   * - setup after routing, before the ECO round
     -
     - -4.043 ns
   * - setup, final
     - -0.497 ns
     - -9.325 ns
   * - hold, final
     - +0.004 ns
     - -0.840 ns
   * - antenna nets
     - 1
     - 141
   * - router markers
     - 0
     - 9

The run is kept as the record of these causes; none of its figures stand for
the design.
