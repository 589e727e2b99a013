top-24: the top with a 23-row I/O strip, and two stops of the second ECO round
=============================================================================

The floorplan check, run on release 1.1's placement after the release, put
the top's I/O strip at 0.556 against 0.52 with 0.03 either side (spine 0.512).
The floorplan stage sizes the strip from the placed-area growth over
synthesis, which was 1.36 before the spares were sized for 2% of the final
area; release 1.1's placement grew by 1.386 (436,100 um2 placed over 314,708
um2 after synthesis), so the strip got 22 rows where the growth called for
23. The growth is now 1.386 (commit ``d52dce4``), and ``make own-checks``
runs the floorplan check.

The run was made in a checkout of the commits below with the partition's
layout, views and sign-off copied from run release-1.1's build, which the
partition's stages would give again (the flow is deterministic, and no
partition input changed). The top was built from synthesis. Two stops of the
second ECO round were fixed on the way, and that round was run again on the
first round's unchanged output each time.

Floorplan and placement::

    placed area 436185 um2 needs 838817 um2 of rows, spine 536166 um2, i/o strip 23 rows
    die 3529.44 x 2048.76 um, aspect ratio 1.72
    pass strip utilization 0.547, target 0.52
    pass spine utilization 0.504, target 0.52

The placer keeps the strip's logic at the pixel banks' pins and the ports, so
one more row took the strip down by 0.009 only, and the spine gave up the
rest.

Tree, global route and the first ECO round::

    crossing at slow: partition registers less top registers 0.172 0.343 0.755 0.719 ns before,
      0.059 -0.024 -0.105 0.030 ns after 7 delay buffers at the top and 6 4 0 1 on the branches
    global route: overflow 0, setup +0.103 ns, hold -0.112 ns (release 1.1: +0.005 / -0.152)
    crossing at slow on the extraction: -0.235 -0.318 -0.464 -0.302 ns, 0.141 ns a delay buffer
    removed 2 of 7 delay buffers on clk and 2 of 9 on aclk, worst crossing predicted 0.182 ns
    after the round (1), func slow setup worst slack 0.190 ns
    after the round (1), func fast hold worst slack 0.030 ns
    endpoints violating after the round (1) and not before it: 0

First stop: repair_design on a restored global route
----------------------------------------------------

The second round's hold repair added one buffer (at ``s_axi_rdata[15]``), so
the round repaired slew and load again, and ``repair_design`` stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7341/X' and
      net 'net7341' at grid (1278000, 75600): found route to 1 pins, expected 2

``net7341`` joins a placement buffer to two gates in the strip, and no step of
the round had touched it. The same stop was met in run top-20 in a round with
no hold buffer, where the repair is skipped. When ``repair_design`` stops so,
the round now repeats the repair on placement estimates, which need no route
(commit ``99bcc4b``). Here the repeated repair found nothing to change.

Second stop: a detailed-route region over a whole straightened box
------------------------------------------------------------------

With that, the round's detailed route stopped in its last pass::

    [INFO DRT-0199]   Number of violations = 64.
    [INFO DRT-0195] Start 3rd guides tiles iteration.
        Completing 80% with 64 violations.
        elapsed time = 00:12:46, memory = 3248.26 (MB).
    Error: eco_round.tcl, 854 vector::_M_fill_insert

That pass gives each marker a region made of the guides that its nets have
at the marker. The round had straightened 18 detours, each to guides over its
pins' whole box on every layer and between layers. ``split_long_guides`` cut
guides on one layer into pieces of 20 gcells along their length, and left
the guides between layers whole. The route was stopped after its second
iteration, its 64 markers read from the report, and the guides of their nets
listed: two markers lie on ``test_mode`` (``port_net_10512881``), whose four
guides between layers are 439.2 x 1,562.4 um each, one region about 61 by 217
gcells. A first change, pieces cut both ways on each layer only, stopped the
same way after three minutes. With every guide cut into pieces of at most 20
by 20 gcells, between layers too (commit ``2b7ce00``), the pass ended::

    [INFO DRT-0195] Start 3rd guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

