top-3: the top routed to convergence on the widened floorplan
==============================================================

The top was taken from its netlist (RTL at commit ``c9e5f82``) through the whole
flow on the partition views of run partition-2 (``build/bf_part/views_cts`` for
the flow, the final views for GDS and sign-off), with the flow at commit
``cb075f3``. Figures are at the slow corner with 5% OCV and 0.25 ns setup
uncertainty unless a line says otherwise.

Floorplan
---------

With the 400 um spine and the 30-row I/O strip of run top-2 the die is
3,640.80 x 2,540.16 um (9.248 mm2, aspect 1.43). The row-adder fences count
their flops at scan size and stand at 18,242 um2 in 400 x 94.5 um each::

    row0: 514 instances, 18242 um2, fenced in the spine from y 824.04 to 918.54
    80 spare groups of 10 cells on a 140 um grid, 7693 um2 against 414204 um2 of cells (1.86%)

Clock trees
-----------

The ``aclk`` tree is now delayed at its port until its registers meet the
``clk`` registers, with the divider's offset counted as source latency::

    aclk delayed by 18 buffers at its port: register mean 2.071 ns, now 3.854 against 3.872 of clk

The ``clk`` registers arrive at about 3.5 ns. The partitions' branches arrive at
1.28 to 1.49 ns against targets of 1.16 to 1.21 ns, so the partitions'
registers are clocked up to 0.3 ns after the top's at their pin windows. The
pixel banks' branches lead their registers by only 0.02 to 0.12 ns against the
planned 0.4 ns: the taps near the banks arrive too late, and those further out
come too late once their wire is counted. Hold repair placed 1,052 buffers
under the functional constraints and 9 more under the shift constraints.

Routing
-------

Global route ended with an overflow of 195 (run top-1: 185,268). Detailed
routing converged in 12 iterations and 32 minutes at 8 threads, from 38,770
violations after the first to none, and one round of antenna repair left 8
antenna nets::

    routing violations: 0
    antenna violations after routing: 8

Timing and the ECO
------------------

The extracted layout reads setup -4.863 ns, TNS -404.9 ns and hold -0.552 ns in
the flow's report. The worst paths are the compound adds into the pixel banks'
write registers (``pixel_sram[N].u_sram.wdata``), whose final sum crosses from
the spine's foot to all four banks, up to about 1,400 um.

An ECO on the extracted layout was tried. Repair took the estimate to -2.245 ns
with 128 buffers, 217 resized cells and 495 hold buffers, but legalisation
failed beside the decap (DPL-0036 on 1,751 instances). With the decap taken out
and put back, the incremental global route of the moved nets was still running
after 20 minutes in one thread and was stopped. In this run the top is passed
to the final stage unrepaired, and its timing is open.

Sign-off and own checks
-----------------------

The sign-off of the top ran in two parts side by side: DRC alone
(``--only drc``), and every other check with ``--record``. The DRC part had
not finished when this record was written (started at 06:08, with the density
deck and five of the extra decks still running at 06:35). The second part
gave 21 checks passed, among them routing (no rule marker), IR drop (0.909%
VDD and 0.872% VSS against 0.96%), gatesim, equivalence, crossings, coverage
(99.4% of lines, 99.2% of branches) and mutants (93.3%, 95.0% in control)::

    setup/func/slow_1p08V_125C: -5.8017 ns, sum_q[15]_reg/Q to pixel_sram[0].u_sram.wdata[63]_reg/D; 248 of 10032 endpoints miss
    hold/func/slow_1p08V_125C: -0.69855 ns, u_part2/ps_data[41] to u_sum_tree.row1_west[41]_reg/D; 199 of 10024 endpoints miss
    nets: 8 nets break an antenna rule: ps_data[128] on Metal3 at hold14033/A (ratio 260.43, at most 200.00) ...
    inside/bf_part: nothing shows that this macro is clean

The hold misses lie where the partitions' sums enter the row adders: the top's
tree and repair were built on the partition's clock-tree views, and its routed
views differ. The last item of LVS waits for a partition that is signed off.
The first sign-off attempt on this route found 7,386 Min_Area markers on
Metal2, because the ECO stage saved the database after extracting it; that
stage now saves a level without repair ahead of extraction, and the route was
passed through the final stage again.

The project's own checks on the final netlists (``make own-checks``): scan
shift passes on all 20 chains, the four-state reset check passes at both levels
(35 control bits at the top, 10 at the partition, known in all 400 cycles after
release), and BIST passes on all 20 macros (fault run 0x00020f00). Flat timing
fails with the top: setup -4.862 ns and hold -0.653 ns at the slow corner. The
checklist passes: decap 89.3% of the free rows, spare cells 1.67% within
105.9 um straight and 147.6 um Manhattan.

Not settled here
----------------

- Setup and hold at the top, above.
- The pixel banks' clock lead, above.
- The top's ECO needs room that the decap fill does not leave: a wider keep-out
  of free sites at the top, or a decap fill after the ECO, is the next step.
