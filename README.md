# Breccia-BF

Breccia-BF is the 32-channel pixel-based delay-and-sum receive beamformer of a
handheld ultrasound ASIC, implemented in IHP SG13G2 at 120 MHz. It loads one
transmit event's baseband samples (512 per channel), beamforms a tile of 2,048
pixels, compounds up to 16 plane-wave angles into the tile and streams it out.
It is hardened as four partitions (`bf_part`, eight channels each) and a top
(`bf_top`) with 20 SRAM macros.

![bf_top routed](runs/img/release-1.3_top_routed.png)

The top at release 1.3 (run release-1.3): the four partitions and the four
pixel SRAM macros as outlines, the top's cells and Metal2 to Metal5 routes in
the spine between the partitions and in the I/O strip along the south edge.

## Targets

Figures name the run that gave them (`runs/runs.rst`). Release 1.3 (run
release-1.3) gives SIGNOFF PASS at both levels on the kit's own Liberty (cell
library revision 0.1.4) at every corner. Both levels were built by one
`make signoff` from an empty build folder on commit `4a11374`, which passed,
own checks included. The project's own check of the kit's rule TM2.bR, which
came in the next commit, was run on the same build.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, bf_part | 8.333 ns at the slow corner, all modes | setup +0.274 ns, hold +0.031 ns (worst over modes and corners) | partition sign-off, release-1.3 |
| core clock, bf_top | 8.333 ns, 16.667 ns on aclk | setup +0.213 ns, hold +0.033 ns (the partitions timed by their views; worst over modes and corners); +0.065 ns of setup with grounded fill in the second ECO round's closing report | top sign-off, release-1.3 |
| port skew | within 0.5 ns of the port registers' mean | bf_part 0.314 ns; bf_top 0.204 ns on clk, 0.170 ns on aclk (slow corner) | release-1.3 |
| cycles per angle | at most 18,458 | 18,458 | bench run workload, release-1.3 |
| cells, bf_part | estimate 17,000, ceiling 34,000 | 18,511 after synthesis | release-1.3 |
| cells, bf_top | estimate 13,000, ceiling 26,000 | 14,813 after synthesis; 84,791 logic cells over all levels (4 x 17,717 + 13,923: cells after synthesis less buffers and ties, as sign-off counts them) | release-1.3 (sign-off's size check) |
| outline, bf_part | at most 1,335,000 um2 | 1,600.32 x 820.26 um, 1,312,678 um2 | release-1.3 (goals) |
| outline, bf_top | about 1.6:1 (1.44 to 1.76), long edge south, at most 7,250,000 um2 | 3,529.44 x 2,052.54 um, 7,244,317 um2, 1.72:1 (24 I/O strip rows) | release-1.3 (goals) |
| partition utilization | 53% | band 55.2% at placement | release-1.3 (check_floorplan) |
| top utilization | 52% in each region, within 3 points | I/O strip 51.9%, spine 52.6% at placement | release-1.3 (check_floorplan) |
| coverage | 90% of lines and branches | bf_part 99.6% and 98.6%, bf_top 99.2% and 98.7% | release-1.3 |
| mutants | 85% of all, 70% of control | with both benches bf_part 93.3% and 85.0%, bf_top 93.3% and 100%; the own bench alone, which binds at a release, 86.7% and 85.0%, 93.3% and 95.0% | release-1.3, bench-3 |
| IR drop at beamforming power | 0.64% partition, 0.96% top | bf_part 0.064%; bf_top 0.852% VDD and 0.929% VSS with each partition at its own 65.77 mW | release-1.3 |
| power at beamforming | reported | bf_part 65.77 mW; bf_top 297.96 mW, of which its four partitions 4 x 65.77 mW | release-1.3 |
| spare cells | about 2%, within 150 um of every cell, flops on the tree, both ties, two of each logic type | bf_part 1.85%, every type within 140.2 um; bf_top 2.22%, every type within 146.9 um, 21 `aclk` flops within 144.7 um of the `aclk` registers | release-1.3 (checklist) |
| decap | at least half of the free row area | bf_part 68.3%, bf_top 54.5% | release-1.3 (checklist) |
| antenna | no net over the ratio | 0 at both levels | release-1.3 |
| electrical | Liberty's slew, capacitance and fanout | clean at both levels | release-1.3 |
| DRC and LVS after fill | clean | clean at both levels, with the kit's extra decks (862 rules, no marker at either level; at the top the partitions and SRAMs are black boxes, signed off in their own runs); the kit's rule TM2.bR, which the kit's deck does not report where both lines are wide, by the project's own check at the top: no marker | release-1.3 (wide_space.py for TM2.bR) |
| fill density | the kit's rules | every layer inside its range (the density deck, no marker at either level) | release-1.3 |
| scan | 20 chains, 4 per partition | lengths in the integration notes; every chain shifts on the final netlists (4 chains of the partition in 1,214 cycles, 20 at the top in 2,200) | release-1.3 (scan_shift.py) |
| BIST on the final netlist | every macro passes | all 20 pass on the final netlists; with faults in u_part2 and pixel bank 1 it reads 0x00020f00 and names those five macros | release-1.3 (bist_macros.py) |
| four-state reset | no control output unknown after reset | 10 and 35 control bits known for 400 cycles | release-1.3 (reset_x.py) |
| timing models | agree with each level's own port timing | partition within 1.7 ps (slow), 1.6 ps (typical) and 0.9 ps (fast), 4,400 arcs; the top within 11.6, 9.2 and 6.8 ps against 20, 5,346 arcs | release-1.3 (check_views.tcl) |
| flat timing | both levels together, every mode and corner, with fill | with grounded fill: setup +0.052 ns, hold +0.033 ns at the fast corner (+0.033 ns without fill); crossing skew -0.089 to +0.157 ns at slow and +0.016 to +0.102 ns at fast against 0.25 | release-1.3 (flat_timing.sh) |
| reset paths into the other clock | timed, with the clear and preset arcs | in func and bist at both corners no path from the core reset's synchronizer reaches an `aclk` register, and `aresetn`'s reaches three `clk` registers through their data pins (setup +4.416 ns, hold +0.595 ns); none passes a clear or preset pin; in shift both synchronizers are bypassed and reach nothing | release-1.3 (flat_timing.sh) |

## Status

`LANES` is 1. The RTL and the pin-order files `flow/bf_part.pins` and
`flow/bf_top.pins` are frozen at commit `54f2eb6`, which set it (run
synthesis-2). Two RTL changes followed, each with its report as the reason:
each pixel bank's adder in `bf_compound` takes the first-angle select from a
register of its own (commit `20be0ad`, run top-16's worst path), and a core
reset keeps the macros' A_BIST_EN rule and the interrupt events, and reaches
the other clock domain only through clocked registers (commit `cb70fb4`, run
bench-3). The pin-order files are unchanged.

Release 1.3 gives SIGNOFF PASS at both levels, and the project's own checks
pass on its build (run release-1.3). `signoff/pending` holds one row, the
partition's cell count against its estimate (within its ceiling).

Sign-off's DRC runs the kit's deck, whose check of TM2.bR reports nothing
where both lines are wider than 5 um. The project's own check
(`scripts/wide_space.py`, `make wide-space`) stands in for that rule at the
top, whose ring and straps are the only TopMetal2 drawing of the block.

The spare cells of each level, from the checklist (run release-1.3):

| Spare type | bf_part (each partition) | bf_top |
|---|---|---|
| groups | 26 | 40 |
| sg13g2_sdfrbpq_1 on `clk` | 26 | 40 |
| sg13g2_sdfrbpq_1 on `aclk` | none | 21 |
| sg13g2_tiehi, sg13g2_tielo | 26 each | 40 and 41 (one tie-low cell added by an ECO round beside a spare tie net's far pins) |
| sg13g2_inv_1, buf_1, nand2_1, nor2_1, nand3_1, a21oi_1, o21ai_1, xor2_1, mux2_1 | 52 each | 80 each |
| sg13g2_a22oi_1 | 52 | none |
| share of the level's cell area | 1.85% | 2.22% |
| farthest cell from a spare of its type | 140.2 um | 146.9 um |

The fill is drawn into the database before the final extraction, which counts
it as grounded metal; sign-off's own extraction sees no fill, so flat timing is
the check of timing with fill. Both ECO stages repair setup on an extraction
with fill and hold on one without. The top's first ECO round trims its port
delay chains on the extraction until the partitions' registers meet the top's.

## Release 1.3

Release 1.3 is commit `4a11374`, built from an empty build folder (run
release-1.3). The TopMetal2 sides of the top's supply ring are 5 um apart
instead of 2 um, for the kit's rule TM2.bR, and the VDD side lies 0.68 um
from the north and south edges. Nothing else changed, and the partition and
the top's core came out as in release 1.2.

## Release 1.2

Release 1.2 is the RTL, constraints and flow of commit `6d6a045`, built from
an empty build folder (run release-1.2). Changed since release 1.1:

- the collar clears A_BIST_EN a clock edge after a core reset, so an aborted
  BIST run keeps the macro's idle cycle; tile, frame and BIST done are taken at
  the edge of their cause and survive a core reset; every register that the
  other clock samples takes its reset on a clock edge; `scan_en` is timed in
  the shift mode; `bf_sync` is gone;
- spare groups that can take a change in metal, with a flop on each clock
  port's tree, tie-high and tie-low cells and two of each logic type;
- output port buffers that drive their ports alone;
- guards and a timing table of every mode and corner in both ECO stages, and a
  partition ECO stage that routes again only what it changed;
- a crossing trim with a finer last step, the stale crossing hold buffers
  taken out, and a per-path crossing report;
- ECO rounds whose incremental global route keeps no share back, with up to
  40 straightened detours at the top;
- a top floorplan held to the outline limit, with its logic spread evenly over
  the I/O strip and the spine at placement;
- a final stage that renames a net left under another port's name;
- hold read with and without fill in flat timing, the reset paths into the
  other clock timed there with the clear and preset arcs, a report of the
  spine's free tracks, and hand-off constraints that read without the
  sign-off's own Tcl procedures.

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
kit's SRAM layouts, the kit's rule TM2.bR at the top). It takes hours and runs outside CI. `make handoff` builds
the hand-off views that the integration notes list, with each mode's
constraints written for each corner and read back in a plain OpenSTA session.
