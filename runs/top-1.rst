top-1: the top through scan, clock trees and a first route
===========================================================

The top was taken from its netlist at commit ``c9e5f82`` (RTL) through scan
insertion, spare cells, clock trees, decap and global and detailed routing with
the flow at commits ``733a47d`` to ``3647655``, on partition views written from
the partition's clock-tree stage (``build/bf_part/views_cts``).

Placement and scan
------------------

The die is 3,561.12 x 2,506.14 um (aspect 1.42), because the partition grew to
1,047.06 um with its scan flops. 4,083 flops became scan flops. The four flops
of the two reset synchronizers stay plain and off the chains::

    chain 16 on clk: 1082 flops, first u_sample_in.beat_data\[53\]_reg, last u_sum_tree.row1_west\[73\]_reg
    chain 17 on clk: 1082 flops, first u_pixel_out.slot_data\[86\]_reg, last u_sum_tree.row1_west\[67\]_reg
    chain 18 on clk: 1082 flops, first u_pixel_out.slot_data\[122\]_reg, last ld_valid\[3\]_reg
    chain 19 on aclk: 837 flops, first u_regs.read_address\[7\]_reg, last tx_col_step\[106\]_reg
    80 spare groups of 10 cells on a 140 um grid, 7693 um2 against 401509 um2 of cells (1.92%)

A first pass lost the row-adder fences: scan replacement re-created 258 of
the fenced registers outside their groups, and the fences stood at 6.3% use.
The replacement now adds each new flop to its old group.

Clock trees
-----------

The ``clk`` tree has 3,442 sinks and a depth of 19 to 20 buffers, since it
spans the spine and the I/O strip. Register arrival is about 2.9 to 3.1 ns at
the slow corner. The branches came out as follows (``clock_tree.txt``)::

    branch pixel_bank0 tapped at clknet_4_0_1_clk: pins 2.513 2.513 ns, 114 registers within 250 um at 2.879 ns mean (target 2.479)
    branch pixel_bank1 tapped at clknet_4_2_1_clk: pins 2.582 2.582 ns, 139 registers within 250 um at 2.896 ns mean (target 2.496)
    branch pixel_bank2 tapped at clknet_4_8_1_clk: pins 2.790 2.790 ns, 125 registers within 250 um at 2.958 ns mean (target 2.558)
    branch pixel_bank3 tapped at clknet_5_31_0_clk: pins 3.041 3.041 ns, 145 registers within 250 um at 3.124 ns mean (target 2.724)
    branch u_part0 tapped at clknet_1_0_3_clk: pins 1.241 ns, 252 registers within 250 um at 2.858 ns mean (target 1.278)
    branch u_part1 tapped at clknet_1_1_3_clk: pins 1.495 ns, 187 registers within 250 um at 2.919 ns mean (target 1.338)
    branch u_part2 tapped at clknet_1_1_2_clk: pins 1.285 ns, 163 registers within 250 um at 2.939 ns mean (target 1.358)
    branch u_part3 tapped at clknet_1_1_3_clk: pins 1.536 ns, 154 registers within 250 um at 3.139 ns mean (target 1.558)

The partitions' clock pins lie within 0.16 ns of their targets, which lead the
top's registers by the view's slow-corner insertion delay of 1.58 ns. Pixel
banks 0 and 1 lead their registers by 0.37 and 0.31 ns, banks 2 and 3 only by
0.17 and 0.08 ns: the taps near those banks are too late, and the ones further
out are too early once the wire is counted. The ``aclk`` tree (875 sinks) reads
0.86 to 2.08 ns of network latency on top of the 0.30 to 0.45 ns source
latency, so it is not balanced to ``clk`` (about 3 ns); hold repair covers the
crossing paths.

After the tree, setup repair and 153 hold buffers, the placement estimate gives
+0.001 ns of setup and +0.048 ns of hold at both corners (``cts_timing.txt``).
A first tree run had read the reset ports' input delay against the registers'
mean arrival and showed -1.65 ns on the 2 ns bound to the first synchronizer
stage. The reset delays now count from the clock edge.

Global route
------------

Global routing does not converge. After 50 rounds in the first attempt, and
with 10 rounds in the run that was kept, the congestion report reads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1          105224         45000           42.77%             5 /  2 / 14689
    Metal2           57892        113841          196.64%             1 / 12 / 93013
    Metal3          209911        147366           70.20%             8 /  2 / 13002
    Metal4          148284         96870           65.33%             3 / 11 / 57133
    Metal5          314010        127601           40.64%             7 /  2 / 7431
    Total           835321        530678           63.53%            24 / 29 / 185268

Three quarters of the reported overflow lies over the partitions, where every
layer is blocked (capacity 0): the load bus nets (``ld_data[*]``) run north
through the partitions' area about 500 um west of the spine, although their
drivers sit in the spine (x 1,640 to 1,940 um). A diagnostic route with lower
adjustments (0.3 on Metal2 and Metal3, 0.1 above) still overflowed by 179,830,
so the layer adjustments are not the cause. The cause was not found in this
session. Candidates are the pin access of the partitions' pins, which lie
inside the abstract's obstruction on every layer, and the spine's north-south
capacity against the broadcast load bus.

Detailed route
--------------

Detailed routing was limited to two iterations (``-droute_end_iter 1``) so that
the pass reaches a GDS. The first iteration ran 45 minutes on 8 threads and
left 500,687 violations, the second 261,318; 131 nets break the antenna rule,
and antenna repair waits for a clean route. Timing repair on the extracted top
(``11_eco``) is skipped while the routing has not converged.

Final figures
-------------

The final stage's own report (OpenRCX, both corners) reads -4.147 ns of setup
(TNS -365 ns) and -1.126 ns of hold on this route. Flat timing across both
levels (``make flat-timing``, both netlists and both SPEF files):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func, bist
     - slow
     - -4.147
     - -526.4
     - -1.126
     - -387.5
   * - func, bist
     - fast
     - +0.527
     - 0
     - -0.786
     - -314.5
   * - shift
     - slow
     - +1.951
     - 0
     - -1.426
     - -604.1
   * - shift
     - fast
     - +2.982
     - 0
     - -0.906
     - -401.5

The worst setup paths end at the compound path's pixel bank write registers and
``pixel_first_reg``, over nets that detailed routing left open or detoured.
Flat timing also shows what the top's own view hides: the core reset reaches
the partitions' BIST address and collar registers 0.63 ns late for recovery,
through the top's reset buffering and the partition's own.

The checklist on the final top (``scripts/checklist.tcl``): die 3,561.12 x
2,506.14 um (8.925 mm2, aspect 1.42), decap in 83.8% of the free row area,
80 spare groups (1.71% of cell area), worst spare distance 93.9 um straight
and 125.7 um Manhattan, all within target. Logic utilization after the trees
and repairs is 44.7% in the spine and 51.1% in the I/O strip.

Sign-off run
------------

The top's whole sign-off run (``build/signoff/bf_top``) confirms the routing
diagnosis: LVS finds 550,824 places where a top wire touches a partition's
inner metal, because detailed routing followed the global routes over the
partitions, and 81 shorts. The grid and IR checks pass (0.85% on VDD and 0.84%
on VSS against 0.96%), as do the logic, bench, coverage, mutant, gate-level and
equivalence checks. Setup misses by 5.372 ns and hold by 1.571 ns on this
route. The figures and every open item stand in ``signoff/pending``.

Not done
--------

The spine's congestion is not fixed, and the top's routed timing, DRC and LVS
stand as the sign-off run reports them.
