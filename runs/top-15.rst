top-15: split clock trees, shift hold read alone, and the whole sign-off at one lane
====================================================================================

The top was built by make from its placement (run top-14's placement, on the
floorplan with the 4 um clearance above the north partitions), with ``clk``
split into a north and a south tree, branch taps chosen by timing each
candidate, hold in ``shift`` read without the functional ``aclk`` latency,
antenna diodes on the global routes at a 50% margin, and an ECO round that
clears decap round its changed cells. The whole sign-off ran on it::

    signoff run signoff/bf_top.toml --record -j 8 --out build/sig-top15

    SIGNOFF FAIL bf_top (not signed off): 24 passed; failed: drc, lvs, slack, clocks; open: antenna, electrical; not applicable: frozen, rebuilt, faults, record

``drc``, ``lvs``, ``slack`` and ``clocks`` fail only on their pending rows from
run top-13, which the run read at its start: each reports ``nothing fails
under the pending row``, and the rows are taken out. DRC after fill found no
marker in any deck, the density deck included.
LVS compared 63,526 instances, 23,323 nets and 490 ports with no open, short
or port fault. ``antenna`` and ``electrical`` are open, so the top is not
signed off. A second whole run with the rows as they now stand
(``--out build/sig-top15b``) had passed every other check but ``drc`` when
this was written, ``slack``, ``clocks`` and ``lvs`` among them, and its density
deck was still running; its verdict was not reached.

Fill density from the density deck (``drc/density.log``)::

    Activ      Density % = 37.84%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 19.67%  [Min = 15.00%]
    Metal1     Density % = 40.82%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.44%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 39.56%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 49.20%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 53.53%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 48.63%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 65.88%  [Min = 25.00%,  Max = 70.00%]

.. image:: img/top-15_routed.png
   :width: 600

The routed top (``img/top-15_routed.png``; placed: ``img/top-15_placed.png``),
written by ``flow/image.py``.

Clock tree
----------

The south tree clocks the I/O strip, the pixel collars and the spine's foot
(1,715 sinks), the north tree the rest of the spine (1,460). Each is built from
a root buffer at the ``clk`` port::

    split trees: north 1460 and south 1715 sinks, means 1.998 and 2.308 ns; north delayed by 2 buffers to 2.257 ns
    clk: 366 registers on port paths, mean 2.534 ns, 0 later than 0.25 ns after it
    branch pixel_bank0 tapped at clknet_3_0_1_clk_south: pins 2.019 2.019 ns, 150 registers within 250 um at 2.379 ns mean (target 1.979)
    branch pixel_bank3 tapped at clknet_3_5_1_clk_south: pins 2.002 2.002 ns, 157 registers within 250 um at 2.371 ns mean (target 1.971)
    branch u_part0 tapped at net10686: pins 1.020 ns, 193 registers within 250 um at 2.254 ns mean (target 0.140)

The mean arrival at the top's registers fell from 3.7 to 2.5 ns, every port
register is within 0.25 ns of the mean, and the pixel banks lead their
registers by 0.36 to 0.42 ns. The partitions' clock pins are now 0.7 to 0.9 ns
later than their targets: no tree net arrives early enough near them, and the
branch from the port is as late. An attempt to delay both roots until the
partitions' branches met their targets measured each branch from the roots'
input, where a north partition's pin arrives at 3.37 ns over a 1 mm wire, and
added 1.2 ns to every register, so it was dropped. Hold repair covers the
crossing (685 buffers in func and 786 in shift at the tree stage), and
sign-off's slack passes.

ECO round
---------

The first ECO round on this layout found no site for 61 of its 100 new cells
among the locked cells, let every cell move and rerouted 1,110 nets, and the
final stage read setup -4.525 ns on detoured nets (run top-14 has the log
lines). With decap cleared within 20 um of the changed cells, the round
legalised 100 cells with every other cell locked::

    legalisation of the changed cells with 29 decap cells cleared failed: DPL-0036
    legalisation of the changed cells with 241 decap cells cleared failed: DPL-0036
    nets touched by the repair: 237, of which routed before: 154
    routing violations: 0
    antenna violations after the ECO route: 56