In release 1.1's second round the same kind of box on ``test_mode`` met no
marker. The cut runs only in the top's second round, the one that places
diodes, and global routing's own guides between layers cover one gcell, so
only straightened boxes are cut differently from before.

The second round then::

    antenna diodes placed: 60 for 60 pins (then 2 and 3 in its repeat passes)
    routing violations: 0
    antenna violations after the ECO route: 0
    after the round (1), func slow setup worst slack 0.190 ns
    after the round (1), func slow hold worst slack 0.067 ns
    after the round (1), func fast hold worst slack 0.032 ns
    endpoints violating after the round (1) and not before it: 0
    pins over their load or slew limit after the round (1): 0

No pin was over its limit and no endpoint violated, so the round needed no
repair after its routing.

Final layout and sign-off
-------------------------

Fill, final stage, GDS and the hand-off views ran with ``make handoff``. The
whole sign-off of the top (signoff 1.6d, the partition's sign-off of
release-1.1 beside it, the kit's extra decks on)::

    PASS  slack 57 of 57, clocks 24 of 24, electrical 28 of 28, antenna, routing 6 of 6,
          power, ir, lvs 11 of 11, drc 3 of 3 (862 KLayout rules, density), mutants, coverage
    FAIL  record       17 of 18 items passed
            fail setup_slack_ns: 0.37913, recorded as 0.117 (within 0.167)
    SIGNOFF FAIL bf_top (not signed off): 30 passed; failed: record

Every check but the record passed. The record held release 1.1's top, and the
new layout's setup slack is 0.262 ns better, outside 2% of the period. The
record was renewed from this layout (``--only`` with ``--record``, the same
figures), so the next whole run compares with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - top-24
   * - I/O strip rows, utilization at placement
     - 22, 0.556 (fail)
     - 23, 0.547
   * - spine utilization at placement
     - 0.512
     - 0.504
   * - die
     - 3,529.44 x 2,044.98 um, 7,217,634 um2
     - 3,529.44 x 2,048.76 um, 7,230,975 um2
   * - setup, worst (func and bist, slow)
     - +0.117 ns
     - +0.379 ns
   * - hold, worst (fast)
     - +0.029 ns
     - +0.032 ns
   * - port skew, clk and aclk (slow)
     - 0.268 and 0.211 ns
     - 0.248 and 0.194 ns
   * - power at beamforming
     - 291.10 mW
     - 292.92 mW
   * - IR drop, VDD and VSS (share 0.96%)
     - 0.861% and 0.919%
     - 0.850% and 0.894%
   * - wire length
     - 2,650,262 um
     - 2,671,847 um
   * - cell area
     - 506,005 um2
     - 509,670 um2
   * - flat timing with grounded fill, setup and hold
     - +0.058 and +0.026 ns
     - +0.058 and +0.040 ns
   * - crossing skew, slow and fast (bound 0.25 ns)
     - -0.178 to -0.015, +0.006 to +0.068 ns
     - -0.208 to +0.023, +0.011 to +0.052 ns
   * - spares, share and distance
     - 2.04%, 142.2 um
     - 2.02%, 144.2 um
   * - decap share of free rows
     - 60.4%
     - 61.4%

Own checks on this build (``make own-checks``): floorplan (both levels pass),
scan shift (20 chains), four-state reset, BIST per macro (fault run
0x00020f00), flat timing with fill in every mode and corner, checklist,
timing models (the top's within 11.7, 9.5 and 7.6 ps at slow, typical and
fast against 20) and the kit's SRAM layouts; ``make own-checks`` ended with
no failed check. Flat timing's slowest paths are the
partition's own (``u_delay/ring[0][190]_reg`` in each partition at +0.058
ns with fill, as in release 1.1), so the top's better setup does not show
there.

Pictures: ``img/top-24_routed.png`` and ``img/top-24_congestion.png``.

What this run is not: a release build. The partition was copied from release
1.1's build, the top's second round was run three times on the same first
round, and the stage keys of the ECO rounds were refreshed by hand after the
round's script changed. The partition's rounds run neither change (they have
no diode pass and no repair after hold), and the top's first round, run before
the change, made its repair after hold without the stop, so the new script
gives the same result there. A ``make signoff`` of the current commit from an
empty build folder has not been run.
