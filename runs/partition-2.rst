partition-2: wire estimates, repair margins and an ECO round that keeps the routing
===================================================================================

``bf_part`` was taken again from its netlist (RTL at commit ``c9e5f82``)
through the whole flow, with the flow at commits ``f947717`` to ``5d8de08``, and
then through a whole sign-off run. Figures are at the slow corner with 5% OCV
and 0.25 ns setup uncertainty unless a line says otherwise.

Routed setup and the wire estimates
-----------------------------------

In partition-1 the placed estimate gave +0.318 ns and the extracted layout
-2.045 ns. The flow estimated wires from the kit's LEF, whose Metal2 gives
0.093 fF/um against the 0.169 fF/um that OpenRCX extracts on this kit, so
placement and its repair saw long nets about half as heavy as they are. The
estimates now use the correlated layer and wire RC that OpenROAD-flow-scripts
keeps for the kit, placement and the clock-tree stage repair to a 0.5 ns
setup margin with 20% slew and capacitance margins, and global route repairs
once more on its own parasitics (to +0.2 ns) before the rows are filled with
decap.

====================================  ============  ============
Stage (flow's own report)             partition-1   partition-2
====================================  ============  ============
placement, repaired                   +0.318        +0.392
clock tree, repaired                  n/a           +0.369
global route, repaired                n/a           +0.035
routed, extracted (ECO's first read)  -2.045        +0.345
after the first ECO stage             -1.221        -0.090
after the ECO round                   n/a           +0.227
====================================  ============  ============

An intermediate run (flow at ``f76d55a``) read the port budgets only once per
stage. Global route's hold repair then counted from a stale clock reference,
and the extracted layout started the ECO at -2.053 ns on the reset recovery
paths. The clock-tree stage and global route now read the budgets again before
they repair.

Final stage and router markers
------------------------------

The final stage extracted the parasitics before it wrote the database and DEF.
OpenRCX reorders each net's wire and drops the router's minimum-area patches,
so the written layout carried 33,178 M2.d, 4,441 M3.d and 1,776 M4.d markers
and sign-off's routing check found 9,759 rule markers, although detailed routing
had ended with none. A check of one 60 x 60 um window found 1,295 markers on
``final.odb`` and none on ``10_route.odb`` and ``11_eco.odb``. The database and
DEF are now written first. With the same routing, sign-off's routing check
passes.

ECO round
---------

The first ECO stage extracts in its own session and so has to route every
signal net again (the reordered wires cannot be read back, DRT-1010). That
reroute moved setup from +0.345 to -0.090 ns on lane rotation products
(``lane_unit[0].u_lane/i_sin_high[23]_reg``). A second stage,
``flow/eco_round.tcl``, extracts in a session of its own, repairs on those
parasitics and reroutes only the nets on new, resized or moved cells and the
nets whose pins changed::

    nets touched by the repair: 16, of which routed before: 12
    routing violations: 0
    antenna violations after the ECO route: 0

One upsized gate and two hold buffers took the flow's final report to +0.227 ns
setup and +0.003 ns hold.

Clock tree
----------

Tree nets longer than 400 um are now buffered (6 nets, 12 buffers), for the
load-gate leaf that spanned 640 um in partition-1 and broke the clock slew limit
at the typical corner. Register arrival is about 2.2 ns, and the sample banks'
branches lead their registers by 0.34 to 0.39 ns::

    branch bank0 tapped at clknet_3_2_1_clk_regs: pins 1.828 1.828 ns, 209 registers within 250 um at 2.167 ns mean (target 1.767)
    branch bank3 tapped at clknet_3_4_1_clk_regs: pins 1.852 1.852 ns, 177 registers within 250 um at 2.224 ns mean (target 1.824)

The clock-tree stage placed 623 hold buffers, global route 71 and the ECO
stages 26 and 2.

Scan chains
-----------

The snakes of all four chains ended on read-data registers, which have no
clear. Each chain now ends on its flop with a clear nearest to that register::

    chain 0 ends on u_sample_mem.sample_bank\[0\].sram_bist_wen_reg, which has a clear, in place of rd_data\[2\]_reg

Key refresh
-----------

Several script edits came after this run's later stages were built, each for
the top and without an effect on the partition: the antenna rounds and the
macro extension became settings that keep the partition's values (5 and 3
rounds, 2 gcells), the ECO stages gained a decap fallback that runs only when
legalisation fails (it did not here), the decap fill moved into a procedure of
its own, and both ECO stages gained an early exit for a level without repair.
The stage keys of ``9_groute``, ``10_route``, ``11_eco`` and ``12_eco`` were
written again by hand for the edited scripts instead of routing the partition
again. A clean ``make`` routes it again from the committed scripts.
