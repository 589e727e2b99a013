top-6: port buffers, buffer chains out, and an ECO round that made setup worse
=============================================================================

The top was taken from its synthesis (RTL at commit ``c9e5f82``) through the
flow at commit ``3da2b59``, on the final views of run partition-3, to try the
changes below before the partition was built again. Its ECO round was run a
second time with the fix of commit ``f239c0c``. While the partition's stages were
being rebuilt, the top's stages from global route on were started by hand with
the flow's own commands, outside make, so that make would not rebuild the
partition under them. The run decided the top's repair after routing, and no
sign-off of its final layout was made. Figures are at the slow corner with 5%
OCV and 0.25 ns setup uncertainty.

Changes from top-5
------------------

- Buffer chains: setup repair at placement and after the clock tree had strung
  43 ``sg13g2_buf_1`` in a row on top-5's worst path (``u_compound.bank_select``
  to pixel bank 3's write data, 5 ns of the path). Before global route, chains
  of five or more such buffers are taken out: 279 cells.
- Port buffers: every signal port that no buffer or delay cell alone meets gets
  a ``sg13g2_buf_4`` beside its pin before global route: 110 ports (top-5's
  sign-off counted 98 without one).
- Decap stays out of the three fences. In top-5, decap in the fence rows was no
  member of the fence, so legalisation could not place it, and a resized flop in
  the final adder's fence found no room.
- The pixel banks' Metal5 straps end at the bank's edge, against the TopVia1
  arrays that overlapped beside pixel bank 1 in top-5's DRC (run top-7 found the
  same markers there, so this was not their cause)::

      rule/M5.b: 2 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (1627.14, 317.14)
      rule/TV1.a: 2 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um' at (1626.86, 279.90)
      rule/TV1.b: 8 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (1626.44, 279.90)

- The ECO round repairs the top: slew, capacitance, setup and hold.

Figures
-------

=======================================  ==========  ==========
Stage                                    top-5       top-6
=======================================  ==========  ==========
global route estimate: setup             -1.340      -0.884
global route estimate: hold              -0.196      -0.354
detailed route violations                0           0
antenna nets after one round             8           8
routed, sign-off: setup                  (-2.167)    -1.365
routed, sign-off: hold                   (-0.439)    -0.445
routed, sign-off: slew / cap pins        (53 / 33)   62 / 42
routed, sign-off: ports with no buffer   (98)        0
after the ECO round, flow: setup         -            -3.804
after the ECO round, flow: hold          -            -0.014
=======================================  ==========  ==========

The routed figures of top-6 are sign-off's own (``--only
corners,parasitics,slack,clocks,electrical`` with ``stage = 11_eco``, the routed
layout before the round); top-5's, in parentheses, are from its final layout,
which had no repair after routing. The worst setup path of top-6 runs from the
final adder's ``sum_q[31]_reg`` to pixel bank 0's ``wdata[62]_reg`` (37
endpoints); the worst hold is still the partitions' BIST fail bits into
``u_regs.bist_fail_bits_seen``. Port skew (clocks) passes.

ECO round
---------

The first try stopped after its antenna repair::

    [INFO GRT-0015] Inserted 59 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The incremental global route that ``repair_antennas`` runs marked its guides
through crowded gcells, and detailed routing refuses every guide once one is
marked, although its first pass over the same crowding had converged. The
round now takes the marks off (634 guides) before routing again, as
``-allow_congestion`` intends. Legalisation passed at its first try, with the
decap out of the fences.

The round put 102 buffers on 109 nets, sized 18 cells and added 35 hold
buffers (setup -0.274 ns and hold +0.032 ns on its estimate), and routed 985
nets again with no violation, leaving one antenna net of 41. The final
extraction then read setup -3.804 ns, with slews up to 11.7 ns::

    sum_i[34]_reg/D (sg13g2_sdfrbpq_1)     10.55   14.35   -3.80 (VIOLATED)
    u_part3/ld_data[191] (bf_part)         10.31   13.39   -3.08 (VIOLATED)
    pin_diode_986/A                         2.51   11.75   -9.24 (VIOLATED)

The load-bus net to ``u_part2`` and ``u_part3``'s ``ld_data[191]`` carried 1.5 pF
behind a ``sg13g2_buf_1`` that the round's wire repair had placed at the
spine's foot: rerouted through the spine's taken tracks, the touched long nets
detoured. The top therefore keeps only the round's hold repair, split tie nets
and SRAM pin buffers, which add short local nets (``eco_round_setup_repair 0``
in the top's routing settings).

.. image:: img/top-6_routed.png
   :width: 600

The final layout of the run, after the ECO round: partitions in the four
quadrants, the spine between them, the pixel banks and the I/O strip along the
south edge.

Not settled here
----------------

- Setup at the top stays at about -1.4 ns after routing, on the final adder to
  the far pixel banks' write registers, and about 60 slew and 40 capacitance
  pins, with no repair that reroutes long nets.
- The top's GDS and DRC were not made in this run.
