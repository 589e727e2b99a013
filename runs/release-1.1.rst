release-1.1: make signoff from an empty build, and the release sign-off of both levels
====================================================================================

Release 1.1 was built twice from an empty build folder. The first build
(commit ``bf866a2``) signed the partition off and stopped in the top's first
ECO round; its account follows the release build's. The release build
(commit ``ff99f4f``) signed off both levels, in ``make signoff`` and with
``--release``.

Release build (commit ``ff99f4f``)
----------------------------------

How it was run
~~~~~~~~~~~~~~

A clone of the repository at ``ff99f4f`` was made beside the development
checkout, so that its parent folder holds the locked limits, with ``build`` a
link to an empty folder. ``make signoff`` was started there at 10:21 and the
clone was not changed while it ran. Make built both levels from synthesis to
GDS and the hand-off views, ran the partition's sign-off while the top was
built, then the top's, then the project's own checks (``make own-checks``).
``signoff run --release`` ran from the same clone on the same build folder,
for the partition as soon as ``make signoff`` had signed it off, and for the
top beside ``make signoff``'s run of the top. Times: the partition's stages
10:21 to 12:26 (its detailed route 62 minutes, most of it one thread's last
iteration), its sign-off to 12:40, the top's stages to 13:55, the top's
sign-off to 14:27.

The partition's stages gave the same databases and views as the first build:
``10_route.odb``, ``bf_part_slow.lib`` and the top's ``7_placed.odb`` and
``11_eco.odb`` have the same checksums in both builds, and the top's
``final.odb`` has the same checksum as run top-23's, which ran the ECO rounds
of this commit by hand on the first build's ``11_eco``. The sign-off record of
the top (``runs/signoff.csv``) had been renewed from run top-23 before the
commit.

Verdicts
~~~~~~~~

``make signoff`` (log lines)::

    signoff run signoff/bf_part.toml -j 6
    SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/bf_top.toml -j 8
    SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults

``signoff run --release``::

    signoff run signoff/bf_part.toml --release -j 4 --out build/signoff-release/bf_part
    SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/bf_top.toml --release -j 6 --out build/signoff-release/bf_top
    SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``lock`` and ``record`` checks passed in every run. The release runs left
out the kit's extra decks, as a release over 10,000 cells does; ``make
signoff``'s runs ran them at both levels (862 rules each, no marker; the
partitions and the SRAM macros black boxes at the top).

