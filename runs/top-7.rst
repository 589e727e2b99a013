top-7: the top on the partition with port buffers, hold repair after routing
============================================================================

The top was taken from its synthesis (RTL at commit ``c9e5f82``) through the
whole flow by make, with the flow at commits ``f239c0c`` to ``f3e6ba6``, on the
final views and GDS of run partition-4, and then through a whole sign-off run
in two parts side by side: DRC alone, and every other check with ``--record``.
Figures are at the slow corner with 5% OCV and 0.25 ns setup uncertainty.

Changes from top-6
------------------

The partition's views now carry its port buffers. The ECO round at the top
repairs hold only, besides the split tie nets and the SRAM pins, and takes the
congested marks off the guides after its antenna repair (run top-6).

Figures by stage
----------------

=======================================  ==========  ==========  ==========
Stage (flow's own report)                top-5       top-6       top-7
=======================================  ==========  ==========  ==========
clock tree, repaired: setup              -1.109      -1.109      -1.556
global route overflow                    0           0           0
global route wire                        3.49 m      3.53 m      3.52 m
global route estimate: setup             -1.340      -0.884      -0.944
global route estimate: hold              -0.196      -0.354      -0.292
routed, extracted: setup                 -1.830      -1.013      -0.730
routed, extracted: hold                  -0.525      -0.525      -0.711
final: setup                             -1.830      -3.804      -1.034
final: hold                              -0.525      -0.014      +0.031
final: routing violations                0           0           5
final: antenna nets                      8           1           3
=======================================  ==========  ==========  ==========

Before global route 380 chain buffers were taken out and 110 ports buffered.
Clock trees::

    aclk delayed by 21 buffers at its port: register mean 2.049 ns, now 4.129 against 4.142 of clk
    branch pixel_bank0 tapped at clknet_5_0_0_clk: pins 3.698 3.698 ns, 79 registers within 250 um at 3.565 ns mean (target 3.165)
    branch u_part0 tapped at clknet_1_0_2_clk: pins 1.873 ns, 183 registers within 250 um at 3.553 ns mean (target 1.200)

ECO round
---------

The round gave four split tie nets a tie cell each, buffered four SRAM pins
and added 118 hold buffers for 101 endpoints. Legalisation placed them at its
first try, but it moved other cells by 51,649 um in all and up to 220 um, so
927 nets were routed again, and their route through the spine's taken tracks
detoured as in top-6, though less::

    nets touched by the repair: 927, of which routed before: 801
    routing violations: 5
    antenna violations after the ECO route: 3
    pin_diode_879/A                         2.51    6.78   -4.27 (VIOLATED)

Detailed routing ended its 64 iterations with 5 violations. The next step is
to lock the unchanged cells in the round's first legalisation, which the round
now does only after a failure, so that only the new cells and their nets move.

Sign-off
--------

Every check but DRC (``--record``): 23 passed, among them hold in every mode
and corner (worst +0.027 ns), clocks, routing, grid, IR (0.919% against
0.96%), power (365.3 mW), gatesim, equivalence, crossings, coverage and mutants.
Port buffers now pass, and so do the split tie nets' parasitics; that item
failed only on its pending row, which no longer had a failing item. Open::

    setup/func/slow_1p08V_125C: -1.4314 ns, scan_in[10] to u_part2/scan_in[2]; 88 of 10032 endpoints miss, by 32.03 ns in all
    slew/func/slow_1p08V_125C: 602 pins over; worst pin_diode_879/A 7.554 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 110 pins over; worst place11099/X 1745 fF (at most 600)
    nets: 3 nets break an antenna rule: bist_fail_bits[11] (276.98), bist_fail_bits[9] (406.19), net12302 (565.95)

The worst setup path carries 864 fF on the port's own net before its first
buffer; the next are the final adder into pixel bank 0's write registers
(-0.995 ns). LVS passes 11 of 12 items and waits for a partition whose DRC and
LVS both pass, and levels for the partition's PASS (partition-4 has one DRC
marker).

The DRC part (main and density decks, ``-j 6``) had not finished when this
record was written; each deck ran on one core. Its front-end deck was stopped
by the kernel for lack of memory at 12 GB while the own checks and the other
sign-off part shared the machine, and its density deck was still running. The
back-end deck had ended::

    M2.b 4, M5.b 2, TV1.a 4, TV1.b 8, M2Fil.c 126, M4Fil.c 124, metal1_pin_Offgrid 16384

The off-grid markers lie on the pins of the kit's SRAMs inside the partitions,
which sign-off black-boxes only where the top places them itself. The Metal2
notches are the partition's one, in each instance. The fill-to-metal markers
run along the east partitions' outer edge (x 3618.4). The TopVia1 and Metal5
markers beside pixel bank 1 (x 1627) are those of top-5: ending the bank's
Metal5 straps at its edge did not remove them, and their cause is not found.

The project's own checks on these netlists: scan shift passes on all 20 chains
(and the partition's four), the four-state reset check passes at both levels,
and BIST passes on all 20 macros (fault run 0x00020f00). The checklist gives the
top 58.8% decap in the free rows and spares at 1.64% of the cell area, but one
register of the south row adder's fence, ``u_sum_tree.row0_east[78]_reg``, is
156.3 um in Manhattan distance (112.1 um straight) from its nearest group,
against 150 um; the partition passes (69.0%, 92.3 and 130.5 um). Flat timing
fails: setup -1.097 ns (``u_part2/cmd_valid_q_reg``) and hold -0.121 ns at the
slow corner in func and bist, hold -0.104 ns at the fast corner. The hold misses
are the sample inputs into their beat registers. The port budgets count from the
mean clock arrival at the registers, which in the flat netlist takes in the
partitions' own registers (3.118 ns, against 4.02 ns at the sample registers).
A first version of this record gave the figures of an older flat-timing run
(setup -4.147 ns, hold -1.126 ns), which the own-checks log of this run does
not contain.

The DRC part was run again alone, with nothing memory-heavy beside it, and
finished in 2 h 7 min (front-end deck peak 17 GB)::

    OPEN  drc          3 of 10 items passed, 7633 s
    fail rule/M2.b: 4 ... fail rule/M2Fil.c: 122 ... fail rule/M4Fil.c: 120 ... fail rule/M5.b: 2
    fail rule/TV1.a: 2 ... fail rule/TV1.b: 8 ... fail rule/metal1_pin_Offgrid: 16384

The front-end and well decks and the density rules pass. Every one of the
16,384 off-grid markers lies inside the outline of one of the 16 SRAMs placed
in the partitions; sign-off notes the kit's SRAM as a black box, yet its decks
read those nested copies. The summary counts 122 and 120 fill markers against 126
and 124 entries in the back-end report, where a marker on a tile line can
appear twice.

A comment in the top's grid script was corrected after this run; make builds the
top again for it and gives the same layout.

Not settled here
----------------

- The ECO round's legalisation should lock the unchanged cells from its first
  try, so that the round reroutes only the nets of its new cells.
- Setup at the top, on the scan inputs' long port nets and the final adder to
  the far pixel banks, and the slew and capacitance of the rerouted nets.
- The TopVia1 and Metal5 markers beside pixel bank 1, the fill markers at the
  east partitions' edge, the SRAM pin grid inside the partitions, and the flat
  timing's difference from sign-off.
- The pixel banks' clock branches arrive 0.04 to 0.13 ns after the mean of
  their registers instead of 0.4 ns ahead (R13), and the partitions' branches
  up to 0.67 ns after their targets.

.. image:: img/top-7_routed.png
   :width: 600
