# Breccia-BF

Breccia-BF is the 32-channel pixel-based delay-and-sum receive beamformer of a
handheld ultrasound ASIC, implemented in IHP SG13G2 at 120 MHz. It loads one
transmit event's baseband samples (512 per channel), beamforms a tile of 2,048
pixels, compounds up to 16 plane-wave angles into the tile and streams it out.
It is hardened as four partitions (`bf_part`, eight channels each) and a top
(`bf_top`) with 20 SRAM macros.

![bf_part routed](runs/img/bf_part_routed.png)

The partition after routing and fill (run partition-5): sample banks along the
north and south edges, the logic band between them, pins on the spine's edge.

## Targets

Figures name the run that gave them (`runs/runs.rst`). The design is not signed
off. The partition gives SIGNOFF PASS (run partition-5). The top passes LVS,
hold, IR, clocks, routing and levels, but misses setup by 0.497 ns at 18
endpoints, has 13 slew pins, 8 capacitance pins and one antenna net over their
limits, and misses the spare-cell distance at one register (run top-9).
The top's DRC (main and density decks) is clean, with the partition taken as
its checked macro (run top-9).

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock, bf_part | 8.333 ns at the slow corner, all modes | setup +0.247 ns, hold +0.019 ns (worst over modes and corners) | partition sign-off run, partition-5 |
| core clock, bf_top | 8.333 ns, 16.667 ns on aclk | setup -0.497 ns (configuration broadcast into cfg_data[14]; 18 endpoints, TNS -4.79 ns), hold +0.004 ns | top sign-off run, top-9 |
| cycles per angle | at most 10,266 | 10,266 | bench run workload |
| cells, bf_part | estimate 17,000, ceiling 34,000 | 32,590 after synthesis | partition-2 |
| cells, bf_top | estimate 13,000, ceiling 26,000 | 13,732 after synthesis | top-3 |
| partition utilization | 53% | 53.3% in the logic band at placement | partition-1 (checklist) |
| top utilization | 52% | 27.4% spine, 40.3% I/O strip, 49.3% row-adder fences at placement (open: spine and strip widened for routing) | top-3 (checklist) |
| outline | about 1.6:1, long edge south | 3,640.80 x 2,540.16 um, 1.43:1 (open) | top-3 |
| coverage | 90% of lines and branches | bf_part 99.6% and 99.0%, bf_top 99.4% and 99.2% | partition-5 and top-9 sign-off runs |
| mutants | 26 of 30, 14 of 20 in control | bf_part 86.7% and 75.0%, bf_top 93.3% and 95.0% | partition-5 and top-9 sign-off runs |
| IR drop at beamforming power | 0.64% partition, 0.96% top | bf_part 0.033%, bf_top 0.918% | partition-5, top-9 sign-off runs |
| spare cells | about 2%, within 150 um of every cell | bf_part 1.73%, worst 92.3 um straight, 130.5 um Manhattan; bf_top 1.62%, 112.1 um straight and 156.3 um Manhattan (open) | partition-5, top-9 (checklist) |
| decap | at least half of the free row area | bf_part 69.0%, bf_top 59.1% of the free row area | partition-5, top-9 (checklist) |
| fill density | the kit's rules | bf_part: every global density met (Metal2 35.24%, Metal3 36.99%, TopMetal2 45.21%); bf_top: the density rules pass | partition-4 and top-9 sign-off runs |
| scan | 20 chains, 4 per partition | 4 x 766 per partition, 3 x 1,082 on clk and 837 on aclk at the top; every chain shifts on the final netlists | top-9 (scan-shift) |
| BIST on the final netlist | every macro passes | all 20 pass on the final netlists of both levels (BIST_FAIL 0); with faults in u_part2 and pixel bank 1 it reads 0x00020f00 | make bist-macros, top-9 |

## Status

RTL is frozen at commit `c9e5f82` (``LANES = 2``), together with the pin-order
files `flow/bf_part.pins` and `flow/bf_top.pins`. From here an RTL change
needs a reason from a report, a review or a failing test, written in its commit
and run record.

Open items stand with their figures in `signoff/pending`. The largest are the
top's setup, slew and capacitance after its ECO round, the top's utilization
and the outline's aspect ratio.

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
extraction rules of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/ihp-sg13g2`) at run time.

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
