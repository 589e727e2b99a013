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

Figures name the run that gave them (`runs/runs.rst`). Both levels are signed
off: the release run (run release-1, `make signoff` in a new clone with an empty
build folder, and `signoff run --release` at both levels) gives SIGNOFF PASS at
`bf_part` and `bf_top` in all three modes, and the project's own checks pass.
The clone was moved forward to the release commit during the run, at stages
that the change did not touch, as the record states.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, bf_part | 8.333 ns at the slow corner, all modes | setup +0.459 ns, hold +0.037 ns (worst over modes and corners) | partition sign-off, release-1 |
| core clock, bf_top | 8.333 ns, 16.667 ns on aclk | setup +0.060 ns, hold +0.036 ns (worst over modes and corners) | top sign-off, release-1 |
| port skew | within 0.5 ns of the port registers' mean | bf_part 0.251 ns, bf_top 0.416 ns | release-1 |
| cycles per angle | at most 18,458 | 18,458 | bench run workload, release-1 |
| cells, bf_part | estimate 17,000, ceiling 34,000 | 18,419 after synthesis | synthesis-2, release-1 |
| cells, bf_top | estimate 13,000, ceiling 26,000 | 12,532 after synthesis | release-1 |
| outline, bf_part | at most 1,335,000 um2 | 1,600.32 x 820.26 um, 1,312,678 um2 | release-1 (goals) |
| outline, bf_top | about 1.6:1 (1.44 to 1.76), long edge south, at most 7,250,000 um2 | 3,529.44 x 2,044.98 um, 7,217,634 um2, 1.73:1 | release-1 (goals, checklist) |
| partition utilization | 53% | 106 band rows sized for 53% at placement | synthesis-2 |
| top utilization | 52% in each region | spine 51.1%, I/O strip 54.8% at placement | release-1 (check_floorplan) |
| coverage | 90% of lines and branches | bf_part 99.6% and 98.6%, bf_top 99.3% and 98.8% | release-1 |
| mutants | 85% of all, 70% of control | bf_part 86.7% and 85.0%, bf_top 93.3% and 95.0% | release-1 |
| IR drop at beamforming power | 0.64% partition, 0.96% top | bf_part 0.030%, bf_top 0.698% VDD, 0.678% VSS | release-1 |
| power at beamforming | reported | bf_part 63.59 mW, bf_top 287.95 mW with its four partitions | release-1 |
| spare cells | about 2%, within 150 um of every cell | bf_part 1.86% of cell area, 137.6 um Manhattan at worst; bf_top 1.59%, 138.7 um | checklist, release-1 |
| decap | at least half of the free row area | bf_part 71.2%, bf_top 60.2% | checklist, release-1 |
| antenna | no net over the ratio | 0 at both levels | release-1 |
| electrical | Liberty's slew, capacitance and fanout | clean at both levels | release-1 |
| DRC and LVS after fill | clean | clean at both levels (0 markers, density deck included) | release-1 |
| fill density | the kit's rules | every layer inside its range at both levels (lowest Metal2 36.2% and 37.4% against 35%, highest TopMetal2 65.9% at the top against 70%) | release-1 |
| scan | 20 chains, 4 per partition | 4 x 572 or 573 per partition, 1,057, 1,058 and 1,058 on clk and 837 on aclk at the top; every chain shifts on the final netlists | release-1 (scan_shift.py) |
| BIST on the final netlist | every macro passes | all 20 pass on the final netlists; with faults in u_part2 and pixel bank 1 it reads 0x00020f00 and names those five macros | release-1 (bist_macros.py) |
| four-state reset | no control output unknown after reset | 10 and 35 control bits known for 400 cycles | release-1 (reset_x.py) |
| partition timing models | agree with the partition's own port timing | within 3.8 ps at every corner; hold from outputs up to 55 ps optimistic | check_views.tcl, release-1 |
| flat timing | both levels together, every mode and corner | setup +0.060 ns, hold +0.036 ns, on sign-off's Liberty | release-1 (flat_timing.tcl) |

## Status

`LANES` is 1. The RTL and the pin-order files `flow/bf_part.pins` and
`flow/bf_top.pins` are frozen at commit `54f2eb6`, which set it (run
synthesis-2); a later commit changed only comments in `bf_sequencer`. From here an RTL change needs a reason from a report, a review or
a failing test, written in its commit and run record.

`signoff/pending` holds one row of the project's own: the partition's 18,419
cells after synthesis against the estimate of 17,000 (under the ceiling of
34,000). Timing is read on the routed, antenna-repaired database with its
decap; the metal fill is added in the GDS only, so its capacitance is not in
the extraction. At the release the kit's extra DRC rule decks are left out
above 10,000 cells, at both levels.

## Release 1.0

Release 1.0 is commit `969fdba`: the RTL, constraints and flow that the release
run built (run release-1). Later commits change only run records and
documents. Its sign-off verdicts are SIGNOFF PASS at `bf_part` (30 checks
passed) and `bf_top` (31) with `--release`.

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
kit in `$PDK_ROOT/ihp-sg13g2`. Python 3 runs the model. OpenRCX reads the IHP SG13G2
extraction rules of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/ihp-sg13g2`) at run time, and
flat timing reads the Liberty copy there, which is the one that sign-off reads.

## Test command

    make ci

runs the model's self-checks, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the flow of `bf_part` through placement with its constraint,
layout, floorplan and scan-chain checks, and `signoff run --early` on both
levels. `.ci/run` calls it.
`make signoff` rebuilds every level to GDS, runs the whole sign-off at both
levels and the project's own checks (`make own-checks`: scan shift, four-state
reset, BIST per macro, flat timing, checklist, the kit's SRAM layouts). It takes hours and runs outside
CI. `make handoff` builds the hand-off views that the integration notes list.
