Breccia-BF flat timing
======================

Breccia-BF is signed off in two levels. ``bf_part`` is signed off on its own
layout, and ``bf_top`` is signed off with its four partition instances
(``u_part0`` to ``u_part3``) and its four pixel banks timed by their Liberty
models. Flat timing reads the final netlists and parasitics of both levels into
one OpenSTA session, so that the paths through the partition pins are timed
through the partition's own cells and wires instead of its model. It is run by
``make flat-timing``, which calls ``scripts/flat_timing.sh``.

Sessions
--------

The shell script starts one single-thread session of
``scripts/flat_timing.tcl`` for each mode and corner, four at a time, and
collects their results. On the top-24 layouts a session took 84 to 89 s and
the six took 2 min 52 s.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Corners
   * - ``func``
     - ``sdc/bf_top.func.sdc``
     - slow, fast
   * - ``shift``
     - ``sdc/bf_top.shift.sdc``
     - slow, fast
   * - ``bist``
     - ``sdc/bf_top.bist.sdc``
     - slow, fast

Each session reads the standard-cell and SRAM Liberty of its corner (slow
1.08 V and 125 C, fast 1.32 V and -40 C) from the kit's own views in
``$PDK_ROOT/ihp-sg13g2/libs.ref``, as ``flow/kit.tcl`` lists them. These are
the files that the flow synthesizes and repairs against (cell library revision
0.1.4). The flow platform's copy is an earlier revision (0.1.3), which reads
the top's slowest setup path 0.152 ns faster. On the release-1 netlists and
parasitics, func at the slow corner had +0.060 ns of setup slack on the
platform's copy (release-1 run) and -0.092 ns on the kit's (run fill-1). A
session stops if a Liberty file is missing. The corner is passed to the
constraints as ``SIGNOFF_ROLE``, which selects the ``aclk`` source latency.
The typical corner is not timed.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - Default
     - Variable
   * - partition netlist
     - ``$BUILD/bf_part/final.v``
     - ``PART_NETLIST``
   * - top netlist
     - ``$BUILD/bf_top/final.v``
     - ``TOP_NETLIST``
   * - partition parasitics
     - ``$BUILD/bf_part/final_{corner}.spef``
     - ``PART_SPEF``
   * - top parasitics
     - ``$BUILD/bf_top/final_{corner}.spef``
     - ``TOP_SPEF``
   * - partition parasitics without fill
     - ``$BUILD/bf_part/final_bare_{corner}.spef``
     - ``PART_BARE_SPEF``
   * - top parasitics without fill
     - ``$BUILD/bf_top/final_bare_{corner}.spef``
     - ``TOP_BARE_SPEF``
   * - constraints
     - ``sdc/bf_top.MODE.sdc``
     - ``SDC``

``BUILD`` defaults to ``build`` and the reports go to ``REPORT_DIR``
(``$BUILD/flat_timing`` by default, ``build/checks/flat_timing`` under make).
In the parasitic file names, ``{corner}`` is replaced by the session's corner
(``slow`` or ``fast``), so one setting serves both corners. The parasitics of
each corner are the final stage's two extractions, one with the metal fill and
one without it, each with the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, as sign-off scales it. ``PATHS`` sets the number of paths listed in
each report section (10).
``NO_SPEF=1`` times the netlists without wires, which is meant for netlists
that have not been extracted yet, and is marked ``none`` in the results. Such
a session has no figures without fill.

Linking and parasitics
----------------------

Both netlists are read and ``bf_top`` is linked with ``-no_black_boxes``, so
a module that is missing stops the session. Each of ``u_part0`` to
``u_part3`` must be a hierarchical instance of the ``bf_part`` netlist.

The top's SPEF is read first, and then the partition's SPEF once for each
instance with ``-path``. The order matters, because a partition file read after
the top's replaces the partition's share of every net through a partition pin,
and those drivers then show as partly annotated. Every driver that has loads
must be fully annotated, with fill and again without it. Since a net missing
from the files without fill would keep its parasitics with fill, each file
without fill must list the same nets as its counterpart with fill. Drivers
without loads
(spare cells, clock-load cells and unused inputs) have no net to extract and
are only counted (3,817 on the top-24 netlists).

Fill
----

The metal fill is drawn on the routed layout by ``flow/fill.py`` to the
kit's density rules, and the final stage loads it into the database as fill
shapes, so ``final.odb``, ``final.def`` and ``final.gds`` hold the same metal
fill. Activ and GatPoly fill have no place in the database and are added to
the GDS alone. OpenRCX does not read fill shapes, so the final stage adds every
fill shape to the ground net's special wiring for its extraction alone, after
the database has been written. The fill is extracted as grounded metal
(``final.spef`` and its corner files). The final stage also extracts the
written database in a session of its own, where the fill shapes are not read,
which gives the parasitics without fill (``final_bare.spef`` and its corner
files).

