Breccia-BF integration notes
============================

These notes are for the chip integrator. They cover what the block needs from
its surroundings: clocks, resets, pins, power taps and the hand-off views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period
     - Source
   * - ``clk``
     - ``clk``
     - 120 MHz
     - 8.333 ns
     - chip clock, three times the 40 MS/s sample rate
   * - ``aclk``
     - ``aclk``
     - 60 MHz
     - 16.667 ns
     - ``clk`` divided by two in the chip, synchronous

The rising edges of ``aclk`` fall on alternate rising edges of ``clk``. The
divider's clock-to-output delays ``aclk`` at the block's pin behind ``clk``.
Paths between the two clocks are timed as synchronous, so the offset must stay
within the range below, which the constraints apply as early and late source
latency on ``aclk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``aclk`` behind ``clk``, minimum
     - maximum
   * - slow (1.08 V, 125 C)
     - 0.30 ns
     - 0.45 ns
   * - typical (1.20 V, 25 C)
     - 0.20 ns
     - 0.30 ns
   * - fast (1.32 V, -40 C)
     - 0.12 ns
     - 0.20 ns

In scan shift the chip bypasses the divider, and both ports carry the same
25 MHz test clock.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - 120 and 60 MHz
   * - ``shift``
     - 1
     - 1
     - 0
     - both 25 MHz
   * - ``bist``
     - 0
     - 0
     - 1
     - 120 and 60 MHz

The three mode pins are static within a mode.

Resets
------

``rst_n`` and ``aresetn`` are active low and may be driven asynchronously. Each
is synchronized inside the block and both asserts and releases there on an edge
of its own clock, so both clocks must run while a reset is held. ``rst_n`` must
be held low for at least 8 ``clk`` cycles and ``aresetn`` for at least 4
``aclk`` cycles. In test mode the synchronizers are bypassed and the tester
drives the asynchronous clears directly.

Test
----

Scan shift runs with ``test_mode`` and ``scan_en`` high and both clock pins
carrying the same test clock of at most 25 MHz. In test mode the reset
synchronizers are bypassed and the clock gates are held open, so both resets
must be held released (high) while shifting. The block has 20 chains, each with its own
``scan_in`` and ``scan_out`` pin.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Length
   * - 0 to 15
     - four in each partition, ``u_part0`` first
     - ``clk``
     - 572 or 573 flops
   * - 16 to 18
     - top
     - ``clk``
     - 1,058 flops each
   * - 19
     - top
     - ``aclk``
     - 836 flops

Chain lengths are those of the handed-over build (run release-1.2). Each level's build folder lists every
chain in shift order in ``scan_chains.csv``. Every ``scan_out`` is known after
reset.

Memory BIST runs March C- on all 20 SRAM macros at once at 120 MHz. It starts
when the core reset is released with ``bist_mode`` high, or by a write of
``CTRL.BIST_START`` over AXI4-Lite. ``bist_done`` rises when it ends and stays
high, and ``bist_fail`` is then high if any macro failed. The ``BIST_FAIL``
register names the failing macros (bits 15 to 0 for the sample macros, bits 19
to 16 for the pixel banks). Both results hold until the next BIST start or core
reset.

Outline
-------

The block is 3,529.44 x 2,052.54 um (7.244 mm2, 1.72:1) at release 1.2, with
its long edge south, two rows of 3.78 um taller than release 1.1. Each
partition is 1,600.32 x 820.26 um (run release-1.2). The signal pins and the
south supply taps stand where release 1.1 had them, and the north supply taps
move up with the north edge.

Pins
----

Every pin is on the south edge, in the order of the pin-order file, which is
frozen with the RTL. The sample stream sits under the spine's foot, the tile
stream east of it, the AXI4-Lite port, ``irq`` and the test pins west of it,
and ``clk`` and ``rst_n`` at the foot.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Budget outside the block
   * - sample stream
     - 259
     - 3.3 ns each way, neighbour adjacent
   * - tile stream
     - 67
     - 3.75 ns each way, neighbour adjacent
   * - AXI4-Lite and ``irq``
     - 113
     - 8.3 ns each way, fabric far
   * - test
     - 46
     - static or 25 MHz
   * - clocks and resets
     - 4
     -

Port delays count from the mean clock arrival at the block's port registers.

