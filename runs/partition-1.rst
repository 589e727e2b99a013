partition-1: the partition through scan, clock tree, routing and ECO
=====================================================================

``bf_part`` was taken from its netlist (RTL at commit ``c9e5f82``) through scan
insertion, spare cells, the clock tree, decap, routing, one ECO round on the
extracted layout and the final stage, with the flow at commits ``733a47d`` to
``3647655``. Figures are at the slow corner with 5% OCV and 0.25 ns setup
uncertainty unless a line says otherwise.

Floorplan, scan and spares
--------------------------

The floorplan now counts the scan flops' area (44,475 um2) ahead of sizing the
logic band, so the partition grew from 994.14 to 1,047.06 um in height at the
same 53% band utilization. All 3,064 flops became sg13g2_sdfrbpq_1 and form four
chains of 766. Spare groups::

    60 spare groups of 16 cells on a 140 um grid, 9798 um2 against 529304 um2 of cells (1.85%)

A first pass set the spares' do-not-touch flag before the supplies were
connected, which left them without VDD and VSS (ODB-0383). The flag is now set
after ``global_connect``.

Clock tree
----------

The tree has a depth of 8 to 9 on the gated lane and delay branch (2,340 sinks)
and 7 to 8 on the free branch. Register arrival is about 2.0 ns. The sample
banks' branches (``clock_tree.txt``)::

    branch bank0 tapped at clknet_2_0_0_clk_regs: pins 1.609 1.609 ns, 237 registers within 250 um at 2.002 ns mean (target 1.602)
    branch bank1 tapped at clknet_3_6_0_clk_regs: pins 1.658 1.658 ns, 311 registers within 250 um at 2.002 ns mean (target 1.602)
    branch bank2 tapped at clknet_2_0_0_clk_regs: pins 1.614 1.614 ns, 163 registers within 250 um at 2.017 ns mean (target 1.617)
    branch bank3 tapped at clknet_2_2_0_clk_regs: pins 1.567 1.567 ns, 190 registers within 250 um at 1.998 ns mean (target 1.598)

So the banks lead their registers by 0.34 to 0.43 ns. The first tree run had
looked for taps only within 250 um and reached leads of 0.19 to 0.34 ns; the
search now widens until a tap lies within 0.08 ns of the target.

Hold repair inserted 684 buffers. A first tree run had inserted 1,671, because
the port budgets were still read against ideal clocks (hold -1.83 ns at the
``ld_data`` inputs); the constraints are now read again once the tree stands.
Setup repair also buffered ``scan_en`` (545 buffers), which fans out to every
scan flop. After the tree the placement estimate read +0.038 ns of setup and
+0.050 ns of hold.

Routing
-------

Global route left 4 overflows, on Metal1 and Metal4 beside bank 0's branch
buffer, where the bank's halo leaves no Metal1 capacity::

    Metal1            4859          1526           31.41%             1 /  0 /  2
    Metal4          198191         37573           18.96%             1 /  1 /  2

``repair_antennas`` cannot run after such a global route (its incremental
route stops with GRT-0232), so antennas are repaired after detailed routing.
Detailed routing reached 0 violations (9,511 after the first iteration, 2,713
after the second). ``check_antennas`` found 144 nets; after diodes and a second
route 6 were left. Decap took 25,306 sg13g2_decap cells before routing, and
filler the rest.

Extracted timing and ECO
------------------------

With OpenRCX parasitics the routed partition read -2.045 ns of setup (115
endpoints, TNS -62.5 ns), where the placement estimate had +0.038 ns. The worst
path ends at ``lane_unit[0].u_lane/q_cos_low[21]_reg``: the register stands
335 um from the sg13g2_xor2_1 that drives it, which takes 0.96 ns into 84 fF.

The new ``11_eco`` stage repairs on the extracted layout, then routes every
signal net again along its guides, because detailed routing cannot read back
its own off-grid jogs at pins (DRT-1010 on 29 nets at the SRAM pin edges and
ports, then on a cell pin in ``u_delay``). Repair resized 181 cells and
swapped 108 pin pairs, estimated at -0.428 ns. After the second route and a
new extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - routed (``10_route``)
     - after ECO (``final``)
   * - setup WNS, slow (ns)
     - -2.045
     - -1.221
   * - setup TNS (ns)
     - -62.5
     - -13.8
   * - hold WNS, both corners (ns)
     - 0.000
     - +0.036
   * - routing violations
     - 0
     - 0
   * - antenna nets (``check_antennas``)
     - 6
     - 1

Sign-off's own extraction gives -1.317 ns in ``func`` and ``bist`` (63 of
6,741 endpoints, TNS -18.2 ns), 128 pins over the slew limit (worst the sample
banks' ``A_DIN`` pins, 1.45 ns against 0.60) and 74 over the capacitance limit
(the read-data registers driving the gather, up to 449 fF against 300).

Stages kept across edits
------------------------

The global route, detailed route and ECO stages were kept across later script
edits that leave the partition's result unchanged (decap rows that end at the
row's edge, routing settings written out at their former values, antenna repair
only on a clean route), and their keys were refreshed by hand instead of
rerunning. A clean ``make`` runs them again from the committed scripts.

Not done
--------

The lanes' rotation products miss setup by up to 1.3 ns once routed, and a
second ECO round was not run. The remaining slew and capacitance misses need
buffering on the bank inputs and the read-data fan-out. The placement estimates
that the repairs before routing rely on read these nets short.
