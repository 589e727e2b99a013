top-16: a second ECO round for the antenna gates and the last electrical pins
==========================================================================

Run top-15 left the top open on 56 antenna nets and three electrical pins.
This run adds a second ECO round (``13_eco``) on the first round's routed
layout, built by hand from top-15's ``12_eco`` database with the stage's own
command (``ECO_PASS=2 flow/run.sh ... flow/eco_round.tcl``, then the final and
GDS stages), and judges it with the sign-off checks that the round can change.

.. image:: img/top-16_routed.png
   :width: 600

The routed top after the second round (``img/top-16_routed.png``, from the
sized run's ``final.def`` by ``flow/image.py``).

Antenna diodes
--------------

The diodes that ``repair_antennas`` adds after detailed routing had left the
route stuck twice (runs top-12 and top-15). A scratch run on top-15's layout
found where: detailed routing's last passes (``guides tiles``) start once 100
markers or fewer are left, and build one worker over the merged global-route
guides of each marker's nets. A net 500 um long brings a guide box as long, and
the worker's rule checker was still initialising after eight minutes on one
thread (``FlexGCWorker::Impl::initNet_pins_polygonCorners_helper`` in a stack
trace). Four attempts followed, each on the same input:

.. list-table::
   :header-rows: 1

   * - Round
     - Routing
     - Antenna nets
     - Result
   * - own diodes at the gates, nets rerouted by the incremental global route
     - clean (107 markers at the third pass, so no guide tiles)
     - 0
     - the global route sent the spine's long nets round the die's west end
       (``_04448_`` guides from x = 14 um, 947 fF for 105); setup -0.334 ns and
       51 slew pins at sign-off (``build/sig-top16-a``)
   * - as above, nets kept on their last global route
     - stuck at 18 markers in the guide tiles, stopped after 5 minutes
     - not reached
     - same stack trace
   * - as above, guides longer than 20 gcells cut into pieces
     - clean after a stubborn-tiles pass
     - 3
     - the rerouted nets broke the ratio at other gates
   * - as above, up to five rounds of diodes
     - clean in every round
     - 0
     - 63, 5, 2 and 1 diodes in the four rounds used

The round's report::

    antenna diodes placed: 63 for 63 pins
    diode nets kept on their last global route: 55 of 56
    long guides cut: 4164
    antenna diodes placed in eco_round2_1: 5 for 5 pins
    antenna diodes placed in eco_round2_2: 2 for 2 pins
    antenna diodes placed in eco_round2_3: 1 for 1 pins
    nets touched by the repair: 79, of which routed before: 73
    routing violations: 0
    antenna violations after the ECO route: 0

A diode that the router joins above the gate's failing metal does not count,
so two nets took more than one: ``smp_data[20]`` passed with three diodes
beside its gate and ``net8686`` with five (71 diodes in all).

Sign-off of the round
---------------------

``signoff run signoff/bf_top.toml --only antenna,electrical,slack,clocks,routing,placement,parasitics,power --record -j 6 --out build/sig-top16-b``::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   25 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire13946/X 642.3 fF (at most 600)
    PASS  slack        57 of 57 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       24 of 24 items passed
    figures: ... power_mw=287.95 period_ns=8.333 setup_slack_ns=0.059655 hold_slack_ns=0.035722

The slew pin of top-15 (``_16731_/A2``) and the 716 fF pin of ``wire13956`` are
gone. ``wire13946`` still drives 642 fF: ``repair_design`` counted 16
capacitance violations on the extracted parasitics in both rounds, reported
them repaired and changed nothing, since it buffers on estimated parasitics
only (``EST-0027``). The second round now sizes such drivers up by the limit
that the report gives. Run again with it on the same input (``wire13946`` from
sg13g2_buf_2 to sg13g2_buf_4, 81 nets touched, the same 71 diodes, routing and
antennas clean), the same checks less ``power`` all pass
(``--out build/sig-top16-c``)::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       24 of 24 items passed
    figures: ... setup_slack_ns=0.059655 hold_slack_ns=0.035722

This version is the one that the release run builds.

Flow against sign-off
---------------------

The flow's slack had read about 0.15 ns worse than sign-off's since run top-9,
and flat timing failed on it. Sign-off reads the flow platform's copy of the
kit's Liberty (cell library revision 0.1.3), the flow the kit's own (0.1.4).
Flat timing on top-15's netlists with the platform's copy read setup +0.040 ns,
exactly sign-off's figure, against -0.110 ns with the kit's. Flat timing now
reads the Liberty that sign-off reads, and on this run passes in every mode
and corner::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS endpoints  result
    func   slow        0.060        0.000      0.063        0.000     34535  pass
    func   fast        1.650        0.000      0.036        0.000     34535  pass
    shift  slow        2.330        0.000      0.063        0.000     31954  pass
    shift  fast        3.405        0.000      0.036        0.000     31954  pass
    bist   slow        0.060        0.000      0.063        0.000     34535  pass
    bist   fast        1.650        0.000      0.036        0.000     34535  pass

The flow still repairs against the kit's later revision, which leaves sign-off
about 0.15 ns of setup margin on the top's slowest path.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-15
     - top-16
   * - antenna nets
     - 56
     - 0
   * - slew / capacitance pins
     - 1 / 2
     - 0 / 0 (0 / 1 before sizing)
   * - setup, hold (ns, sign-off)
     - +0.040, +0.030
     - +0.060, +0.036
   * - flat timing setup, hold (ns)
     - -0.110, -0.002 (kit Liberty)
     - +0.060, +0.036
   * - power (mW)
     - 287.9
     - 287.95

Not run here: DRC, LVS and the checks that do not read the layout. The round
adds 71 diodes, so the top's GDS was written again, and DRC and LVS are judged
in the release run. The stage keys of the top were not refreshed, since the
release run builds every stage from a clean checkout.
