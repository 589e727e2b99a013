Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is fixed in the specification
unless the fix column says otherwise. The last column names the test or run
that covers it and its state. Findings N1 to N3 came from a second reading of
the plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In shift mode a 0 shifted into a reset synchronizer's second stage asserts the core reset and clears every register mid-shift.
     - blocks sign-off
     - ``bf_reset_sync`` passes its pin through a kit mux in test mode, and its flops are left off the chains.
     - ``scripts/scan_shift.py`` through every chain with 0101 and walking-one patterns on the final netlists (pass at both levels, runs partition-4 and top-9, and on every release build since, run release-1.2 the last)
   * - R2
     - A BIST start in mid-load or mid-compute breaks the A_BIST_EN rule and drops beats and pixels silently.
     - blocks a requirement
     - A register start is taken only while idle with ``smp_ready`` and ``pix_valid`` low, else SLVERR. The collar drives A_BIST_EN from a register and holds the enables low around its edges, and a core reset clears A_BIST_EN a clock edge after the enables.
     - bench runs ``bist_reg``, ``bist_mode``, ``bist_fault`` and ``reset_bist`` with the SRAM model's A_BIST_EN check (pass)
   * - R3
     - A reset of one domain alone leaves the shadow and the register file disagreeing, so the next start runs with other values than a read returns.
     - blocks a requirement
     - The shadow is loaded from the whole register file in one cycle at start, never by single writes.
     - bench runs ``reset_core``, ``reset_axi`` and ``reset_min`` (pass)
   * - R4
     - The ``aclk`` offset behind ``clk`` at the pins is never timed, which hides a hold miss.
     - costs margin
     - The integration notes give the offset per corner, and the ``func`` and ``bist`` constraints apply it as early and late source latency. The ``aclk`` tree is delayed at its port until its registers, offset included, meet the ``clk`` registers.
     - source latency in ``sdc/bf_top.func.sdc`` and ``bist``; ``aclk`` balanced to 4.129 ns against 4.142 ns of ``clk`` (run top-7); top sign-off setup and hold pass in every mode and corner, and ``scripts/flat_timing.tcl`` passes with both levels together (run release-1: setup +0.060 ns, hold +0.036 ns)
   * - R5
     - The latency table counted the sample read one cycle short, and a reset in mid-compute fired the latency assertion.
     - costs margin
     - Every register is counted (23 edges). The pixel address waits in a queue popped by ``ps_valid``, and the assertion is off during core reset.
     - the 26-cycle assertion in ``bf_compound`` on every bench run (pass)
   * - R6
     - Clock gates that follow the phase lose the last row group and the last beat of every angle.
     - blocks function
     - The compute gate stays open until the last partial sums leave the partition, the load gate until the last beat is written.
     - bench runs ``workload`` and ``angles16`` compare every pixel (pass)
   * - R7
     - At L = 3 the 256 rows of a column do not divide into row groups.
     - blocks throughput at L = 3
     - Groups never span columns, the last group has one active lane, and the compute phase takes 5,504 cycles.
     - the ``LANES`` elaboration check in ``bf_part`` and the model's lane-count test at L = 1, 2 and 3 (pass); no bench run at L = 2 or 3, since L = 1 is set
   * - R8
     - Lanes after lane 0 have no square-root-free start value.
     - costs throughput
     - One recursion chain per channel steps one row at a time, and lane ``i`` uses the value after ``i`` steps.
     - the model's recursion test (pass) and, at L = 2, every pixel compared at the first rows; at L = 1 there is no lane after lane 0, so no bench run exercises the chained steps
   * - R9
     - The delay unit cannot take L chained recursion steps in the command path.
     - costs timing
     - The delay unit runs one row group ahead of the commands.
     - placed timing of ``bf_part`` at the slow corner (run placement-1, met)
   * - R10
     - IR drop judged at the workload's average power is judged below beamforming power.
     - blocks a requirement
     - The workload prints the compute window, and the locked limits take power in that window.
     - power and ir checks of both levels in their sign-off runs (partition 81.3 mW and 0.033%, runs partition-4 and partition-5; top 365.2 mW and 0.918%, run top-9)
   * - R11
     - The top has no north-south path for supply current over the partition rows.
     - likely blocks the IR requirement
     - TopMetal1 in the spine and at the die's east and west edges, and the partition fed where the top's TopMetal2 crosses its TopMetal1.
     - IR run on the first floorplan (run ir-1), and the ir checks of both sign-off runs: partition 0.033% (partition-4), top 0.918% against 0.96% (top-9, with the rails joined to TopMetal1 by two-column via stacks). The analysis draws each partition's current at one node near its centre and conducts through the partitions' TopMetal1 pins as well as the spine's: through a south partition row 80% of the north-south current runs beside the spine, through the pixel band 51% in the spine (run ir-2, on top-9). Each rail's TopMetal1 covers 40.8% of the one-lane spine, and the top's drop at one lane is 0.782% (run top-13, pass) and 0.699% (run top-15, pass)
   * - R12
     - A 220 um spine has too few north-south tracks.
     - costs schedule
     - The spine is 320 um wide, with Metal4 kept for through buses. After global route overflowed it was widened to 400 um, and the I/O strip to 30 rows.
     - global route of the top: overflow 185,268 (run top-1), whose main cause was the grid's via stacks under the spine's straps; 195 after the fixes of run top-2 (run top-3); 0 with less track held back, without detours (runs top-5 to top-7)
   * - R13
     - One clock leaf per SRAM is impossible, and zero skew makes every SRAM input a hold repair.
     - costs margin
     - Each macro's clock pins are on their own branch about 0.4 ns early.
     - clock-tree records (run partition-2: banks 0.34 to 0.39 ns ahead, 623 hold buffers at the tree; run top-7: pixel banks 0.04 to 0.13 ns after their registers; run top-11, with the partitions' branches tapped first: pixel banks 0, 1 and 2 at 0.30, 0.39 and 0.33 ns ahead at the tree stage, bank 3 at 0.09 ns; run top-15, with the strip on a tree of its own and each branch tapped by trial: 0.36, 0.42, 0.41 and 0.37 ns ahead at the tree stage)
   * - R14
     - A sum tree at the spine's centre puts the south row's sums and the total on the spine's busiest cut.
     - blocks sign-off
     - A row adder beside each row's pin window, and the north row's sum travels south to the final adder.
     - the 26-cycle assertion (pass in every bench run) and the top's global route (run top-2: the last 512 overflows lay round the south row adder's fence; run top-3: 195, routed clean; runs top-5 to top-7: 0)
   * - R15
     - A 200 um spare-cell grid leaves cells more than 150 um from a group.
     - blocks a checklist target
     - A grid of at most 140 um with at least three rows of groups in the band.
     - ``scripts/checklist.tcl`` on the final layouts (140 um grid; worst cell 92.3 um straight and 130.5 um Manhattan in the partition, run partition-4; 112.1 and 156.3 um at the top, runs top-7 and top-9, where the groups in the row adders' fences had been pushed out; groups now join the fence they fall in, 286 members in row0's fence in run top-10; at one lane 98.1 um straight and 138.7 um Manhattan at the top, runs top-15 and release-1, pass)
   * - N1
     - One reset asserted asynchronously corrupts the other domain, for example the shadow loads while the register file clears.
     - blocks a requirement
     - Each reset asserts and releases on an edge of its own clock through ``bf_reset_sync``, and every register that the other clock samples takes that reset on a clock edge, so the other domain sees it only over timed synchronous paths. The minimum lengths include these cycles.
     - bench runs ``reset_min`` with the reset falling in each cycle of a ``START`` transfer, ``reset_core``, ``reset_axi``, ``reset_bist`` and ``reset_events``; sign-off timing of those paths in every mode and corner, and flat timing with the clear and preset arcs timed (run release-1.2)
   * - N2
     - After a core reset in mid-load the source keeps its place in the event, so every later event is stored shifted.
     - blocks a requirement
     - The sample stream carries ``smp_first``, and after a reset beats are discarded until the next event starts.
     - bench run ``reset_core`` with a source that is not reset (pass)
   * - N3
     - The top cannot reach 52% utilization with a spine wide enough for its tracks.
     - costs area
     - The spine's width follows from its busiest cut's track count and the I/O strip's height from the rows that the top's logic needs at 52%. The register file, BIST controller, sequencer and configuration are placed along the spine, and the strip keeps what must stand at the pixel banks and the ports.
     - ``scripts/check_floorplan.tcl`` on the placed top (run top-10: spine 0.526, strip 0.529; run top-13, with the growth measured at one lane: 0.512 and 0.544, against 0.52 +-0.03, pass)

