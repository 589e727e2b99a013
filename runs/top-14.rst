top-14: port-register branches on one tree, and an ECO round that moved every cell
====================================================================================

The top was built by make from its placement with the floorplan that keeps the
core 4 um above the north partitions, antenna diodes on the global routes, four
free sites a gap beside the decap, hold in ``shift`` repaired in the ECO round
and, at the tree stage, the port registers clocked more than 0.25 ns after
their mean moved onto branches of their own. It reached GDS and was not signed
off, since its final timing was far off.

Clock tree
----------

With one ``clk`` tree over the spine and the I/O strip, the output registers at
the strip's east end were the late ones again::

    clk: 366 registers on port paths, mean 3.696 ns, 25 later than 0.25 ns after it
    port branch 3 of clk tapped at clknet_2_3_1_clk: 8 registers from 4.518 to 4.597 ns, now 3.018 to 3.020 (mean 3.696)
    port branch 4 of clk tapped at clknet_3_3_1_clk: 1 registers from 4.536 to 4.536 ns, now 4.417 to 4.417 (mean 3.696)
    branch pixel_bank3 tapped at clknet_3_7_0_clk: pins 3.332 3.332 ns, 157 registers within 250 um at 4.351 ns mean (target 3.951)

The tree's branch points for the strip's east end stand at the spine's east
edge (``clkbuf_6_42_0_clk`` at x 1,898 um, beside ``u_part1``), and the leaf
net runs 2.2 mm from there through six wire buffers to the registers. No tree
net near them arrives early enough, and a tap chosen in three passes on an
estimate of the branch's own delay overshot by 0.68 ns (branch 3) or missed by
0.72 ns (branch 4). Bank 3 led its registers by 1.0 ns. The next run gives the
strip a tree of its own and picks each tap by timing the candidates
(run top-15).

Shift hold
----------

Read on top of the functional constraints, the ``shift`` constraints kept the
``aclk`` source latency of the divider, since the SDC defines the clocks again
under the same names. On the top-13 layout::

    functional, then shift:  u_ctrl.shadow_tx_base[139]_reg/D   0.021 slack (MET)
    shift alone:             u_ctrl.shadow_tx_base[139]_reg/D  -0.279 slack (VIOLATED)

So the tree stage's repair in ``shift`` had seen no violation. The flow now
takes the source latency off first and reads the mode's SDC twice (its port
budgets need propagated clocks).

Antennas and decap
------------------

Three rounds of diodes on the global routes (margin 20%) left 2 violations
there, and 49 nets after detailed routing, against 146 without diodes
(run top-13). The decap filled the row gaps to within four sites.

ECO round
---------

The round read setup -0.771 ns and hold -0.982 ns on its extraction. It
touched 1,073 nets, of which 1,001 had been routed, and the final stage read::

    worst slack max -2.776
    u_ctrl.angle_tx_row_step[5]_reg/D  -2.78   wire13621/X (sg13g2_buf_2) 1.132 pF, slew 3.43 ns
    u_part3/ld_data[36]                -2.54   place9709/X (sg13g2_buf_2) 1.670 pF, slew 5.03 ns

The net of ``wire13621`` spans 449 um, yet carried 1.13 pF: it was routed
again with a detour of several millimetres through the congested spine. The
same happened in run top-15's first ECO round, whose log shows the cause. The
new cells found no site among the locked cells once the decap filled the gaps
to four sites::

    [INFO DPL-0034] Detailed placement failed on the following 61 instances:
    legalisation of the changed cells alone failed: DPL-0036
    legalisation of the changed cells with 29 decap cells cleared failed: DPL-0036
    total displacement       6302.6 u

and the round then let every cell move, which rerouted over a thousand nets.
It now clears decap within 5, 20 and then 60 um of the changed cells before it
lets the unchanged ones move (run top-15).

GDS
---

The GDS stage passed with the 4 um clearance: the north partitions' last
TopMetal2 fill stripe now has its strap.