Fill in the layout floats, and grounded fill is the upper bound of its
capacitance. It is pessimistic for setup, and the layout without fill is the
pessimistic bound for hold. Setup is therefore timed with grounded fill, and
hold both with and without fill. Each session first reads the files with fill
and times setup and hold, then reads the files without fill in the same order,
which replaces every net's parasitics, and times hold again. The constraints
are not read again, so the port delays keep the reference registers chosen with
fill. Hold is met only if it is met on both. Sign-off extracts its own
parasitics from the database and sees no fill. On the partition's database
with fill, sign-off's slow-corner wire capacitance was 236.04 pF, the same as
without fill.

.. list-table:: Net capacitance in the nominal extraction (run fill-1)
   :header-rows: 1

   * - Level
     - Without fill
     - With grounded fill
     - Change
   * - ``bf_part``
     - 210.75 pF
     - 235.54 pF
     - +11.8 %
   * - ``bf_top``
     - 504.89 pF
     - 529.99 pF
     - +5.0 %

.. list-table:: Worst hold slack in every mode (run top-24)
   :header-rows: 1

   * - Corner
     - With grounded fill
     - Without fill
   * - slow
     - +0.089 ns
     - +0.067 ns
   * - fast
     - +0.040 ns
     - +0.032 ns

The layout without fill is the binding side at both corners. In ``func`` at
the fast corner the worst hold endpoint is ``A_DIN[19]`` of pixel bank 1 with
fill and ``A_BIST_DIN[37]`` of pixel bank 0 without it. The worst setup slack,
with fill, is +0.058 ns at the slow corner.

Crossing skew
-------------

In the functional mode each session also reports, for every partition, the
mean clock arrival at the partition's registers that its functional pins reach
(``ld_*``, ``ps_*``, ``cmd_*``, ``cfg_*``, ``bist_*`` and ``win_ovf``, through
any logic) less the mean at the top's registers that reach those pins, and
fails beyond 0.25 ns (``scripts/crossing_skew.tcl``). Both means are latest
arrivals with the constraints' derates. On the release 1.0 layouts it read 0.13
to 0.41 ns at the slow corner and 0.11 to 0.24 ns at the fast one, the
partitions later than the top. With the clock plan balanced on estimates
alone, the partitions came 0.70 to 0.96 ns early at slow (run top-20); with
the first ECO round's trim on the extraction the crossing read -0.124 to
+0.136 ns at slow and +0.014 to +0.095 ns at fast (run top-21). On the top-24
layouts it reads -0.208 to +0.023 ns at slow and -0.031 to +0.052 ns at fast.
This mean is what the clock plan balances, and the bound applies to it alone.

The mean hides the spread of the individual paths, so each functional session
also lists every crossing path, with fill for setup and hold and without fill
for hold. A crossing path is a register-to-register check (setup, hold,
recovery or removal) through a functional pin of a partition. Up to ten paths
are taken to each capture pin (``-endpoint_path_count 10
-unique_paths_to_endpoint``), and each pair of launch and capture pins counts
once. Paths from or to ports and paths under a path delay are left out and
counted.

The skew of a path is the capture clock's arrival less the launch clock's as
its check sees them, with the constraints' derates (0.95 early, 1.05 late):
for setup the capture clock's early arrival less the launch clock's late one,
plus the reconvergence credit, and for hold the capture clock's late arrival
less the launch clock's early one, less the credit. A positive skew helps
setup and costs hold. The launch clock's arrival is read at the launch
register's clock pin, and the capture clock's delay from the path. The credit
is what remains of the check's required time after the capture clock, the
uncertainty of the constraints, the library margin and whole periods of the
capture clock are taken off. The section gives the largest credit, which is 0
on every crossing path of the top-24 layouts, since the partitions' root and
the top's delay chain part at the ``clk`` port.

The paths are summed up for each partition and pin group, and over all four
partitions, with the number of paths, the least, greatest and mean skew and the
worst slack. The groups are the partial sums (``ps_*``), the load bus
(``ld_*``), and the rest (``cmd_*``, ``cfg_*``, ``win_ovf`` and ``bist_*``).

.. list-table:: Crossing paths over the four partitions, with fill (run top-24)
   :header-rows: 1

   * - Corner
     - Group
     - Paths
     - Setup skew
     - Worst setup slack
     - Hold skew
     - Worst hold slack
   * - slow
     - ``ps_*``
     - 172
     - -0.564 to -0.034 ns
     - +5.723 ns
     - +0.257 to +0.708 ns
     - +0.203 ns
   * - slow
     - ``ld_*``
     - 1,068
     - -1.697 to +0.046 ns
     - +3.095 ns
     - -1.079 to +0.856 ns
     - +0.576 ns
   * - slow
     - other
     - 204
     - -1.232 to +0.006 ns
     - +3.222 ns
     - -0.446 to +0.849 ns
     - +0.698 ns
   * - fast
     - ``ps_*``
     - 172
     - -0.268 to -0.098 ns
     - +7.119 ns
     - +0.093 to +0.233 ns
     - +0.076 ns
   * - fast
     - ``ld_*``
     - 1,068
     - -0.660 to +0.044 ns
     - +6.199 ns
     - -0.386 to +0.398 ns
     - +0.163 ns
   * - fast
     - other
     - 204
     - -0.450 to -0.057 ns
     - +6.241 ns
     - -0.101 to +0.324 ns
     - +0.268 ns