One-lane size and outline
-------------------------

The plan's section on size and outline after the first full pass, which set
``LANES`` to 1 and the outline goals, was reviewed in the same way before its
goals were fixed. These are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The top's logic area was taken from a placement without scan flops, so the outlines it gave would have placed at 61% and 65%.
     - blocks a requirement
     - The area is scaled from the scanned placement at two lanes, about 380,000 um2 at one lane, which needs about 730,000 um2 of rows at 52% whatever the split between spine and strip.
     - ``scripts/check_floorplan.tcl`` utilization per region on the placed top (runs top-10 and top-13, pass; the scanned placement at one lane grew by 1.36 over synthesis, not the 1.25 of two lanes; run release-1.1, with spares at 2%, grew by 1.386 and failed at the strip; run top-24, sized by 1.386, pass), and ``make own-checks`` runs it on every ``make signoff``
   * - S2
     - An I/O strip of 8 to 16 rows cannot hold the registers at the pixel banks' pins, the tile output and the register file (about 106,000 um2 of flops, 101% of an 8-row strip).
     - blocks placement
     - The strip keeps only what must stand at the banks' pins and the ports, and is sized from what the spine leaves; the register file, BIST controller, sequencer and configuration move into the spine.
     - strip utilization of the placed top (run top-13: 22 rows at 0.544, pass; run release-1.1: 22 rows at 0.556, fail; run top-24: 23 rows at 0.547, pass; run release-1.2: 24 rows held to the outline limit, at 0.519 with the spine at 0.526, pass)
   * - S3
     - A spine of 200 to 270 um carries about 440 nets at its busiest cut, 0.38 to 0.52 nets a raw north-south track, against 0.32 for the spine that routed and 0.39 for one that overflowed.
     - blocks routing
     - The spine holds most of the top's logic, so it can be as wide as its tracks need and still be full. Its width is 421 nets over 0.36 of the raw tracks (288.48 um).
     - the top's global route (run top-10: overflow 0; the cut between the partition rows carries 684 nets, 285 on Metal2 and 410 on Metal4; run top-11: with the layer adjustments of the 400 um spine, 420 nets were sent round the partitions; run top-13 with less held back: overflow 0, routed clean), and ``make spine-tracks`` on the final route (run top-24, read in run spine-1: 139 Metal4 and 279 Metal2 tracks of 602 free between 700 and 800 um, of which 2 and 3 over the whole band)
   * - S4
     - A 270 um spine over an 8-row strip is 3,511 x 1,988 um, 1.77:1, outside the band of 1.44 to 1.76.
     - costs a target
     - The splits are given with their ratios, and the floorplan stage reports the ratio it builds.
     - the floorplan report and the checklist's outline (run top-13: 3,529.44 x 2,041.20 um, 1.73, pass; run top-15, with the 4 um clearance above the north partitions: 3,529.44 x 2,044.98 um, 1.73, pass; run top-24, 23 strip rows: 3,529.44 x 2,048.76 um, 1.72, pass; run release-1.2, 24 strip rows within 7,250,000 um2: 3,529.44 x 2,052.54 um, 1.72, pass)
   * - S5
     - The outline ceilings did not nest: a partition three rows taller moves the partition rows' pitch from 870 to 900 um and adds about 146,000 um2 of die, over the top's first ceiling.
     - costs a target
     - The partition's ceiling is 1,335,000 um2 (four more rows) and the top's 7,250,000 um2, which covers one pitch step.
     - the ``die_area_um2`` goals in both levels' sign-off runs (partition 1,312,678 um2, run partition-6; top 7,204,293 um2, run top-13, 7,217,634 um2, runs top-15 to release-1.1, and 7,230,975 um2, run top-24, all pass)