Power
-----

The block has one supply, VDD and VSS at 1.2 V nominal. The chip grid feeds each
rail through six TopMetal2 taps, three on the north edge and three on the south,
at one sixth, one half and five sixths of the block's width. The taps lie on
the supply ring's TopMetal2 sides and are 10 um long and 8 um deep. VDD is on
the outer side, 0.68 to 8.68 um in from the north and south edges, and VSS on
the inner side, 13.68 to 21.68 um in (run release-1.3). Chip TopMetal2 that
runs beside these sides for more than 50 um must keep 5 um from them, by the
kit's rule TM2.bR for lines wider than 5 um. The static drop
limit is 2% per rail at 1.25 times the power of full-aperture beamforming,
which the block shares out as 0.64% inside a partition and 0.96% in the top at
beamforming power.

.. list-table:: Static drop at beamforming power, from the sign-off's ``ir`` check
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share
     - Run
   * - ``bf_part``
     - 0.026% (0.312 mV)
     - 0.030% (0.357 mV)
     - 0.64%
     - release-1
   * - ``bf_top``, partitions' current included
     - 0.698% (8.38 mV)
     - 0.678% (8.14 mV)
     - 0.96%
     - release-1

The top's analysis feeds each rail at its TopMetal2 taps and draws each
partition's current at one node near the partition's centre (run ir-2). The maps in
``runs/img/ir_*.png`` are drawn from the sign-off's per-instance voltages by
``scripts/ir_map.py``. The worst drop of the top lies in the spine's middle,
farthest from the north and south taps.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and collects each
level's set in ``build/handoff/LEVEL/``, named after the level (``bf_top.gds``,
``bf_top_slow.spef``, ``bf_top.func.slow.sdc`` and so on) with a ``SHA256SUMS``
list. The table gives the files as the flow writes them in ``build/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - filled GDS, both levels
     - ``final.gds``
     - ``flow/gds.py`` on the routed DEF, with the partitions' own GDS at the top
   * - netlist, both levels
     - ``final.v``
     - the final stage, without filler and decap cells
   * - parasitics, both levels
     - ``final.spef`` (typical), ``final_slow.spef``, ``final_fast.spef``
     - OpenRCX in the final stage, with the capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one
   * - DEF and database, both levels
     - ``final.def``, ``final.odb``
     - the final stage
   * - abstracts
     - ``bf_part.lef``, ``bf_top.lef``
     - ``flow/abstract.tcl`` on the routed layout, and ``flow/top_antenna.tcl`` for the antenna data of the top's pins
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``flow/abstract.tcl``, one session per corner, with the extracted parasitics
   * - clock insertion delays
     - ``LEVEL_slow.latency``, ``LEVEL_typical.latency``, ``LEVEL_fast.latency``
     - ``flow/abstract.tcl``, beside each timing model
   * - constraints, each mode and corner
     - ``LEVEL.MODE.CORNER.sdc``, written straight into ``build/handoff/LEVEL/``
     - ``scripts/handoff_timing.tcl`` from ``sdc/LEVEL.MODE.sdc``, which are written by hand
   * - pin order
     - ``flow/bf_top.pins``, ``flow/bf_part.pins``
     - by hand, frozen with the RTL

The flow, the timing models, the SPEF files, sign-off and the flat timing
check all rest on the kit's own Liberty (standard-cell library revision 0.1.4,
``$PDK_ROOT/ihp-sg13g2/libs.ref``), cells and SRAM alike. The flow platform's
copy is an earlier revision (0.1.3), which times the top's slowest path about
0.15 ns faster (run top-16) and is not used.

The top's views are written with the partitions read as macros from their own
views, and the top's own flow runs on the same partition views as hand-off and
sign-off, written from the partition's routed and extracted layout. Views from
the partition's clock-tree stage gave the top's tree a latency that the routed
partition does not have, and the partition sums then missed hold at the row
adders by up to 0.7 ns (run top-3).

Constraints
~~~~~~~~~~~

