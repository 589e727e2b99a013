Runs
====

Every flow run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty. Up to placement-2
clocks are ideal and parasitics estimated, and hold before the clock tree is
shown for the record only. From partition-1 on, slack is the sign-off run's,
on its own extraction, and hold is the worst over both corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cells after synthesis
     - Core or die (um)
   * - ``synthesis-1``
     - bf_part
     - placement
     - 0.000 (worst +0.466)
     - 0.000
     - -0.797
     -
     -
     - 43,317
     - 1,600.32 x 1,092.42
   * - ``synthesis-1``
     - bf_top
     - placement
     - 0.000 (worst +1.060)
     - 0.000
     - -0.806
     -
     -
     - 19,541
     - 3,561.12 x 2,581.74
   * - ``placement-1``
     - bf_part
     - placement
     - 0.000 (worst +0.191)
     - 0.000
     - -0.797
     -
     -
     - 32,590
     - 1,600.32 x 994.14
   * - ``placement-1``
     - bf_top
     - placement
     - 0.000 (worst +0.110)
     - 0.000
     - -3.266
     -
     -
     - 13,575
     - 3,561.12 x 2,392.74

   * - ``placement-2``
     - bf_part
     - placement
     - 0.000 (worst +0.318)
     - 0.000
     - -0.801
     -
     -
     - 32,590
     - 1,600.32 x 994.14
   * - ``placement-2``
     - bf_top
     - placement
     - -0.003
     - -0.003
     - -0.809
     -
     -
     - 13,575
     - 3,561.12 x 2,392.74

   * - ``partition-1``
     - bf_part
     - final (ECO after routing)
     - -1.317
     - -18.2
     - +0.047
     - 4
     - 0 (router); 9,759 sign-off rule markers
     - 32,590
     - 1,600.32 x 1,047.06
   * - ``top-1``
     - bf_top
     - final (two detailed-route iterations)
     - -5.372
     - -534.4
     - -1.571
     - 185,268
     - 261,318 (router)
     - 13,732
     - 3,561.12 x 2,506.14

   * - ``partition-2``
     - bf_part
     - final (ECO round after the ECO)
     - +0.169
     - 0.000
     - +0.025
     - 5
     - 0 (router); 2 density markers at sign-off
     - 32,590
     - 1,600.32 x 1,047.06
   * - ``top-2``
     - bf_top
     - global route (four trials)
     - -2.781 (estimate)
     - -389.7 (estimate)
     - -0.21 (estimate)
     - 185,268 to 512
     -
     - 13,732
     - 3,640.80 x 2,540.16

   * - ``top-3``
     - bf_top
     - final (no repair after routing)
     - -5.802
     - -560.9
     - -0.699
     - 195
     - 0 (router); sign-off DRC not finished
     - 13,732
     - 3,640.80 x 2,540.16

   * - ``partition-3``
     - bf_part
     - final (ECO round again on partition-2's route)
     - +0.167
     - 0.000
     - +0.025
     - 5
     - 0 (router); 2 density markers at sign-off
     - 32,590
     - 1,600.32 x 1,047.06
   * - ``top-4``
     - bf_top
     - ECO round (stopped on RSZ-3006)
     - -12.541 (flow's extraction)
     - -88.4 (flow's extraction)
     - -1.064 (flow's extraction)
     - 0
     - 0 (router)
     - 13,732
     - 3,640.80 x 2,540.16
   * - ``top-5``
     - bf_top
     - final (no repair after routing)
     - -2.167
     - -49.4
     - -0.439
     - 0
     - 0 (router); sign-off DRC not finished
     - 13,732
     - 3,640.80 x 2,540.16
   * - ``partition-4``
     - bf_part
     - final, GDS, whole sign-off
     - +0.247
     - 0.000
     - +0.019
     - 0
     - 0 (router); 1 Metal2 notch at sign-off
     - 32,590
     - 1,600.32 x 1,047.06
   * - ``top-6``
     - bf_top
     - final (ECO round with setup repair)
     - -1.365 (sign-off, before the round); -3.804 after it (flow's extraction)
     - -19.5 (sign-off, before the round)
     - -0.445 (sign-off, before the round)
     - 0
     - 0 (router)
     - 13,732
     - 3,640.80 x 2,540.16
   * - ``top-7``
     - bf_top
     - final, GDS, whole sign-off
     - -1.431
     - -32.0
     - +0.027
     - 0
     - 5 (router after the ECO round); sign-off DRC not finished
     - 13,732
     - 3,640.80 x 2,540.16
   * - ``partition-5``
     - bf_part
     - GDS (notch filled), whole sign-off: PASS
     - +0.247
     - 0.000
     - +0.019
     - 0
     - 0
     - 32,590
     - 1,600.32 x 1,047.06
   * - ``top-8``
     - bf_top
     - GDS (flow only; unchanged cells locked in the ECO round)
     - -0.806 (flow's extraction); -0.298 in a trial with setup repair
     - -24.9 (flow's extraction); -1.4 in the trial
     - +0.028 (flow's extraction); +0.008 in the trial
     - 0
     - 0 (router)
     - 13,732
     - 3,640.80 x 2,540.16
   * - ``top-9``
     - bf_top
     - GDS, whole sign-off
     - -0.497
     - -4.8
     - +0.004
     - 0
     - 0 (router and sign-off DRC)
     - 13,732
     - 3,640.80 x 2,540.16
   * - ``synthesis-2``
     - both
     - synthesis at L = 1
     -
     -
     -
     -
     -
     - 18,419 and 12,587
     - 1,600.32 x 820.26 (partition)
   * - ``top-10``
     - bf_top
     - global route (trial on the partition's placed abstract)
     -
     -
     -
     - 0
     -
     - 12,408
     - 3,529.44 x 2,014.74
   * - ``partition-6``
     - bf_part
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.459
     - 0.000
     - +0.037
     - 0
     - 0 (router and sign-off DRC)
     - 18,419
     - 1,600.32 x 820.26
   * - ``top-11``
     - bf_top
     - ECO round (stopped; detours at global route)
     - -10.540 (flow, routed)
     - -177.1 (flow, routed)
     - -0.564 (flow, routed)
     - 16
     - 0 (router)
     - 12,587
     - 3,529.44 x 2,022.30
   * - ``top-12``
     - bf_top
     - final stage (GDS stage failed)
     - -9.325 (flow, final)
     - -1,697.9 (flow, final)
     - -0.840 (flow, final)
     - 0
     - 9 (router)
     - 12,587
     - 3,529.44 x 2,022.30
   * - ``top-13``
     - bf_top
     - final stage, sign-off without DRC and LVS (GDS stage failed)
     - +0.089
     - 0.000
     - -0.216 (shift); +0.029 (func)
     - 0
     - 0 (router)
     - 12,532
     - 3,529.44 x 2,041.20
   * - ``partition-7``
     - bf_part
     - sign-off of partition-6's layout again (signoff 1.6d)
     - +0.459
     - 0.000
     - +0.037
     - 0
     - 0
     - 18,419
     - 1,600.32 x 820.26
   * - ``top-14``
     - bf_top
     - final stage and GDS, not signed off
     - -2.776 (flow)
     - -45.784 (flow)
     - -0.161 (flow)
     - 0
     - 0 (router)
     - 12,532
     - 3,529.44 x 2,044.98
   * - ``top-15``
     - bf_top
     - whole sign-off
     - +0.040
     - 0.000
     - +0.030
     - 0
     - 0
     - 12,532
     - 3,529.44 x 2,044.98
   * - ``top-16``
     - bf_top
     - second ECO round, sign-off of its layout checks (no DRC or LVS)
     - +0.060
     - 0.000
     - +0.036
     - 0
     - 0 (router)
     - 12,532
     - 3,529.44 x 2,044.98
   * - ``release-1``
     - bf_part
     - whole sign-off and ``--release``, SIGNOFF PASS
     - +0.459
     - 0.000
     - +0.037
     - 0
     - 0
     - 18,419
     - 1,600.32 x 820.26
   * - ``release-1``
     - bf_top
     - whole sign-off and ``--release``, SIGNOFF PASS
     - +0.060
     - 0.000
     - +0.036
     - 0
     - 0
     - 12,532
     - 3,529.44 x 2,044.98
   * - ``partition-8``
     - bf_part
     - whole sign-off on the kit's Liberty, FAIL (hold)
     - +0.313
     - 0.000
     - -0.025
     - 0
     - 0
     - 18,419
     - 1,600.32 x 820.26
   * - ``partition-9``
     - bf_part
     - whole sign-off on the kit's Liberty, SIGNOFF PASS
     - +0.305
     - 0.000
     - +0.034
     - 0
     - 0
     - 18,419
     - 1,600.32 x 820.26
   * - ``top-17``
     - bf_top
     - first ECO round (flow's extraction with grounded fill)
     - -0.516
     - -
     - +0.023
     - 0
     - 0
     - 12,531
     - 3,529.44 x 2,044.98
   * - ``top-18``
     - bf_top
     - first ECO round, stopped (global route round the partitions)
     - -4.811
     - -72.873
     - -0.885
     - 0
     - -
     - 12,531
     - 3,529.44 x 2,044.98
   * - ``top-19``
     - bf_top
     - first ECO round (flow's extraction with grounded fill)
     - +0.145
     - 0.000
     - +0.030
     - 0
     - -
     - 12,531
     - 3,529.44 x 2,044.98
   * - ``top-20``
     - bf_top
     - final layout, sign-off (partition not linked) and flat timing with fill
     - +0.377 (flat +0.065)
     - 0.000
     - +0.034 (flat)
     - 0
     - -
     - 12,531
     - 3,529.44 x 2,044.98
   * - ``top-21``
     - bf_top
     - final layout with the crossing trimmed, flat timing with fill
     - +0.065 (flat)
     - 0.000
     - +0.037 (flat)
     - 0
     - -
     - 12,531
     - 3,529.44 x 2,044.98
   * - ``top-22``
     - bf_top
     - second ECO round with detours straightened, stopped (flow's extraction with grounded fill)
     - -1.395
     - -
     - +0.030
     - 0
     - -
     - 12,531
     - 3,529.44 x 2,044.98
   * - ``top-23``
     - bf_top
     - release-1.1's top through both ECO rounds with the tighter detour bound, final layout, sign-off ``--only`` and flat timing with fill
     - +0.117 (flat +0.058)
     - 0.000
     - +0.029 (flat +0.026)
     - 0
     - -
     - 12,523
     - 3,529.44 x 2,044.98
   * - ``release-1.1``
     - bf_part
     - make signoff and ``--release``, SIGNOFF PASS
     - +0.305
     - 0.000
     - +0.034
     - 0
     - 0
     - 18,419
     - 1,600.32 x 820.26
   * - ``release-1.1`` (first build)
     - bf_top
     - first ECO round, stopped on new violations
     - -4.576 (flow's extraction with grounded fill)
     - -
     - +0.030
     - 0
     - -
     - 12,523
     - 3,529.44 x 2,044.98
   * - ``release-1.1``
     - bf_top
     - make signoff and ``--release``, SIGNOFF PASS
     - +0.117 (flat +0.058)
     - 0.000
     - +0.029 (flat +0.026)
     - 0
     - 0
     - 12,523
     - 3,529.44 x 2,044.98
   * - ``top-24``
     - bf_top
     - 23 strip rows, whole sign-off: every check but the record passed; record renewed
     - +0.379 (flat +0.058)
     - 0.000
     - +0.032 (flat +0.040)
     - 0
     - 0
     - 12,523
     - 3,529.44 x 2,048.76
   * - ``partition-10``
     - bf_part
     - spares with flops, lone output buffers; whole sign-off: every check but the record passed
     - +0.264
     - 0.000
     - +0.031
     - 0
     - 0
     - 18,419
     - 1,600.32 x 820.26
   * - ``partition-11``
     - bf_part
     - partition-10 from global route with the new ECO stage; its round failed on a new setup violation, then passed with setup repaired after its routing; whole sign-off, SIGNOFF PASS
     - +0.312
     - 0.000
     - +0.033
     - 0
     - 0
     - 18,419
     - 1,600.32 x 820.26
   * - ``top-25``
     - bf_top
     - spares with flops on clk and aclk, lone output buffers, the rounds' new guards and trim; whole sign-off: every check but levels (partition-10's record) and the record passed once the antenna gate was buffered
     - +0.136 (flat +0.034)
     - 0.000
     - +0.010 (flat +0.010 without fill)
     - 0
     - 0
     - 12,523
     - 3,529.44 x 2,048.76
   * - ``release-1.2``
     - bf_part
     - make signoff of the reset changes; whole sign-off with the record renewed, SIGNOFF PASS
     - +0.274
     - 0.000
     - +0.031
     - 0
     - 0
     - 18,511
     - 1,600.32 x 820.26
   * - ``release-1.2`` (first top)
     - bf_top
     - placement: 25 strip rows, die 7,257,659 um2 over the outline limit, strip 55.8%; stopped
     - -
     - -
     - -
     - -
     - -
     - 14,821
     - 3,529.44 x 2,056.32
   * - ``release-1.2`` (second top)
     - bf_top
     - 24 strip rows and even placement; first ECO round stopped on 27 straightened detours (limit 20)
     - +0.308 (global route)
     - 0.000
     - -0.170 (global route)
     - -
     - -
     - 14,821
     - 3,529.44 x 2,052.54
   * - ``release-1.2``
     - bf_top
     - rounds with 27 and 5 straightened detours, the port net renamed at the final stage; whole sign-off with the record renewed, SIGNOFF PASS
     - +0.213 (flat +0.052)
     - 0.000
     - +0.033 (flat +0.033 with and without fill)
     - 0
     - 0
     - 14,813
     - 3,529.44 x 2,052.54
   * - ``release-1.3``
     - bf_part
     - make signoff of the top's ring change, built from synthesis; SIGNOFF PASS, the same layout as release-1.2
     - +0.274
     - 0.000
     - +0.031
     - 0
     - 0
     - 18,511
     - 1,600.32 x 820.26
   * - ``release-1.3``
     - bf_top
     - make signoff with the ring's TopMetal2 sides 5 um apart; SIGNOFF PASS, no TM2.bR marker (own check)
     - +0.213
     - 0.000
     - +0.033
     - 0
     - 0
     - 14,813
     - 3,529.44 x 2,052.54

Records:

* ``synthesis-1.rst``: first synthesis of both levels, cell counts and the
  choice of ``LANES``.
* ``placement-1.rst``: both levels placed on the planned floorplan after the
  change of the ABC script.
* ``ir-1.rst``: static IR drop on the placed databases with estimated activity.
* ``placement-2.rst``: setup repair before legalization and a partition timing
  view without clock insertion arcs.
* ``partition-1.rst``: the partition through scan, clock tree, routing, ECO,
  GDS and its first whole sign-off run.
* ``top-1.rst``: the top through scan, clock trees and a first route that does
  not converge.
* ``partition-2.rst``: correlated wire estimates, repair margins, the final
  stage's write order and an ECO round that reroutes only the nets it touched.
* ``top-2.rst``: the cause of the top's global-route overflow, followed at
  global route through four fixes.
* ``top-3.rst``: the top routed to convergence on the widened floorplan, its
  balanced ``aclk`` tree and an ECO that did not fit.
* ``partition-3.rst``: split tie nets and SRAM pin limits mended in the ECO round.
* ``top-4.rst``: the final adder fenced at the spine's foot, and the global-route
  detours round the partitions that it showed.
* ``top-5.rst``: global route without detours, an ECO round that did not finish,
  and the top's sign-off on its unrepaired route.
* ``partition-4.rst``: port buffers and the fill that meets the kit's densities.
* ``top-6.rst``: buffer chains out, port buffers in, and an ECO round whose
  setup repair made the top worse.
* ``top-7.rst``: the top on the partition with port buffers, with hold repair
  after routing, and its sign-off.
* ``partition-5.rst``: the Metal2 notch filled in the GDS stage, the partition's
  fill kept inside its abstract's blockage, and its first SIGNOFF PASS.
* ``top-8.rst``: unchanged cells locked in the ECO round, buffers at the pins of
  far-buffered ports, the grid beside pixel bank 1, and a trial of setup repair.
* ``top-9.rst``: setup, slew and antenna repair in the locked ECO round, and the
  top's whole sign-off with LVS and levels passing.
* ``synthesis-2``: ``LANES`` set to 1, cell counts by unit at both lane counts,
  and the three RTL changes that came with it.
* ``top-10``: the top's floorplan at 52% in the spine and the I/O strip, judged
  at placement and global route.
* ``partition-6``: the partition at one lane through its whole sign-off
  (SIGNOFF PASS).
* ``top-11``: the top at one lane, routed with detours round the partitions,
  and the ECO round's crash.
* ``top-12``: the top routed without detours, the stalled antenna route, the
  merged collar registers and the TopMetal2 phase at the GDS stage.
* ``ir-2``: where the top's IR analysis draws the partitions' current and which
  TopMetal1 carries it.
* ``top-13``: the top at one lane with its collars' registers apart, routed
  clean and signed off in every check but DRC and LVS.
* ``partition-7``: the partition-6 layout judged again by the whole sign-off,
  with the fill density per layer.
* ``top-14``: port-register branches on one clock tree, the shift constraints'
  leftover latency, and an ECO round that moved every cell.
* ``top-15``: split clock trees, hold in shift, decap at four free sites, and
  the whole sign-off of the top at one lane.
* ``top-16``: a second ECO round with its own antenna diodes, kept on their nets'
  last global route with long guides cut, drivers sized up on the extracted
  parasitics, and flat timing on sign-off's Liberty.
* ``release-1``: ``make signoff`` from a clean checkout and ``signoff run
  --release`` at both levels, SIGNOFF PASS at both, with the own checks.
* ``bench-2``: a second bench that checks the compute clock gates and
  catches the three mutants that only kept them open.
* ``fill-1``: the release layouts timed with their metal fill extracted as
  grounded metal, on the kit's Liberty.
* ``views-1``: both levels' timing models and abstracts checked against their
  own timing under the top's conditions.
* ``decks-1``: the kit's extra DRC decks one at a time on both release layouts.
* ``partition-8``: the partition on the kit's Liberty with fill in the
  database; hold missed at one input that the flow read with fill.
* ``partition-9``: hold judged without fill and repaired again after the ECO
  round's own routing; SIGNOFF PASS.
* ``top-17``: the top with its partitions' own clock root, the TopMetal1 feed
  of the pixel banks and fill-aware ECO rounds; the final adder's path open.
* ``top-18``: the final sum's registers fenced beside the adder, which sent
  global route round the partitions.
* ``top-19``: the same fence north of the south row adder; global route
  stays in the spine and the first ECO round meets setup and hold.
* ``top-20``: top-19 carried to a final layout; flat timing with fill met,
  the crossing 0.70 to 0.96 ns off, sign-off failed load and slew on one net.
* ``top-21``: the crossing trimmed on the extraction (within 0.14 ns), and the
  second round's repairs after routing.
* ``top-22``: the release build's top with its detours straightened; the
  first round passes its safeguard, the second stops on the BIST paths.
* ``top-23``: the release build's top with detours straightened above twice
  their box and weak gates buffered at their outputs; both rounds end with no
  violation, sign-off's timing, power and IR checks pass, flat timing and the
  timing models of both levels pass; the top's sign-off record renewed.
* ``release-1.1``: make signoff of commit ``ff99f4f`` from an empty build and
  ``--release`` at both levels, SIGNOFF PASS, with the own checks; an earlier
  build of commit ``bf866a2`` signed the partition off and stopped in the
  top's first ECO round on three nets routed with 5 mm detours.
* ``top-24``: the top with a 23-row I/O strip after release 1.1's strip placed
  at 55.6%; the second ECO round's two stops (RSZ-0074 in the repair after
  hold, the router's std::length_error on a straightened net's uncut guides
  between layers) fixed; whole sign-off passes but for the record, which was
  renewed; own checks pass.
* ``spine-1``: the spine's free Metal2 and Metal4 tracks and the buses that
  take them on top-24's final route, and the cause of the ECO rounds' detours
  in their incremental global route; three trials at global route.
* ``partition-10``: the partition with spare groups that hold flops on the
  tree, both ties and two of each logic type, and output buffers that drive
  their ports alone; the checklist found ``scan_out[0]`` driven by a repair
  buffer 1,262 um away. ``partition-11``: the same placement from global route
  with the new ECO stage, which routed again only the 160 nets it touched; the
  round after it failed on a setup endpoint that its routing left at -0.025 ns,
  and passed once it repaired setup after its routing as it did hold.
* ``top-25``: the top on partition-10's views with the new spares, lone output
  buffers, the rounds' guards, finer trim and no global-route shares; 79 stale
  crossing hold buffers out and none back, no detour in the second round.
* ``bench-3``: tests of a core reset in mid-BIST and just after each interrupt
  event, failing on the RTL before the reset changes and passing after; a BIST
  access count that catches the new draw's surviving mutant.
* ``release-1.2``: the reset changes through both levels from an empty build
  folder; the top's outline held to its limit, its placement spread evenly,
  and its ECO round's detour bound raised; the first top's sign-off failed on a port net left
  under another port's name, renamed at the final stage; SIGNOFF PASS at both
  levels, own checks pass.
* ``release-1.3``: the top's ring with its TopMetal2 sides 5 um apart for the
  kit's rule TM2.bR, which neither sign-off's DRC nor the kit's deck reported;
  an own check of the rule; SIGNOFF PASS at both levels from one make signoff.