Changed top floorplan
---------------------

The floorplan that sizes the spine from its busiest cut and the I/O strip from
the rows left at 52% was reviewed by one reviewer who had only the requirements
and the specification's floorplan section. The reviewer recomputed the outline,
the spine and strip, the row pitch and gap and the read margin, and found them
right. Three findings followed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N4
     - The cut count assumes the final sum, not both row sums, crosses below the south row. If the unplaced final adder lands below that cut, 464 nets cross (0.40 a track), and the register file above it would add the AXI4-Lite port (503 nets, 0.43).
     - blocks sign-off
     - The cuts are measured on the placed netlist's global routes. The placer put the final adder in the spine beside the south row's lower half (y 318 to 643 um, below the row adder at 669 to 733 um), so the final sum is what crosses, and the register file along the spine from its foot.
     - the top's global route (run top-10: overflow 0; nets crossing the spine below the south row 563, between the rows 684, at the pixel band 638, the spine's own nets included)
   * - N5
     - A ratio of 1.75 is not about 1.6, and the width cannot shrink below two partitions and the spine.
     - costs a target
     - None. The plan reads "about 1.6:1" as within 10% (1.44 to 1.76), and adding 191 um of height would pull the top below 52%.
     - the checklist's outline (runs top-13, top-15 and release-1: 1.73, pass)
   * - N6
     - The top's TopMetal1 does not cross the pixel band or the gap between the partition rows, so the south partitions are fed from the south taps over long TopMetal2 runs, and the pixel banks are fed over Metal5.
     - blocks a requirement
     - None before the drop is measured. The drop along the TopMetal2 runs is the top's sign-off IR check at its six taps. Since finding H4 the pixel banks are fed from TopMetal1 straps over their upright Metal4 supply pins, joined by via stacks with Metal5 pads, and the top has no Metal5 strap.
     - the top's ``ir`` check against its 0.96% share (run top-13: 0.782% VDD, 0.743% VSS, pass; run release-1: 0.698% and 0.678%, pass); at two lanes 35% of the current across the pixel band ran on TopMetal1 beside the spine and 51% in it (run ir-2)