Each mode's SDC counts the port delays from one register of the level, the one
whose clock arrives nearest the mean arrival at the level's registers (see
Pins). The committed files find that register with the sign-off tool's clock
arrival procedures (``at_mean_arrival``), which a chip's timing session does
not have. The hand-off therefore has one file for each mode and corner,
``LEVEL.MODE.CORNER.sdc``, in which the register is named. It is the mode's SDC
with the procedures' ``source`` taken out and each reference written as
``-clock clk -reference_pin [get_pins {REGISTER/CLK}]``. The top's files also
fix the divider offset of ``aclk`` at the file's corner (see Clocks), which the
committed file takes from the sign-off tool's environment. Any OpenSTA session
reads the files as they are.

``scripts/handoff_timing.tcl`` finds the register in one OpenSTA session for
each level, mode and corner. The session reads the hand-off netlist, the
corner's Liberty of the kit's cells and of the SRAM macro (at the top also the
partition's timing model) and the corner's SPEF, and then the committed SDC
with the clocks propagated. Sign-off times each level in OpenROAD, where the
procedures leave the clock pins of macros out of the mean. A plain OpenSTA
session counts them and then chooses another register for ``clk`` at the top,
so the session holds the macros' clock pins at 0 while the SDC is read. The
register depends on the corner and not on the mode, and an OpenROAD session
chose the same one at every level, mode and corner.

.. list-table:: Reference registers, clock pin ``CLK`` of each (run release-1.2)
   :header-rows: 1

   * - Level
     - Clock
     - slow
     - typical
     - fast
   * - ``bf_part``
     - ``clk``
     - ``ld_data_q[100]_reg``
     - ``ld_data_q[61]_reg``
     - ``lane_unit[0].u_lane/rotated_q[17]_reg``
   * - ``bf_top``
     - ``clk``
     - ``u_ctrl.shadow_tx_col_step[142]_reg``
     - ``u_compound.bank_sum_q[23]_reg``
     - ``u_sample_in.beat_data[45]_reg``
   * - ``bf_top``
     - ``aclk``
     - ``u_regs.read_address[6]_reg``
     - ``u_regs.write_address[3]_reg``
     - ``tx_base[246]_reg``

The names belong to the netlist beside them, so every ``make handoff`` writes
the files again.

A second session reads each written file back with the same views, and the
worst setup and hold slack at every input and output port (the clock ports
aside) is compared with the first session's, which read the committed SDC.
``make handoff`` fails and writes no ``SHA256SUMS`` on a difference above 1 ps,
on a port that is timed in one session and not in the other, and on a session
that does not finish. The table goes to ``build/handoff/constraints.txt``, each
session's log, slacks and differences to ``build/handoff/constraints/``. The 36
sessions run four at a time on one thread each and take about 3 minutes.

.. list-table:: Read-back of the hand-off constraints (run release-1.2)
   :header-rows: 1

   * - Level
     - Mode
     - Ports
     - Checks without a path
     - Worst setup slack, slow
     - Worst hold slack, fast
     - Largest difference
   * - ``bf_part``
     - func
     - 369
     - 4
     - 0.793 ns
     - 0.034 ns
     - 0 ps
   * - ``bf_part``
     - shift
     - 369
     - 4
     - 9.576 ns
     - 0.034 ns
     - 0 ps
   * - ``bf_part``
     - bist
     - 369
     - 4
     - 0.793 ns
     - 0.034 ns
     - 0 ps
   * - ``bf_top``
     - func
     - 486
     - 82
     - 0.141 ns
     - 0.033 ns
     - 0 ps
   * - ``bf_top``
     - shift
     - 486
     - 82
     - 13.429 ns
     - 0.033 ns
     - 0 ps
   * - ``bf_top``
     - bist
     - 486
     - 82
     - 0.141 ns
     - 0.033 ns
     - 0 ps

Every slack agreed to the 0.01 ps that the table prints, at all three corners. The
checks without a path are those of the mode pins and, at the top, of the 26
unused inputs, of the 11 outputs tied to 0 and of the hold from the resets,
which the top's SDC does not check. In shift the resets are held released and
have no path either. On a copy of run top-24's hand-off the check failed on each of
three faulty files: the partition's fast func file with the slow corner's
register (734 checks, up to 4.7 ps), the top's slow func file with the register
that a plain session chooses (732 checks, up to 3.0 ps), and the top's typical
shift file without the ``-min`` output delay of ``smp_ready`` (its hold
untimed).

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` in a session of its
own corner, because with several corners loaded the fast model took the slow
corner's delays. The session reads the functional constraints without their
port drivers, loads and port delays, and without clock uncertainty or the
source latency of ``aclk``, which the chip applies itself. The writer's check
arcs are scalars at ideal slews without derates, and its clock-to-output arcs
give the latest delay alone, so ``flow/abstract.tcl`` replaces their tables
with the block's own timing at each slew and load of the table axes. It first
compares the writer's check arcs with its own figures at ideal slews without
derates and stops on a difference above 1 ps.

.. list-table::
   :header-rows: 1

   * - Arc
     - Table axes
     - Derates inside the arc
   * - setup and hold, to the rising edge of ``clk`` (and of ``aclk`` at the top)
     - clock pin slew 0 to 0.4 ns, data pin slew 0 to 2.4 ns
     - the block's own, 0.95 early and 1.05 late on cells and nets
   * - clock to output, latest
     - clock pin slew 0 to 0.4 ns, load 0 to 0.4 pF
     - none
   * - clock to output, earliest
     - clock pin slew 0 to 0.4 ns, load 0 to 0.4 pF
     - none

The setup and hold arcs count the block's own clock tree from its clock pin,
about 2.1 ns in the partition at the slow corner. The chip's ``-cell_delay``
and ``-net_delay`` derates do not reach a check arc, so the arc carries the
block's derates itself: setup takes the late data path and the early tree, and
hold the early data path and the late tree. No further derate applies to a
check arc at the chip. A ``-cell_check`` derate must not be set on the block's
cell, since it would derate the tree a second time.

The clock-to-output arcs are written without derates, and the chip's
``-cell_delay`` derate scales each of them whole (1.05 on the latest, 0.95 on
the earliest at the top), which is the derate that the block's own constraints
put on the cells and nets inside. The chip's ``-net_delay`` derate applies to
its own nets outside the pins. Each output has both arcs. The earliest carries
``min_delay_flag : true`` and the SDF condition ``early``, because OpenSTA keeps
only one of two arcs that agree in pins, role and condition. A timing tool then
reads them as parallel arcs and uses the latest for setup and the earliest for
hold. At the partition's outputs the earliest is up to 55 ps at the slow corner (42 ps typical, 33 ps fast) shorter than the
latest (run views-1).

The check tables take each slew at the block's pin. A table is the data pin
slew's row at an ideal clock slew plus the clock slew's shift at an ideal data
slew, because the data path and the block's clock tree meet only at the
register. The output tables are measured at the load outside the pin, so the
output pins carry no capacitance of their own. The axes cover the slews that
the top's extracted layout gives the partition pins (run views-1):

.. list-table::
   :header-rows: 1

   * - Corner
     - Data pins
     - ``clk`` pins
   * - slow
     - 0.09 to 2.29 ns, 99% below 1.43 ns
     - 54 to 72 ps
   * - typical
     - 0.06 to 1.93 ns, 99% below 0.85 ns
     - 37 to 49 ps
   * - fast
     - 0.04 to 1.64 ns, 99% below 0.53 ns
     - 26 to 33 ps

The largest data slews are on ``ld_data``, whose bus runs about 2 mm from the
spine to the north partitions. Tables are read straight on past their last
point, and slews or loads beyond the axes are outside what the check covers.
Falling-edge checks and launches are not modeled, and ``flow/abstract.tcl``
stops if an input reaches one.

Clock insertion delays
~~~~~~~~~~~~~~~~~~~~~~

The models carry no clock insertion arcs. The earliest and latest arrival of
each clock at the block's registers and macros, counted from the clock pin
without derates at an ideal clock slew, are written beside each model. The
partition's file has the one line ``min MIN max MAX``. Beside it,
``bf_part_CORNER.crossing`` gives the mean clock arrival, with the
partition's own derates and at an ideal clock slew, at the registers behind its
functional pins, and the
top's clock plan clocks each partition's pin that much ahead of the top's
registers that exchange data with it (specification, clock trees). The top's
file has a line per clock, ``CLOCK min MIN max MAX reference REFERENCE``, with
the partitions' own trees counted from their files. ``REFERENCE`` is the
arrival at the register from which the top's port budgets count, the register
whose arrival is nearest the clock's mean (``at_mean_arrival`` in the SDC),
taken midway between its early and late arrival.

.. list-table:: Clock insertion delays in ns (run views-1)
   :header-rows: 1

   * - Corner
     - ``bf_part`` ``clk``
     - ``bf_top`` ``clk``
     - ``bf_top`` ``clk`` reference
     - ``bf_top`` ``aclk``
     - ``bf_top`` ``aclk`` reference
   * - slow
     - 1.409 to 2.115
     - 1.995 to 3.031
     - 2.418
     - 1.900 to 2.294
     - 2.081
   * - typical
     - 0.884 to 1.327
     - 1.194 to 1.921
     - 1.487
     - 1.187 to 1.464
     - 1.302
   * - fast
     - 0.601 to 0.889
     - 0.784 to 1.317
     - 0.989
     - 0.793 to 0.989
     - 0.872

None of the figures includes the divider's offset of ``aclk`` (see Clocks),
which the top's SDC applies as source latency. To reproduce a port budget at
the chip, the budget is counted from the clock's edge at the block's pin plus
``REFERENCE``, and for ``aclk`` plus the divider's offset as well. At the slow
corner, for example, a sample input launched on a ``clk`` edge at the ``clk``
pin must reach its pin at most 5.72 ns after that edge (2.418 ns of
reference and 3.3 ns of budget) and no earlier than the reference. The
budgets matter where the chip checks the block's sign-off assumptions, since
the timing models time the ports themselves.

Abstracts
~~~~~~~~~

Each abstract carries the pins and the blockages of every routing layer
(``write_abstract_lef -bloat_occupied_layers``). The top's abstract also gives
each signal pin the gate area and diffusion area that its net reaches in the
routed top, in the form of the kit's cell LEF: ``ANTENNADIFFAREA``, then
``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA``, on each layer of the pin's
shapes (Metal2). The gate area sums the kit's figure for every input pin on the
net, and the diffusion area that of every driver and antenna diode on it. A
net that reaches a partition pin takes the partition's figures from its
abstract, or, where that has none, from the nets of the partition's routed
DEF.

At run views-1 the gate areas run from 0.109 to 0.902 um2 over 410 pins and
the diffusion areas from 0.299 to 9.475 um2 over 134 pins. The 26 inputs that
the design leaves unused (``s_axi_awprot``, ``s_axi_arprot``, ``s_axi_wstrb``
and ``s_axi_wdata[31:16]``) reach nothing and carry no antenna data.

Timing model check
~~~~~~~~~~~~~~~~~~

``scripts/check_views.tcl`` compares each level's models with the level's own
timing at its ports, in one OpenROAD session per level and corner. The session
reads the final netlist with the corner's parasitics and adds one instance of
the model beside it, on ports of its own, so that both are timed together under
the same conditions: the derates of ``sdc/bf_top.func.sdc``, the mode pins and
timing exceptions of the level's functional SDC, ideal clock sources, and the
same slews and loads at both sets of ports. Every input is timed from its
arrival at 0, and its setup and hold margins are compared, as are the earliest
and latest arrival at every output from the rising edge of each clock. The
latency file is compared with the insertion delays of the flat netlist. An arc
passes when model and netlist agree within 20 ps, and a setup or hold arc also
within 5% of the netlist's figure where that is larger. A port or arc found on
one side only, a model arc left uncompared, a missing or unreadable file, or a
falling clock edge at a port fails the check.

Each level is compared at three points. The partition's points run from the
smallest to the largest slews that the top gives its pins (table above), with
0.005, 0.010 and 0.050 pF at its outputs. The top's points are 0.5 ns of input
slew with 0.1 ns at the clocks and 0.05 pF, 1.5 ns with 0.3 ns and 0.1 pF, and
the drivers and loads of its own SDC.

.. list-table:: Worst difference, model minus netlist, in ps (run views-1)
   :header-rows: 1

   * - Level
     - Corner
     - Arcs compared
     - Setup
     - Hold
     - Latest
     - Earliest
     - Insertion
     - Result
   * - ``bf_part``
     - slow
     - 4,400
     - -1.3
     - 1.7
     - -0.4
     - -0.3
     - below 0.1
     - pass
   * - ``bf_part``
     - typical
     - 4,400
     - -4.0
     - 3.7
     - below 0.1
     - below 0.1
     - below 0.1
     - pass
   * - ``bf_part``
     - fast
     - 4,400
     - -3.8
     - 3.3
     - below 0.1
     - below 0.1
     - below 0.1
     - pass
   * - ``bf_top``
     - slow
     - 5,346
     - 20.2
     - -35.1
     - -3.7
     - 8.0
     - 0.2
     - fail
   * - ``bf_top``
     - typical
     - 5,346
     - 19.2
     - -25.3
     - 2.7
     - 5.5
     - 0.6
     - pass
   * - ``bf_top``
     - fast
     - 5,346
     - 17.4
     - -20.1
     - 2.5
     - 4.3
     - -0.1
     - pass

The top fails at the slow corner on one arc, the setup of ``smp_data[20]``
for a falling input, 20.2 ps against 20.0 ps, and its largest hold difference
is on the same pin. Both come from the third point alone, where the SDC's
sg13g2_buf_2 drives the pins (0.0 and 3.8 ps at the other points). The model
gives each input its net's whole capacitance as one lumped load, 0.115 pF on
``smp_data[20]``, so the driver gives the model's pin a slower slew than it
gives the extracted net. The model is then pessimistic for setup and
optimistic for hold by up to 35 ps at the slow corner on the longest input
nets, whenever the chip drives them with a weak cell right at the pin.

The figures come from ``CORNER=slow LEVEL=bf_part BUILD_DIR=build/bf_part
openroad -no_init -exit scripts/check_views.tcl`` and the same command for each
level and corner, which ``make check-views`` runs with its logs in
``build/checks/``. The SRAM macro has a Liberty view at each of the three
corners and ``flow/kit.tcl`` reads the one of the corner, so none of the
figures is an estimate. Note that the macro's fast view is characterized at
-55 C and the standard cells' at -40 C.

Final databases
---------------

A later change to either level starts from the final files of the build that
wrote the hand-off, in ``build/LEVEL/``, and from the level's checklist.

.. list-table::
   :header-rows: 1

   * - Item
     - File
     - Content
   * - database
     - ``build/bf_part/final.odb``, ``build/bf_top/final.odb``
     - the routed layout with its metal fill
   * - netlist
     - ``build/LEVEL/final.v``
     - the hand-off netlist, without filler and decap cells
   * - parasitics
     - ``build/LEVEL/final.spef`` (typical), ``final_slow.spef``, ``final_fast.spef``
     - the final extraction, with the fill as grounded metal
   * - spare cells
     - ``build/checks/checklist_LEVEL.log``
     - the spare groups, their share of the level's cell area and the farthest cell from a spare, from ``make checklist``

Open items
----------

Release 1.2 gives SIGNOFF PASS at both levels on the kit's own Liberty (run
release-1.2); release 1.0 was signed off on the flow platform's copy of the
cell library (run release-1). The state of each item:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - the top's setup on the kit's Liberty
     - closed: +0.213 ns at sign-off and +0.052 ns in flat timing with grounded fill (run release-1.2)
   * - metal fill in the parasitics
     - in the database and in the final extraction as grounded metal from run partition-8 on; sign-off's own extraction sees no fill. Flat timing reads setup with grounded fill and hold both with and without fill (run release-1.2: hold +0.033 ns with fill and +0.033 ns without at the fast corner)
   * - antenna at the partition inputs
     - the partition's abstract carries gate and diffusion areas per pin; the diodes beside partition inputs and the gates that partition outputs drive stay, since without them 144 nets of the release top break the ratio
   * - extra DRC rule decks
     - run by the whole sign-off at both levels on the release layouts (run release-1.2): 862 rules, no marker at either level; at the top the partitions and SRAM macros are black boxes
   * - margins close to their bounds
     - the top's IR drop on VSS 0.929% against its share of 0.96%, hold +0.033 ns at the fast corner (run release-1.2)
   * - output ports
     - closed: every output's buffer drives its port alone, within 100 um of the pin (checklist, run release-1.2)
   * - crossing hold buffers
     - the first ECO round takes out the hold buffers that the tree stage put on the crossing nets before the trim, and its hold repair puts back those that hold needs: 63 out and 20 back in run release-1.2
   * - the top's I/O strip utilization
     - closed: 51.9% at placement, spine 52.6%, with 24 strip rows held to the outline limit (run release-1.2); release 1.1 had placed it at 55.6%
