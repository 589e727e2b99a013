top-9: setup repair in the locked ECO round, and the top's whole sign-off
========================================================================

``bf_top`` was rebuilt by make from its global route on the views of run
partition-5, with the flow at commit ``a010c05``: the ECO round repairs slew,
capacitance, setup and hold with the unchanged cells locked, and gives antenna
repair up to three rounds. The route before the round is top-8's, since the
stages up to it repeat exactly. The whole sign-off ran in two parts started
90 s apart: DRC (``-j 4``), and every other check (``--record``, ``-j 6``).
Figures are at the slow corner with 5% OCV and 0.25 ns setup uncertainty.

ECO round
---------

The repair buffered 133 nets for slew and capacitance, resized 21 cells for
setup and added 84 hold buffers; the round routed 508 nets again with no
routing violation. Antenna repair took three rounds, from 37 nets to 4 and to
one::

    [INFO GRT-0012] Found 37 antenna violations.
    [INFO GRT-0012] Found 4 antenna violations.
    [INFO GRT-0012] Found 1 antenna violations.
    antenna violations after the ECO route: 1

The flow's final report gave setup -0.298 ns (TNS -1.42 ns) and hold
+0.008 ns, the figures of top-8's trial.

Sign-off
--------

Every check but DRC (``--record``)::

    SIGNOFF FAIL bf_top (not signed off): 24 passed; failed: lvs, levels; open: antenna, slack, electrical; not applicable: frozen, rebuilt, faults, record; not run: drc

LVS and levels failed only on their pending rows, under which nothing failed.
The partition's PASS of run partition-5 let them pass, since the partition is
now taken as a checked macro, and both rows were removed.
Setup misses at 18 endpoints at the slow corner in func and bist::

    setup/func/slow_1p08V_125C: -0.49692 ns, cfg_angle[3]_reg/Q to cfg_data[14]_reg/D; 18 of 10032 endpoints miss, by 4.79 ns in all
    slew/func/slow_1p08V_125C: 13 pins over; worst ANTENNA_208/A 2.827 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 8 pins over; worst wire14949/X 427.7 fF (at most 300)
    nets: 1 nets break an antenna rule: u_sum_tree.row1_sum_i[13] on Metal2 at place10370/A (ratio 212.72, at most 200.00)

The worst path leaves ``cfg_angle[3]_reg`` through ``sg13g2_buf_1`` repair
buffers that each drive seven or eight loads and about 190 fF (slews of 1.2 to
1.3 ns), into ``cfg_data[14]_reg``. Next
come pixel bank 0's write data registers from the final adder. The flow's own
extraction read the worst setup as -0.298 ns, on pixel bank 0's write data.

Against top-7: setup from -1.431 to -0.497 ns, TNS from -32.0 to -4.8 ns, slew
pins from 602 to 13, capacitance pins from 110 to 8, antenna nets from 3 to 1.
Hold is +0.004 ns (+0.027 in top-7), IR drop 0.918% (limit 0.96%) and power
365.2 mW.

The DRC part took 2 h 14 min, most of it in the
density deck; with the partition signed off, sign-off takes it as a checked
macro and does not read inside it::

    FAIL  drc          3 of 4 items passed, 8024 s
            fail pending/*: nothing fails under the pending row bf_top:drc: remove the row
            note: black boxes, not checked inside: bf_part (passed in build/signoff/bf_part/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The main and density decks find no marker, so the markers of top-7 are gone:
the partition's notch and fill, the grid beside pixel bank 1, and the SRAM pin
grid that the decks had read inside the partitions. The row was removed. The
kit's extra rule decks are left out at the top, as its configuration says,
because they ran out of memory there (run top-3).

The project's own checks on these netlists and layouts: scan shift passes on
all 20 chains and the partition's four, the four-state reset check passes at
both levels, BIST passes on all 20 macros (fault run 0x00020f00), and the kit's
SRAM layouts in both GDS files match the kit's. The checklist gives the top
59.1% decap in the free rows and spares at 1.62% of the cell area, with the
same miss as top-7: ``u_sum_tree.row0_east[78]_reg`` is 156.3 um in Manhattan
distance (112.1 um straight) from its nearest group. Flat timing fails::

    func   slow       -0.309      -14.714     -0.002       -0.002     41598      124        1   spef  FAIL
    func   fast        1.615        0.000     -0.030       -0.357     41598        0       32   spef  FAIL

Its worst setup is recovery into ``u_part2``'s configuration registers from
the top's reset, and its worst hold the sample inputs into their beat
registers. Its port budgets count from the mean clock arrival over every
register, which in the flat netlist takes in the partitions' registers too.

Trial with a larger setup margin
--------------------------------

Sign-off times the slow corner with the extracted capacitance times 1.12
("IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance
times 1.12 and 0.88"), while the flow repairs on the nominal extraction with a
setup margin of 0.05 ns. The ECO round was run again by hand on the same
routed database, in a separate build folder at 6 threads, with a setup margin
of 0.3 ns. It resized 40 cells, routed 563 nets again with one antenna net
left, and read -0.154 ns in the flow's final report. Sign-off's timing and
electrical checks on that database (no other check, and no DRC) gave setup
-0.346 ns at 10 endpoints (TNS -1.93 ns, pixel bank 0's write data), hold
+0.003 ns, 8 slew and 9 capacitance pins. The flow and GDS at make are not
changed by this trial.

.. image:: img/bf_top_routed.png
   :width: 600

Not settled here
----------------

- Setup on the configuration broadcast and the final adder into pixel bank 0,
  the 13 slew and 8 capacitance pins, and the one antenna net. The flow's
  repair should see the slow corner's capacitance as sign-off does (times 1.12),
  and the remaining misses want an ECO stage on the routed database that sizes
  the weak repair buffers and gives the net its diode.
- The pixel banks' clock branches (R13) and the hold margin of 4 ps at the slow
  corner.