Without fill the worst hold slack of the ``ps_*`` paths is +0.206 ns at slow
and +0.076 ns at fast. Within one partition the skew of the partial sums
spreads over at most 0.32 ns at slow and 0.11 ns at fast, and that of the load
bus over up to 1.71 ns at slow and 0.71 ns at fast.

No bound is set on the skew of a single path. A path's skew matters only
against its data path, and the setup and hold checks of the session already
bound each path with both. The section fails only when it cannot be made: a
partition without pins of a group, a group without a setup or hold path, a path
whose launch clock pin or arrival cannot be found, a credit below -1 ps, or an
uncertainty in the constraints that is not a plain setup or hold value on one
clock.

Port reference
--------------

The top's constraints count the port budgets from the register nearest the
mean clock arrival at the registers (``at_mean_arrival`` of the sign-off's SDC
procedures, described in the sign-off help on timing under port budgets). The
procedures leave the registers of Liberty macros out of that mean. In the
top's sign-off the partitions and pixel banks are such macros, so the mean is
taken over the top's own registers, and it is this reference that the
neighbours' budgets are agreed against. In a flat session every partition
register is a standard cell and would count, which moves the reference.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` registers of the top
     - Their mean arrival
     - Every ``clk`` register
     - Its mean arrival
   * - slow
     - 3,248
     - 3.812 ns
     - 15,524
     - 3.407 ns
   * - fast
     - 3,248
     - 1.733 ns
     - 15,524
     - 1.571 ns

These are the figures of the top-9 netlists in ``func``. Counted over every
register, the reference comes 0.41 ns early at the slow corner and 0.16 ns
early at the fast corner, and the sample inputs then show a hold miss (up to
-0.030 ns) that the top's constraints do not ask the block to meet.

The flat session therefore takes the reference the way the top's sign-off
does. While the constraints are read, the ``clk`` pins of the partitions and
the ``A_CLK`` and ``A_BIST_CLK`` pins of the pixel banks are held at 0 by case
analysis, so the clocks reach only the top's own registers when the reference
is chosen. The case analysis is removed before any path is timed. OpenSTA keeps
the drivers of the released pins in its endpoint list after that, so a gating
exception is set and removed on the same pins, which rebuilds the list.

Two checks confirm the reference. While the pins are held, no register of a
partition or pixel bank may see a clock, and the number of the top's own
registers that see one must equal the number timed afterwards. The constraints
as read are then written out, and every port delay with a reference pin must
count from the register that ``at_mean_arrival`` gives over the top's own
registers. Each clock must have at least one such delay. The chosen register
can differ from the sign-off's where several lie within a picosecond or two of
the mean. On the top-9 netlists the registers that the top's sign-off chose
arrive within about 1 ps of the flat session's mean at both corners.

Results
-------

Each session writes these files to ``REPORT_DIR``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``MODE.CORNER.rpt``
     - parasitic annotation with and without fill, port reference,
       ``check_setup``, crossing skew and crossing paths (``func``), setup
       endpoints and paths, hold endpoints and paths with and without fill,
       slew, capacitance and fanout violators, summary row
   * - ``MODE.CORNER.sdc``
     - the constraints as read, with their reference pins
   * - ``MODE.CORNER.row``
     - the summary row
   * - ``MODE.CORNER.log``
     - the session's output

``summary.txt`` names the parasitic files and gives one row for each session
with the worst slack and the total negative slack of setup with fill, of hold
with fill and of hold without fill, the endpoint count, the number of failing
endpoints of each, whether parasitics were read, and the verdict. Setup
includes recovery, and hold includes removal.

A session fails when any of the following holds:

- a netlist does not link, or a partition instance is not the ``bf_part``
  netlist
- a SPEF file cannot be read, the annotation report has a line the script
  cannot read, a driver with loads is unannotated or partly annotated, with
  fill or without it, or a file without fill lists other nets than its
  counterpart with fill
- the clock pins of the four partitions and four pixel banks are not all found
- the port reference is not taken over exactly the top's own registers, a port
  delay counts from another register, or a clock has no port delay with a
  reference register
- ``check_setup`` reports unconstrained or unclocked logic
- there are no endpoints, or no setup or no hold paths
- any setup slack with fill, or any hold slack with or without fill, is
  negative
- the crossing mean of a partition lies beyond 0.25 ns, or the crossing paths
  cannot be listed (``func``)
- any pulse width or period check fails

Slew, capacitance and fanout violators are listed but do not fail the session.
A session that stops on an error writes no row and counts as failed, and
``scripts/flat_timing.sh`` exits with 1 when any of the six sessions failed.

Limits
------

The flat check reads the flow's own extractions at both corners, whereas the
top's sign-off extracts afresh without fill and scales the capacitance for its
slow and fast corners, so its slack is not the sign-off's.
Paths through the partition pins are timed here through the partition's cells,
where the top's sign-off uses the timing model, and the two can differ by a few
picoseconds of hold.