Review of release 1.0
---------------------

Release 1.0 was read as a chip team reads a block before taking it: the
constraints, clock plan, grid, ECO round, hand-off views and run records, with
no run of its own. Ten findings followed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Sign-off's default corners read the flow platform's Liberty (cell library revision 0.1.3), while the flow and the views rest on the kit's own (0.1.4), on which the top's slowest path reads 0.15 ns slower: +0.060 ns at release 1.0 is -0.092 ns on the kit's library.
     - costs margin
     - Every corner of both levels names the kit's Liberty for the cells and the 512x64 SRAM in the sign-off configurations, and flat timing reads the same files. The slowest path (``head_first`` through 256 operand gates of four banks into each bank's adder and ``wdata``) takes its select from a register of its own at each bank.
     - sign-off of both levels on the kit's Liberty with ``--release`` (run release-1.1, pass): the partition +0.305 ns setup and +0.034 ns hold, the top +0.117 ns and +0.029 ns; an earlier release build's top stopped in its first ECO round on detours of its incremental global route, which the round now straightens (runs top-22 and top-23)
   * - H2
     - The partitions' clock pins arrive 0.7 to 0.9 ns after their targets (run top-15), so the partition's registers clock after the top's at the crossing and the partial sums lose that much setup.
     - costs margin
     - The partitions' clock pins get a root of their own at the port, and the top's trees and each branch are delayed until the partition's crossing registers meet the top's at the slow and fast corners. The estimates read the top's trees 0.45 ns early, so the first ECO round trims the port delay chains on its extraction; the partition's crossing latency is written at an ideal clock slew.
     - ``scripts/crossing_skew.tcl`` in flat timing, bound 0.25 ns: -0.96 to -0.70 ns at slow with the plan on estimates alone (run top-20), -0.125 to +0.135 ns at slow and +0.014 to +0.094 ns at fast with the trim (run top-21), -0.178 to -0.015 ns at slow and +0.006 to +0.068 ns at fast on the release layout (run release-1.1). Hold buffers on the crossing: 2 at release 1.0, 685 in ``func`` at run top-15, 202 at run top-20, 183 at run top-21, 37 at release 1.1 (run release-1.1)
   * - H3
     - The flow reads the top's constraints in a two-corner session with the slow corner's ``aclk`` offset at both corners, which under-repairs ``aclk``-to-``clk`` hold at the fast corner by about 0.18 ns, and balances the branches on the slow corner alone.
     - costs margin
     - Hold is repaired once with each corner role's offset, and the partition branches are balanced on the worse of the two corners.
     - the flow's hold repair with both offsets (runs partition-8 and top-17); the top's sign-off hold at the fast corner +0.029 ns in ``func`` and ``shift`` (run release-1.1)
   * - H4
     - The top draws Metal5 straps over each pixel bank, where the requirement puts the top's power on TopMetal1 and TopMetal2, and the floorplan check took its layers from the project's own settings.
     - blocks a requirement
     - TopMetal1 straps over each column of the banks' Metal4 supply pins with via stacks whose Metal5 pads are the grid's only Metal5. The floorplan check holds each level to the requirement's layers.
     - ``scripts/check_floorplan.tcl``: fails on release 1.0 (``supply straps on Metal1 Metal5 TopMetal1 TopMetal2``), passes on the new grid (run top-17); sign-off's grid and IR checks pass on the release layout with each partition at its own power (run release-1.1: 0.861% VDD and 0.919% VSS against 0.96%)
   * - H5
     - No timing includes the metal fill, which was drawn in the GDS only.
     - blocks a requirement
     - A fill stage draws the fill on the routed layout, the database holds it, and the final extraction counts it as grounded metal. The ECO rounds repair on an extraction with fill.
     - flat timing on the filled extraction (run fill-1: the release 1.0 layouts miss by 0.087 and 0.156 ns; run top-21: met in every mode and corner, +0.065 ns setup and +0.037 ns hold; run release-1.1: met in every mode and corner, +0.058 ns setup and +0.026 ns hold); the ECO rounds' closing reports (run release-1.1: the partition +0.058 ns, the top +0.079 ns)
   * - H6
     - The ECO round's fallbacks (every cell free, all decap refilled) ran with a printed line only, driver sizing could touch clock buffers, and the round timed nothing after its changes.
     - risk to the layout
     - The round fails over 500 moved cells or on a refill unless the level allows it, leaves clock nets' buffers alone, and closes with an extraction and a timing report in ``func`` and ``shift`` at both corners that fails on a new violating endpoint.
     - the ECO rounds of runs partition-8 to release-1.1 (partition-9: the round failed on a new hold violation, then repaired it after its routing; top-21: load and slew checked on the closing extraction and one driver sized after routing; the first release build: the round stopped on three new violations, as it must; release-1.1: both top rounds end with no new violation)
   * - H7
     - Spares came to 1.59% (top) and 1.86% (partition) of the cell area against about 2%, and the partition's 53% was the sizing, not a measurement.
     - costs a target
     - Spares are sized for the final cell area by each level's growth factor, and the checklist judges 1.8 to 2.2% of the level's own cell area. The partition's utilization is measured at placement by the floorplan check.
     - the checklist on the release layouts (run release-1.1): 1.96% in the partition and 2.04% at the top, every cell within 142.2 um of a group; partition band 54.8% at placement (runs partition-8 and release-1.1)
   * - H8
     - ``make handoff`` gave no abstract or timing model of the top, nor the insertion delays from which its port budgets count.
     - blocks the hand-off
     - The top's LEF with antenna data and its Liberty at three corners with the ``clk`` and ``aclk`` insertion delays, checked against its own port timing.
     - ``scripts/check_views.tcl`` for the top (run views-1: one arc 0.2 ps over; run top-20: the slow corner within 11.3 ps; run release-1.1: within 10.8, 8.6 and 6.7 ps at the slow, typical and fast corners, limit 20 ps)
   * - H9
     - The partition's abstract has no antenna data, so the top's antenna check does not see the gates behind partition inputs.
     - costs a checklist item
     - Gate and diffusion areas for every pin from the routed partition in ``bf_part.lef``, compared with the netlist by ``scripts/check_antenna_lef.py``, which fails on a pin's gate area set to zero. The diodes at the partition pins stay: without them 144 nets of the release's top break the ratio.
     - ``scripts/check_antenna_lef.py`` in the partition's view stage (runs partition-8 and partition-9, pass)
   * - H10
     - The partition's models took hold from the latest clock-to-output, held the partition's 2.1 ns tree in the check arcs without derates, and were scalars at ideal slew.
     - costs margin
     - Earliest and latest delays, derated check arcs and slew-indexed tables where the writer allows, compared with the partition under the top's derates and driven inputs. Flat timing stays the gate for the crossing.
     - ``scripts/check_views.tcl`` (run views-1)

