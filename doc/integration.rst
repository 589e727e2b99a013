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
     - 1,057 or 1,058 flops
   * - 19
     - top
     - ``aclk``
     - 837 flops

Chain lengths are those of run release-1. Each level's build folder lists every
chain in shift order in ``scan_chains.csv``. Every ``scan_out`` is known after
reset.

Memory BIST runs March C- on all 20 SRAM macros at once at 120 MHz. It starts
when the core reset is released with ``bist_mode`` high, or by a write of
``CONTROL.BIST_START`` over AXI4-Lite. ``bist_done`` rises when it ends and stays
high, and ``bist_fail`` is then high if any macro failed. The ``BIST_FAIL``
register names the failing macros (bits 15 to 0 for the sample macros, bits 19
to 16 for the pixel banks). Both results hold until the next BIST start or core
reset.

Outline
-------

The block is 3,529.44 x 2,044.98 um (7.218 mm2, 1.73:1), with its long edge
south. Each partition is 1,600.32 x 820.26 um (run release-1).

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
at one sixth, one half and five sixths of the block's width. The static drop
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
``bf_top_slow.spef``, ``bf_top.func.sdc`` and so on) with a ``SHA256SUMS``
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
   * - partition abstract
     - ``bf_part.lef``
     - ``flow/abstract.tcl`` on the routed partition
   * - partition timing models
     - ``bf_part_slow.lib``, ``bf_part_typical.lib``, ``bf_part_fast.lib``
     - ``flow/abstract.tcl``, one session per corner, with the extracted parasitics
   * - constraints
     - ``sdc/bf_top.func.sdc``, ``sdc/bf_top.shift.sdc``, ``sdc/bf_top.bist.sdc``
     - by hand
   * - pin order
     - ``flow/bf_top.pins``, ``flow/bf_part.pins``
     - by hand, frozen with the RTL

The flow, the partition's timing models and the SPEF files rest on the kit's
own Liberty (standard-cell library revision 0.1.4). Sign-off and the flat
timing check read the flow platform's copy of the kit's Liberty (revision
0.1.3), which times the top's slowest path about 0.15 ns faster (run top-16).
A chip-level timing run on the kit's own Liberty therefore reads the block's
slack as the flow does, with that margin left.

The timing models carry no clock insertion arcs. The partition's own insertion
delay at each corner is written beside its model (``bf_part_CORNER.latency``),
and the top's clock plan leads each partition's clock pin by that amount. The
top's own flow runs on the same views as hand-off and sign-off, written from
the partition's routed and extracted layout. Views from the partition's
clock-tree stage gave the top's tree a latency that the routed partition does
not have, and the partition sums then missed hold at the row adders by up to
0.7 ns (run top-3).

Timing model check
~~~~~~~~~~~~~~~~~~

The timing models are compared with the partition's own timing at its ports by
``scripts/check_views.tcl``, in one OpenROAD session per corner. Each session
reads the partition's final netlist with the corner's parasitics and the
functional constraints as ``flow/abstract.tcl`` reads them, without port
drivers, with propagated clocks and without derates or clock uncertainty. Every
signal port is then timed from or to the rising edge of ``clk`` with no delay
outside the partition. The models' setup, hold and clock-to-output arcs count
from the ``clk`` pin through the partition's own clock tree, as the flat paths
do, so neither side adds the insertion delay of ``bf_part_CORNER.latency``. That
file is compared separately with the earliest and latest clock arrival at the
partition's registers and macros.

The setup and hold arcs are scalars written at the ideal slew of the driverless
input ports, so the flat figures are taken at zero input slew as well. Outputs
carry 0.010 pF, the load that the functional constraints place on every output.
The model's clock-to-output table is read at that load plus the pin's own
capacitance, because the top adds the pin capacitance to the net it drives. An
arc passes when the model and the flat partition agree within 20 ps or 5% of
the flat figure, whichever is larger. A port or arc found on one side only, a
missing or unreadable file, or a path on the falling edge of ``clk`` fails the
check.

.. list-table:: Worst difference, model minus flat partition
   :header-rows: 1

   * - Corner
     - Arcs compared
     - Setup and hold
     - Clock-to-output
     - Insertion delay
     - Result
   * - slow
     - 1,364
     - below 0.1 ps
     - -2.7 ps (``scan_out[1]``)
     - below 0.1 ps
     - pass
   * - typical
     - 1,364
     - below 0.1 ps
     - -3.4 ps (``scan_out[0]``)
     - -2.5 ps
     - pass
   * - fast
     - 1,364
     - below 0.1 ps
     - -3.8 ps (``scan_out[0]``)
     - -1.3 ps
     - pass

The figures come from ``CORNER=slow LEVEL=bf_part BUILD_DIR=build/bf_part
openroad -no_init -exit scripts/check_views.tcl`` and the same command for the
typical and fast corners, which ``make check-views`` runs with its logs in
``build/checks/``. The SRAM macro of the sample banks has a Liberty view at each
of the three corners and ``flow/kit.tcl`` reads the one of the corner, so none
of the figures is an estimate. Note that the macro's fast view is characterized
at -55 C and the standard cells' at -40 C.

Each output has one clock-to-output delay in the models, the latest. The top
uses it for hold as well, although the earliest arrival at the flat ports is up
to 55 ps shorter at the slow corner (42 ps typical, 33 ps fast), so hold on the
top's paths from the partition's outputs is optimistic by up to that amount.

Open items
----------

Both levels are signed off (run release-1: SIGNOFF PASS at ``bf_part`` and
``bf_top`` with ``--release``), and the project's own checks pass. What the
views do not include:

.. list-table::
   :header-rows: 1

   * - Item
     - State at run release-1
   * - metal fill in the parasitics
     - the fill is added in the GDS only, so the SPEF files and the timing
       figures leave out its capacitance
   * - antenna at the partition inputs
     - the partition's abstract carries no antenna data; each partition input,
       and each gate that a partition output drives, has a diode beside it
   * - extra DRC rule decks
     - left out of the release above 10,000 cells, at both levels

The timing models give each partition output its latest clock-to-output for
hold as well, up to 55 ps later than the earliest at the slow corner, so hold
at the top from a partition output is optimistic by up to that amount.
