# Breccia-BF

Breccia-BF is the 32-channel pixel-based delay-and-sum receive beamformer of a
handheld ultrasound ASIC, implemented in IHP SG13G2 at 120 MHz. It loads one
transmit event's baseband samples (512 per channel), beamforms a tile of 2,048
pixels, compounds up to 16 plane-wave angles into the tile and streams it out.
It is hardened as four partitions (`bf_part`, eight channels each) and a top
(`bf_top`) with 20 SRAM macros.

![bf_part routed](runs/img/bf_part_routed.png)

The partition after routing (run partition-6, rebuilt identically in run
release-1): sample banks along the north and south edges, the logic band
between them, pins on the spine's edge.

## Targets

Figures name the run that gave them (`runs/runs.rst`). Release 1.1 (run
release-1.1, commit `ff99f4f`) is signed off at both levels with `--release` on
the kit's own Liberty (cell library revision 0.1.4) at every corner, built by
one `make signoff` from an empty build folder. Release 1.0 (run release-1) was
signed off on the flow platform's older copy of the library.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, bf_part | 8.333 ns at the slow corner, all modes | setup +0.305 ns, hold +0.034 ns on the kit's Liberty (worst over modes and corners); +0.058 ns of setup with grounded fill in the ECO round's closing report | partition sign-off, release-1.1 |
| core clock, bf_top | 8.333 ns, 16.667 ns on aclk | setup +0.117 ns, hold +0.029 ns on the kit's Liberty (the partitions timed by their views; worst over modes and corners); +0.079 ns of setup with grounded fill in the ECO round's closing report | top sign-off, release-1.1 |
| port skew | within 0.5 ns of the port registers' mean | bf_part 0.265 ns; bf_top 0.268 ns on clk, 0.211 ns on aclk (slow corner) | release-1.1 |
| cycles per angle | at most 18,458 | 18,458 | bench run workload, release-1.1 |
| cells, bf_part | estimate 17,000, ceiling 34,000 | 18,419 after synthesis | synthesis-2, release-1.1 |
| cells, bf_top | estimate 13,000, ceiling 26,000 | 12,523 after synthesis; 82,374 logic cells over all levels (4 x 17,632 + 11,846: cells after synthesis less buffers and ties, as sign-off counts them) | release-1.1 (sign-off's size check) |
| outline, bf_part | at most 1,335,000 um2 | 1,600.32 x 820.26 um, 1,312,678 um2 | release-1.1 (goals) |
| outline, bf_top | about 1.6:1 (1.44 to 1.76), long edge south, at most 7,250,000 um2 | 3,529.44 x 2,044.98 um, 7,217,634 um2, 1.73:1; with 23 strip rows 3,529.44 x 2,048.76 um, 7,230,975 um2, 1.72:1 | release-1.1 and top-24 (goals) |
| partition utilization | 53% | band 54.8% at placement (scripts/check_floorplan.tcl) | release-1.1 (check_floorplan) |
| top utilization | 52% in each region, within 3 points | release 1.1: spine 51.2%, I/O strip 55.6% at placement, over by 0.6 points (22 strip rows); with 23 rows: spine 50.4% and 50.7%, strip 54.7% and 54.3% | release-1.1, top-24 and top-25 (check_floorplan) |
| coverage | 90% of lines and branches | bf_part 99.6% and 98.6%, bf_top 99.3% and 98.8% | release-1.1 |
| mutants | 85% of all, 70% of control | with both benches bf_part 93.3% and 85.0%, bf_top 93.3% and 100%; the own bench alone, which binds at a release, 86.7% and 85.0%, 93.3% and 95.0% | release-1.1 |
| IR drop at beamforming power | 0.64% partition, 0.96% top | bf_part 0.031%; bf_top 0.861% VDD and 0.919% VSS with each partition at its own 64.18 mW (0.698% and 0.678% at release-1, whose pixel banks were fed from Metal5) | release-1.1, release-1 |
| power at beamforming | reported | bf_part 64.18 mW; bf_top 291.10 mW, of which its four partitions 4 x 64.18 mW | release-1.1 |
| spare cells | about 2%, within 150 um of every cell, flops on the tree, both ties, two of each logic type | release 1.1 (no flop, one tie): bf_part 1.96%, bf_top 2.04%; current groups: bf_part 1.89%, every type within 139.5 um; bf_top 2.20%, every type within 147.8 um, `aclk` flops within 143.9 um of the `aclk` registers | release-1.1, partition-10 and top-25 (checklist) |
| decap | at least half of the free row area | bf_part 71.1%, bf_top 60.4% | release-1.1 (checklist) |
| antenna | no net over the ratio | 0 at both levels | release-1.1 |
| electrical | Liberty's slew, capacitance and fanout | clean at both levels | release-1.1 |
| DRC and LVS after fill | clean | clean at both levels, with the kit's extra decks in `make signoff` (862 rules, 0 markers at each level; at the top the partitions and SRAMs are black boxes, signed off in their own runs) | release-1.1 |
| fill density | the kit's rules | every layer inside its range (lowest Metal2 36.2% at the partition and 37.4% at the top; highest TopMetal2 65.9% at the top against 70%) | release-1.1 |
| scan | 20 chains, 4 per partition | 4 x 572 or 573 per partition, 3 x 1,059 on clk and 837 on aclk at the top; every chain shifts on the final netlists | release-1.1 (scan_shift.py) |
| BIST on the final netlist | every macro passes | all 20 pass on the final netlists; with faults in u_part2 and pixel bank 1 it reads 0x00020f00 and names those five macros | release-1.1 (bist_macros.py) |
| four-state reset | no control output unknown after reset | 10 and 35 control bits known for 400 cycles | release-1.1 (reset_x.py) |
| timing models | agree with each level's own port timing | partition within 3.8 ps at every corner under the top's derates, earliest and latest outputs, derated check arcs; the top within 10.8 ps (slow), 8.6 ps (typical) and 6.7 ps (fast) against 20 | release-1.1 (check_views.tcl) |
| flat timing | both levels together, every mode and corner, with fill | release 1.1, with grounded fill: setup +0.058 ns, hold +0.026 ns; crossing -0.178 to -0.015 ns at slow and +0.006 to +0.068 ns at fast against 0.25. Hold is now read with and without fill: +0.023 and +0.010 ns at the fast corner, setup +0.034 ns, crossing -0.049 to +0.067 ns and +0.043 to +0.054 ns | release-1.1, top-25 (flat_timing.sh) |

![bf_top routed](runs/img/release-1.1_top_routed.png)

The top at release 1.1 (run release-1.1): the four partitions and the
four pixel SRAM macros as outlines, the top's cells and Metal2 to Metal5
routes in the spine between the partitions and in the I/O strip along the
south edge.

## Status

`LANES` is 1. The RTL and the pin-order files `flow/bf_part.pins` and
`flow/bf_top.pins` are frozen at commit `54f2eb6`, which set it (run
synthesis-2). One RTL change followed, with its path report as the reason:
each pixel bank's adder in `bf_compound` takes the first-angle select from a
register of its own (commit `20be0ad`, run top-16's worst path), with the write
latency unchanged.

Both levels are signed off on the kit's Liberty with `--release` (run
release-1.1). The floorplan check, which `make signoff` did not run then, found
release 1.1's I/O strip placed at 55.6% against 52% with 3 points either side.
The current commit gives the strip 23 rows and adds, since release 1.1:

- spare groups that can take a change in metal, with a flop on each clock
  port's tree, tie-high and tie-low cells and two of each logic type;
- output port buffers that drive their ports alone;
- guards and a timing table of every mode and corner in both ECO stages, and a
  partition ECO stage that routes again only what it changed;
- a crossing trim with a finer last step, the stale crossing hold buffers
  taken out, and a per-path crossing report;
- ECO rounds whose incremental global route keeps no share back, which ended
  the spine detours (run spine-1);
- hold read with and without fill in flat timing, a report of the spine's free
  tracks, and hand-off constraints that read without the sign-off's own Tcl procedures.

These were built in development runs only: the partition in runs partition-10
and partition-11, the top in run top-25 on partition-10's views. Run
partition-11 gives SIGNOFF PASS (setup +0.312 ns, hold +0.033 ns). Run top-25's
sign-off first failed on one gate over the antenna ratio that its second ECO
round had passed on. Such gates now get a buffer at their pin and the round
fails on any left, and with the round run again the top passed every check
but two: the partition-10 verdict that it reads, which failed on its stale
record only, and its own record (setup +0.136 ns against top-24's +0.379 ns,
hold +0.010 ns). No release has been built from the current commit, so release 1.1
stays the signed-off release. `signoff/pending` holds one row, the partition's cell count against
its estimate (within its ceiling). The sign-off record's partition rows still
hold run partition-6's figures, so a whole sign-off fails its record check
until a release build renews them.

The spare cells of each level, from the checklist (runs partition-10 and
top-25):

| Spare type | bf_part (each partition) | bf_top |
|---|---|---|
| groups | 26 | 39 |
| sg13g2_sdfrbpq_1 on `clk` | 26 | 39 |
| sg13g2_sdfrbpq_1 on `aclk` | none | 21 |
| sg13g2_tiehi, sg13g2_tielo | 26 each | 39 each |
| sg13g2_inv_1, buf_1, nand2_1, nor2_1, nand3_1, a21oi_1, o21ai_1, xor2_1, mux2_1 | 52 each | 78 each |
| sg13g2_a22oi_1 | 52 | none |
| share of the level's cell area | 1.89% | 2.20% |
| farthest cell from a spare of its type | 139.5 um | 147.8 um |

The fill is drawn into the database before the final extraction, which counts
it as grounded metal; sign-off's own extraction sees no fill, so flat timing is
the check of timing with fill. Both ECO stages repair setup on an extraction
with fill and hold on one without. The top's first ECO round trims its port
delay chains on the extraction until the partitions' registers meet the top's.

## Release 1.1

Release 1.1 is commit `ff99f4f`: the RTL, constraints and flow that its
release run built from an empty build folder (run release-1.1). Its sign-off
verdicts are SIGNOFF PASS at `bf_part` (30 checks passed) and `bf_top` (31)
with `--release`, and in `make signoff`, which also ran the kit's extra rule
decks, on the kit's own Liberty (cell library revision 0.1.4), the lock
compared. An earlier release build, of commit `bf866a2`, signed the
partition off and stopped in the top's first ECO round on nets that the
round's incremental global route had sent on detours of about 5 mm; the round
now straightens such detours and buffers a weak gate's output (runs top-22
and top-23). Release 1.1's top misses the top's utilization target in its
I/O strip (55.6%, spine 51.2%), read by the floorplan check after the release
(run release-1.1, section on the floorplan check).