Figures (signoff 1.6d, ``make signoff``'s runs)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    figure                         bf_part          bf_top
    setup slack (worst)            +0.305 ns        +0.117 ns (func and bist, slow)
    hold slack (worst)             +0.034 ns        +0.029 ns (fast)
    port skew (slow, func)         0.265 ns         clk 0.268 ns, aclk 0.211 ns
    power at beamforming           64.18 mW         291.10 mW (each partition at its 64.18 mW)
    IR drop                        0.031% VSS       0.861% VDD, 0.919% VSS (share 0.96%)
    cells after synthesis          18,419           12,523 (logic cells over all levels 82,374 = 4 x 17,632 + 11,846)
    wire length                    1,267,056 um     2,650,262 um
    coverage (own bench)           99.6% / 98.6%    99.3% / 98.8%
    mutants (own bench)            86.7% / 85.0%    93.3% / 95.0%
    antenna, electrical, LVS       clean            clean

The top's setup and hold by mode at the slow, typical and fast corners:
func +0.117 / +1.455 / +1.640 ns setup, +0.054 / +0.037 / +0.029 ns hold;
shift +2.207 / +2.941 / +3.359 ns setup, +0.054 / +0.037 / +0.029 ns hold;
bist as func.

The top's ECO rounds (closing extraction with grounded fill)::

    round 1: removed 3 of 9 delay buffers on clk and 3 of 8 on aclk, worst crossing predicted 0.101 ns
    after the round (1), func slow setup worst slack 0.072 ns
    endpoints violating after the round (1) and not before it: 0
    after the round (2), func slow setup worst slack 0.079 ns
    after the round (2), func fast hold worst slack 0.029 ns
    endpoints violating after the round (2) and not before it: 0
    pins over their load or slew limit after the round (2): 0

``make signoff`` ended with status 0: both sign-offs and every own check
passed.

Layout pictures, from ``make images`` on the same build folder after the
run: ``img/release-1.1_top_routed.png`` (the partitions as outlines, the top's
cells and its Metal2 to Metal5 routes in the spine and the I/O strip),
``img/release-1.1_top_congestion.png`` (the top's global-route congestion)
and ``img/release-1.1_part_routed.png``.

Own checks (``make own-checks``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read in ``make signoff``'s log, except the checklist and the timing models,
which were also run by hand on the same build into a folder of their own while
``make own-checks`` ran (same scripts, same commands)::

    scan_shift.py --level both      SCAN SHIFT PASS: 4 chains (partition), 20 chains, 2202 cycles (top);
                                    3 x 1,059 on clk and 837 on aclk at the top
    reset_x.py --level both         RESET X PASS: 10 and 35 control bits known in all 400 cycles
    bist_macros.py --fault u_part2 --fault-low 'pixel_sram[1]'
                                    clean run BIST_FAIL 0x00000000, fault run 0x00020f00: BIST MACROS PASS
    flat_timing.sh                  every mode and corner met with grounded fill:
                                    func slow +0.058 / +0.053 ns, func fast +1.640 / +0.026 ns (setup / hold),
                                    shift slow +2.154 / +0.053, shift fast +3.342 / +0.026, bist as func
                                    crossing skew slow -0.038 -0.062 -0.015 -0.178 ns,
                                    fast +0.038 +0.041 +0.068 +0.006 ns (u_part0 to u_part3, bound 0.25)
    checklist.tcl                   bf_part: spares 1.96%, 138.2 um; decap 71.1%: pass
                                    bf_top: spares 2.04%, 142.2 um; decap 60.4%; 1.73:1;
                                    spine TopMetal1 share 0.408: pass
    check_views.tcl                 bf_part within 1.7 / 3.8 / 3.7 ps (slow / typical / fast, 4400 arcs),
                                    bf_top within 10.8 / 8.6 / 6.7 ps (5346 arcs, limit 20 ps): pass

Floorplan check after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff``'s own checks did not include the floorplan check
(``scripts/check_floorplan.tcl``), which CI runs on the partition's placement
only. It was run afterwards on the release build's ``7_placed.odb`` of both
levels, with the commands of ``make check-floorplan``::

    bf_part: pass band utilization 0.548, target 0.53
             floorplan of bf_part matches its settings
    bf_top:  FAIL strip utilization 0.556, target 0.52
             pass spine utilization 0.512, target 0.52
             Error: check_floorplan.tcl, 277 1 floorplan checks failed

Every other item passed at both levels (macro orientations and keep-outs,
routing and supply layers, pin edge and order, fences, scan chains). The
check allows 0.03 either side of the target, so release 1.1's I/O strip is
0.006 over. The floorplan sized the strip from a placed-area growth of 1.36
over synthesis, measured before the spares were sized for 2% of the final
area; the release build's placement grew by 1.386, which gave the strip 22
rows where 23 were needed. Release 1.1 is therefore not within the
specification's utilization target at the top's strip, and the figure stands
as a known miss of the release. ``make own-checks`` now runs the floorplan
check first (commit ``d52dce4``).

Crossing hold buffers
~~~~~~~~~~~~~~~~~~~~~

Hold buffers met from the partitions' functional pins through buffers,
inverters and delay cells (the partition's own are not counted), read on the
final database: none into the partitions and 37 from them (release 1.0: 2
into and none from; run top-15: 685 in func and 786 in shift; run top-20: 202
from; run top-21: 183 from).

First build (commit ``bf866a2``), stopped
-----------------------------------------


A clone of the repository at ``bf866a2`` was made beside the development
checkout, so that its parent folder holds the locked limits, with ``build`` a
link to an empty folder. ``make signoff`` was started there at 05:19 and the
clone was not changed while it ran. Make built both levels from synthesis to
GDS and the hand-off views, ran the partition's sign-off while the top was
built, then the top's, then the project's own checks. Five earlier starts
on earlier commits were stopped, the longest after 55 minutes in the
partition's routing, each for a fault that a development run of the top had
just shown (runs top-20 and top-21) or for a change of the sign-off
configuration that such a run called for; none of them reached the top.

``signoff run --release`` ran from the same clone on the same build folder for
the partition, as soon as ``make signoff`` had signed it off. The top did not
reach its sign-off.

Verdicts of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` (log lines)::

    signoff run signoff/bf_part.toml -j 6
    SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make[1]: *** [Makefile:126: build/bf_top/12_eco.odb] Error 1

``signoff run --release``::

    signoff run signoff/bf_part.toml --release -j 4 --out build/signoff-release/bf_part
    SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``lock`` check passed in every run (the project's copies of the locked
limits are those of the lock). The partition came out with the figures of run
partition-9 (setup +0.305 ns, hold +0.034 ns, 64.18 mW). Its release run left
out the kit's extra decks, as a release over 10,000 cells does; ``make
signoff``'s run of the partition ran them (862 rules, no marker).

The top in the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock plan now starts from the partition's crossing latency read at
an ideal clock slew, so the tree stage delayed the top's trees by 9 buffers
where runs top-17 to top-21 had 11::

    crossing at slow: partition registers less top registers 0.550 0.379 0.922 0.958 ns before, 0.003 0.052 0.062 -0.072 ns after 9 delay buffers at the top and 4 6 1 0 on the branches
    crossing at fast: partition registers less top registers 0.193 0.129 0.425 0.459 ns before, -0.047 -0.022 0.047 0.008 ns after 9 delay buffers at the top and 4 6 1 0 on the branches

Detailed routing left no routing violation (50 nets over the antenna ratio,
which the second round takes). The first ECO round started at -0.803 ns of
setup on its filled extraction (163 endpoints, the port registers of
``pix_data``, ``bist_done`` and the BIST address among them), trimmed the
chains and repaired::

    crossing at slow on the extraction: -0.367 -0.387 -0.355 -0.518 ns, 0.149 ns a delay buffer
    crossing at fast on the extraction: -0.097 -0.094 -0.072 -0.134 ns, 0.058 ns a delay buffer
    removed 3 of 9 delay buffers on clk and 3 of 8 on aclk, worst crossing predicted 0.101 ns
    after the round (1), func slow setup worst slack -4.576 ns
    after the round (1), func fast hold worst slack 0.030 ns
    endpoints violating after the round (1) and not before it: 3
      func slow setup u_sum_tree.row0_sum_valid_reg/RESET_B -4.576
      func slow setup u_sum_tree.row0_valid_reg/RESET_B -4.555
      func slow setup {u_ctrl.angle_tx_row_step[4]_reg/D} -1.794

and stopped, as it must on a new violating endpoint. The round was run again
on a copy of its input that keeps the closing database (the same result), and
the paths were read there on the round's closing extraction::

    4    1.092    3.176    3.780   11.494 ^ fanout12915/X (sg13g2_buf_2)
                  4.906    2.038   13.531 ^ u_sum_tree.row0_sum_valid_reg/RESET_B (sg13g2_sdfrbpq_1)
    1    1.106    3.285    1.654   10.367 ^ wire12907/X (sg13g2_buf_2)
                  4.916    2.015   12.383 ^ u_ctrl.angle_tx_row_step[4]_reg/D (sg13g2_sdfrbpq_1)

``wire12907``, a buffer that the round added, stands 450 um from its one load
in Manhattan distance, and its net carries 1.1 pF, about 5 mm of wire, over 93
guides; ``fanout12915`` (212 guides) and ``place7883`` (143 guides) are alike.
The round's incremental global route sent these few nets on such detours;
why was not traced (congestion in the spine is the likely cause, its map for
this round was not read). Nothing in the round bounds such a detour, and the safeguard that stops
the round on a new violating endpoint is what caught it. The top has no
release layout; the pending row ``top_eco_round`` holds it.

Crossing hold buffers before the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers met from the partitions' functional pins through buffers,
inverters and delay cells (the partition's own are not counted), read on the
final databases: release 1.0 (run release-1) 2 on nets into the partitions and
none on nets from them; top-20, with the plan balanced on estimates, none into
and 202 from them; top-21, trimmed, 183 from them, since those buffers were
placed at the tree stage before the trim. The release build's top did not
reach a final layout.

Not run in the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off, its release run and the project's own checks (scan shift,
four-state reset, BIST per macro, flat timing, checklist, views, the kit's
SRAM layouts) did not run on this build. The checklist was run on its own on
the partition's final layout (spares 1.96% of the logic and spare area, 138.2
um at most from a group; decap 71.1% of the free row area).