A round of 106 antenna diodes after the ECO route was tried once: detailed
routing went from 3,385 markers to 88 in four iterations and then stopped
moving, as in run top-12, and the stage was ended. The round now adds no
diodes, and the 56 nets stay open. The setting and its comment sit in the
top's routing settings, which the global route, route and first ECO stages
also hash, although none of them reads it. Their keys were brought up to date
by hand, so that only the ECO round and later stages ran again. A clean make
rebuilds them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-13
     - top-15
   * - setup, slow (sign-off)
     - +0.089 ns
     - +0.040 ns (``pixel_sram[2].u_sram.wdata[31]_reg``)
   * - setup, slow (flow's final stage)
     - -0.196 ns
     - -0.110 ns
   * - hold, func, fast
     - +0.029 ns
     - +0.030 ns
   * - hold, shift
     - -0.216 ns
     - +0.030 ns (fast), +0.062 ns (slow)
   * - port skew, clk, slow
     - 0.81 ns, 21 registers over 0.5
     - 0.416 ns, none over
   * - slew and capacitance pins
     - 3 and 2
     - 1 and 2
   * - antenna nets
     - 146
     - 56 (worst ``net9597`` on Metal3, ratio 1,035)
   * - decap share of free rows
     - 17.9%
     - 60.1%
   * - die
     - 3,529.44 x 2,041.20 um
     - 3,529.44 x 2,044.98 um, 7,217,634 um2, 1.73:1
   * - placement, spine and strip
     - 51.2% and 54.4%
     - 51.1% and 54.8%
   * - DRC and LVS after fill
     - not run
     - clean
   * - IR drop
     - 0.782% VDD, 0.743% VSS
     - 0.699% VDD, 0.678% VSS
   * - power, workload
     - 295.2 mW
     - 287.9 mW
   * - coverage, mutants
     - 99.3% and 98.8%; 93.3% and 95.0%
     - 99.3% and 98.8%; 93.3% and 95.0%

The flow reads setup 0.15 ns worse than sign-off here, against 0.29 ns at
run top-13. The cause of the gap is not traced.

Own checks
----------

On this run's final netlists and layout:

- scan shift passes through all 20 chains, the four-state check finds 10 and
  35 control bits known for 400 cycles after release;
- BIST on the final netlists passes on every macro; with faults in
  ``u_part2``'s four sample macros and pixel bank 1 it reads ``BIST_FAIL``
  0x00020f00 and names exactly those five (``scripts/bist_macros.py``,
  ``bist_done`` in cycle 5,153 in both runs);
- the checklist passes decap (60.1% of the free row area), spare distance
  (98.1 um straight, 138.7 um Manhattan, at ``pin_diode_58``), the aspect
  ratio and the TopMetal1 share (40.8% each rail); spares are 1.59% of the
  cell area;
- the kit's SRAM layouts in the top's GDS pass;
- flat timing fails: setup -0.110 ns at the slow corner (the flow's
  own parasitics, which read 0.15 ns worse than sign-off's), hold -0.002 ns at
  the fast corner in func and shift (``pixel_address[8]_reg/D``, which
  sign-off reads at +0.030 ns on its own extraction).

BIST per macro, from ``scripts/bist_macros.py``::

    macro                                                         bit  clean  fault expected  fault observed
    bf_tb.dut.u_part2.u_sample_mem.sample_bank[0].u_sram.u_macro    8  pass   fail            fail
    bf_tb.dut.u_part2.u_sample_mem.sample_bank[3].u_sram.u_macro   11  pass   fail            fail
    bf_tb.dut.pixel_sram[1].u_sram.u_macro                         17  pass   fail            fail
    bf_tb.dut.pixel_sram[2].u_sram.u_macro                         18  pass   pass            pass
    clean run: bist_done in cycle 5153, bist_fail 0, BIST_FAIL 0x00000000, response 0
    fault run: bist_done in cycle 5153, bist_fail 1, BIST_FAIL 0x00020f00, response 0

Bits 9 and 10 read as bits 8 and 11 do, and the other 14 macros as bit 18.

IR drop
-------

The sign-off's ``ir`` check reads 0.70% on VDD (8.38 mV) and 0.68% on VSS
(8.14 mV), against the top's share of 0.96%. The maps
``img/ir_bf_top_vdd.png`` and ``img/ir_bf_top_vss.png`` are drawn from its
per-instance voltages by ``scripts/ir_map.py``: the drop is worst in the
spine's middle, farthest from the taps on the north and south edges.

.. image:: img/ir_bf_top_vdd.png
   :width: 300

Not settled here
----------------

The top's 56 antenna nets and its three electrical pins. Diodes on the global routes do not reach them: with layer
jumpers on the global routes as well (75 for 63 nets, a scratch run from this
run's tree stage), detailed routing still left 52 nets over the ratio, and
jumpers alone on the routed layout inserted none. Diodes on the routed layout
stall detailed routing: 106 diodes on this run's ECO database, in a scratch
session without the ECO round's unmarking of congested guides, took the
markers from 1,441 to 131 and 91, and the fourth iteration then stood at 90%
with 29 markers for eight minutes and was stopped. The antenna nets need a
repair after detailed routing that does not stall the router. The electrical
pins sit on wire buffers placed on estimated parasitics in the ECO round. The
partitions' clock pins stand 0.7 to 0.9 ns later than their targets. The flow
reads setup 0.15 ns worse than sign-off.