Changed since release 1.0: sign-off and flat timing read the kit's own Liberty;
the partitions' clock pins have a root of their own, the top's trees are
delayed behind it on estimates and trimmed on the extraction until the
crossing registers meet at both corners; hold is repaired with each corner's
`aclk` offset; the pixel banks are fed from TopMetal1 (the top has no Metal5
strap); the fill is in the database and in the extraction; the ECO rounds fail
on a large move, a decap refill or a new violation, repair hold and load
again after their own routing, and place diodes at their gates' pins; spares
are sized for 2% of the final area; both levels hand off abstracts with
antenna data and timing models with earliest and latest arcs; a second bench
checks the compute clock gates.

## Release 1.0

Release 1.0 is commit `969fdba`: the RTL, constraints and flow that the release
run built (run release-1). Its sign-off verdicts are SIGNOFF PASS at `bf_part`
(30 checks passed) and `bf_top` (31) with `--release`, on the flow platform's
copy of the cell library (revision 0.1.3).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and SRAM model |
| `model/` | bit-exact reference model and test-case generator |
| `tests/cases/` | generated test cases (stimulus and expected pixels) |
| `sdc/` | constraints by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `designs/`, `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD, KLayout and the IHP SG13G2
kit in `$PDK_ROOT/ihp-sg13g2`, whose own Liberty (cell library revision 0.1.4) the flow,
sign-off and flat timing read. Python 3 runs the model. OpenRCX reads the IHP SG13G2
extraction rules of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/ihp-sg13g2`) at run time.

## Test command

    make ci

runs the model's self-checks, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the flow of `bf_part` through placement with its constraint,
layout, floorplan and scan-chain checks, and `signoff run --early` on both
levels. `.ci/run` calls it.
`make signoff` rebuilds every level to GDS, runs the whole sign-off at both
levels and the project's own checks (`make own-checks`: floorplan at placement,
scan shift, four-state reset, BIST per macro, flat timing, checklist, the
spine's free tracks, the timing models against each level's own timing, the
kit's SRAM layouts). It takes hours and runs outside CI. `make handoff` builds
the hand-off views that the integration notes list, with each mode's
constraints written for each corner and read back in a plain OpenSTA session.
