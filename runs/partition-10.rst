partition-10 and partition-11: the partition with spares for a change in metal and the new ECO guards
=====================================================================================================

Run partition-10 built the partition in a checkout of commit ``f323074`` from
run release-1.1's stages up to global placement, whose inputs had not changed
(synthesis gave the same netlist byte for byte). Placement onward ran anew
with the new spare groups and the output port buffers that drive their ports
alone. Its views carried run top-25.

Placement, tree and routing::

    26 spare groups of 23 to 23 cells within 147 um, 7123 um2 against 366278 um2 of cells
      expected at the end (1.91%)
    26 spare flops on the tree
    after the tree: setup +0.347 ns, hold +0.049 ns (release 1.1: +0.269 and +0.046)
    global route: setup +0.092 ns, hold -0.086 ns
    routing violations: 0

The ECO stage of that commit still routed every signal net again (24,162) and
ended at +0.058 ns of setup on its own extraction without fill. The round after
it ended at +0.034 ns with grounded fill and +0.031 ns of hold at the fast
corner, with no new violation.

Sign-off of the partition (``signoff run signoff/bf_part.toml``) passed every
check but the record, whose partition rows still hold run partition-6's
figures on the older library::

    fail setup_slack_ns: 0.26389, recorded as 0.45871 (within 0.167)
    SIGNOFF FAIL bf_part (not signed off): 29 passed; failed: record

.. list-table:: Sign-off figures of run partition-10
   :header-rows: 1

   * - Figure
     - partition-10
     - release-1.1
   * - setup slack (worst)
     - +0.264 ns
     - +0.305 ns
   * - hold slack (worst, fast)
     - +0.031 ns
     - +0.034 ns
   * - power at beamforming
     - 64.33 mW
     - 64.18 mW
   * - IR drop
     - 0.043%
     - 0.031%
   * - cell area
     - 376,116 um2
     - 376,190 um2

The spare flops did not disturb the logic checks: equivalence, structure,
crossings and the gate-level bench passed. The checklist gave the spares at
1.89% of the partition's cell area, each type within 139.5 um of every cell
(the flop 139.3 um), and failed one output: ``scan_out[0]`` was driven by a
placement repair buffer (``wire7976``, sg13g2_buf_8) 1,262 um from its pin,
which the port stage had taken as the port's own buffer because it was the
net's only cell. A lone buffer now counts only within 25 um of the pin
(commit ``1edef58``).

On a copy of the final database with the sg13g2_nand3_1 pairs of the nine
groups on the first lattice line taken out and one spare flop's reset pin
left open, the checklist failed as it should::

    spare flops on a clock port's tree, inputs held   spare_0_1_1_flop_clk/RESET_B not held by L_HI   FAIL
    spare sg13g2_nand3_1                              34, 293.0 um from cells (place7219)             FAIL
    spare groups with two of each logic type, both ties and a flop   9 short: 0_0_0 nand3, ...        FAIL

partition-11
------------

The same checkout was brought to commit ``1edef58`` and the partition rebuilt
from global routing, with placement and the tree held as built (their inputs
changed only for a second clock's spare flops and the top's rounds). The new
ECO stage extracted in sessions of its own and routed again only what its
repair touched::

    cells that were there before and moved: 104 (limit 500)
    nets touched by the repair: 160, of which routed before: 145
    func slow setup -0.259 -> +0.009 ns, func fast hold -0.032 -> +0.031 ns (with fill and without)
    endpoints violating after and not before: 0

The round after it then failed its closing check, as it should, on one
endpoint that its own routing had left violating::

    new func slow setup {lane_unit[0].u_lane/rotated_i[15]_reg/D} - -0.025
    Error: eco_round.tcl, 998 eco_round: 2 endpoints violate anew or lost more than 0.020 ns

The round repaired hold once more after its routing where that was the only
miss, but never setup. It now repairs setup the same way, with every other
cell locked, before it judges the round (commit ``cc00e2a``), and the round
was run again on the same input.

Run again so, the round's first closing check found the same two endpoints,
and the repair after its routing sized cells on six nets, routed them again
and ended with no violation::

    repaired again after the round's routing: 0 cells added less decap cleared, 0 drivers sized up,
      6 nets routed again, routing violations 0
    func slow setup +0.009 -> +0.082 ns, func fast hold +0.031 -> +0.033 ns
    endpoints violating after and not before: 0

The checklist on partition-11's final layout passed every figure: spares at
1.88% with every type within 139.5 um, decap 71.1% of the free row area, and
all 52 output ports driven by a buffer that drives the port alone, the
farthest 51.9 um from its pin (``ps_data[40]``).

Sign-off of partition-11 (``signoff run signoff/bf_part.toml``) passed every
check::

    SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    setup_slack_ns=0.31215 hold_slack_ns=0.033148 power_mw=64.317 cell_area_um2=3.7841e+05
      wire_length_um=1.2793e+06

Its record check passed because +0.312 ns lies within 0.167 ns of the stale
+0.459 ns. The record was left as it stands, for the release build to renew.

.. image:: img/partition-11_routed.png

The partition of run partition-11 after routing: the spare groups lie in the
logic band with the rest of the cells.