Review of release 1.1
---------------------

Release 1.1 and the development runs after it were read as a chip team reads
a block before taking it, with the next expected job in mind: a functional
change made in metal alone on the released layout. Eight findings followed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The partition's ECO stage took out and refilled every decap cell on a failed legalisation with a printed line only, and routed every signal net again. The closing check of both ECO stages failed only on endpoints that did not violate at the stage's input, so an endpoint at -0.8 ns that ended at -4 ns passed, and it timed ``func`` and ``shift`` only.
     - risk to the layout
     - Both stages fail on a decap refill and above 500 moved cells unless the level allows it. The partition's stage routes again only the nets that its repair changed, since it extracts in sessions of its own. Each stage times ``func``, ``shift`` and ``bist`` at both corners before and after, each mode in a session of its own with setup on the extraction with fill and hold on the one without, tabulates worst and total negative slack, and fails on a new violating endpoint or a violating one that loses more than 20 ps. A round repairs setup and hold once more after its own routing when either fails, and a round that gives diodes buffers a gate that they leave over the antenna ratio and fails on any still over.
     - each guard failed once on a copy (specification, section on ECO safeguards: 115 moved cells against a bound of 0, a decap refill, a new violation at ``u_delay/ring[0][190]_reg/D``, a loss from -0.083 to -0.521 ns, a detour above a bound of 0); the partition's stage routed again the 160 nets that its repair touched, where it had routed all 24,162 (runs partition-11 and partition-10), and both top rounds passed their tables in every mode and corner (run top-25); the partition's round failed on a setup endpoint at -0.025 ns and passed after the repair (run partition-11); the top's second round had passed one gate over the antenna ratio to sign-off, and with the buffer the top's antenna check passed (run top-25)
   * - J2
     - The crossing was judged on the difference of two means over all crossing registers, where the load bus and the configuration registers dominate, the trim stepped by one delay buffer (0.14 ns), and 37 hold buffers placed before the trim stayed on the crossing nets.
     - costs margin
     - Flat timing reports every crossing path's clock skew (capture less launch, common path credited) at both corners, with ``ps_*`` and ``ld_*`` apart, and the worst setup and hold slack of the ``ps_*`` paths. The trim's last step gives the chain's buffer at the tree another master where the crossing stays more than half a step from zero. The hold buffers on the crossing nets are taken out after the trim, and the round's hold repair adds back only what fails.
     - ``scripts/crossing_skew.tcl`` in flat timing (run top-25); the first round of run top-25: two buffers off ``clk`` and the last one sized up to sg13g2_buf_8, worst crossing predicted 0.060 ns, 79 stale hold buffers out and none added back
   * - J3
     - The spine's Metal2 and Metal4 showed full on the congestion maps, and the ECO rounds' incremental global route sent nets on detours of about 5 mm, which the round straightened by rewriting their guides (18 in run top-24) without a traced cause.
     - risk to every later change
     - The detours came from the rounds' incremental global route, which counts the routed wires as blockages and kept the global route's shares back again on top of them, closing the spine at the south partition row's pins. The rounds keep no share back. The straightening stays as a fallback that each round counts and reports and that fails above 20 nets. ``scripts/spine_tracks.tcl`` reports the spine's free Metal2 and Metal4 tracks per 100 um and the buses that take them. The spine itself stays full where the 256-bit load bus passes the south row's pins, since its width was set for the cut below that row.
     - run spine-1 (cause, trials at global route); run top-25: one net straightened in the first round and none in the second (18 at run top-24); ``make spine-tracks`` on the final route of run top-25: Metal4 139 free tracks of 602 at 700 to 800 um, ``ld_data`` 223 of them taken; run release-1.2, with the top's logic spread evenly: 27 nets straightened in the first round and 5 in the second, against a bound raised to 40 at the top, and Metal4 153 free tracks of 602 at 700 to 800 um
   * - J4
     - The spare groups held no flop and no tie-high, and about one cell of each type, so a change that adds a state bit or needs two multiplexers in one place could not be made in metal.
     - blocks the next job
     - Each group holds a flop of the design's scan type on the clock port's tree (``aclk`` as well in the fewest top groups that reach the ``aclk`` registers), a tie-high and a tie-low cell, and two or more of each logic type, on a lattice checked to 147 um of each point. The checklist gives each type's count and farthest distance, checks the flops' clock and held inputs, and accepts 1.8 to 2.3% of the level's cell area, since the reach and the minimum contents set a floor near 2.2% at the top.
     - the checklist on runs partition-10 and partition-11 (26 groups, 1.89% and 1.88%, every type within 139.5 um) and top-25 (39 groups, 2.20%, every type within 147.8 um, 21 ``aclk`` flops within 143.9 um of the ``aclk`` registers); a copy with nine groups' NAND3 pairs taken out and a spare flop's reset open fails three figures (run partition-10); the partition's sign-off passes with the spare flops (run partition-11); release-1.2: 26 groups, 1.85%, within 140.2 um, and 40 groups, 2.22%, within 146.9 um, 21 ``aclk`` flops within 144.7 um, both sign-offs pass
   * - J5
     - Release 1.1's I/O strip placed at 55.6% against 52% with 3 points either side, and main's fix was built only in a development run. The partition's rows in the sign-off record still hold partition-6's figures on the older library (setup 0.459 ns). The run table gave 12,531 cells for release 1.1's first build, and "82,374 over all levels" was not explained.
     - blocks sign-off
     - The first build's count is corrected to 12,523, and 82,374 is sign-off's count of logic cells over all levels (4 x 17,632 + 11,846, cells after synthesis less buffers and ties). The strip gets the rows that the outline allows, and global placement spreads the logic over the strip and the spine. A release built from an empty build renews both levels' records.
     - floorplan check on run release-1.2 (strip 51.9%, spine 52.6%, band 55.2%, pass); both levels' records renewed from it by whole runs with ``--record``
   * - J6
     - Every mode's constraints source the sign-off's own Tcl for ``at_mean_arrival``, which the chip team will not have.
     - blocks the hand-off
     - ``make handoff`` writes each mode's constraints for each corner with the reference resolved to the register that ``at_mean_arrival`` chose there, and reads each back in a plain OpenSTA session with the level's views and parasitics, failing on a port slack that moves by more than 1 ps.
     - ``scripts/handoff.sh`` (runs top-24 and top-25: 18 modes and corners, every port slack equal; a wrong reference register fails)
   * - J7
     - Flat timing read hold with grounded fill only, the wrong bound for hold.
     - costs margin
     - The final stage also extracts without fill, and flat timing reads setup with fill and hold both with and without it in every mode and corner.
     - ``scripts/flat_timing.sh`` (run top-24: hold +0.040 ns with fill and +0.032 ns without at the fast corner; run top-25: +0.023 ns and +0.010 ns)
   * - J8
     - 80 of the top's 131 output port buffers and 48 of the partition's 52 also drove internal loads, up to 988 um away.
     - costs margin
     - Each output port's buffer drives the port alone, the internal loads moved to its input. A lone buffer counts as the port's own only within 25 um of the pin. The checklist fails an output whose driver has another load or stands more than 100 um away.
     - the checklist (run partition-10: 51 of 52, ``scan_out[0]`` driven from 1,262 um by a placement repair buffer; run partition-11: 52 of 52, the farthest 51.9 um from its pin; run top-25: every output alone on its buffer, up to 90.2 um away, and three AXI outputs of one signal on one buffer, which now get one each)
