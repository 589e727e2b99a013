release-1.3: the top's supply ring with its TopMetal2 sides 5 um apart
======================================================================

Release 1.3 changes one thing against release 1.2: the TopMetal2 sides of the
top's supply ring, along the north and south edges, are 5 um apart instead of
2 um. Both sides are 8 um wide and run the whole width of the die, so they
broke the kit's rule TM2.bR (TopMetal2 lines wider than 5 um that run side by
side for more than 50 um keep 5 um apart) once on each edge. Sign-off's DRC
reported no marker there, and neither does the kit's own deck.

Cause
-----

The ring was drawn with one spacing, 2 um, for both its layers. That is
TopMetal2's plain minimum (TM2.b), and TM2.bR was never checked. The kit's
deck does run TM2.bR when its recommended rules are on, but it checks the
rule as a separation between TopMetal2 and the wide part of TopMetal2. Where
both lines are wide, every line is in both inputs and the check reports
nothing. Its ``topmetal2`` table was run with the kit's ``run_drc.py``
(recommended rules on) on the new top GDS with the outer ring sides moved
back 3 um to their release-1.2 place::

    Executing rule TM2.bR
    KLayout DRC Check Passed: No DRC violations detected in the layout.

and on a layout of two 8 um lines 2 um apart over 100 um, with the same
result.

Fix
---

The ring now takes one spacing per layer, 5 um on TopMetal2 and 2 um on
TopMetal1 (commit ``4a11374``). The TopMetal2 sides then need 22 um of the
22.68 um margin along the north and south edges, so the die does not change,
and the TopMetal1 sides along the east and west edges stay as they were.
pdngen judges the ring's fit with the larger spacing on both axes and refused
the TopMetal1 sides by 1.84 um, so its fit check is off and the power grid
stage fails instead when any supply shape leaves the die. That guard failed
on a test floorplan with 5 um on both layers
(``VDD: TopMetal2 shape (-1.84 187.88) (201.52 195.88) leaves the die``) and
passed with 5 and 2 um.

The power grid stage of the top now draws::

    VDD tap on TopMetal2 at (1759.72 0.68) (1769.72 8.68)
    VSS tap on TopMetal2 at (1759.72 13.68) (1769.72 21.68)
    VSS tap on TopMetal2 at (1759.72 2030.86) (1769.72 2038.86)
    VDD tap on TopMetal2 at (1759.72 2043.86) (1769.72 2051.86)

The inner (VSS) side is where it was, and the outer (VDD) side moved 3 um
towards the edge, to 0.68 um from it.

The project's own check ``scripts/wide_space.py`` (``make wide-space``, part
of ``make own-checks``) checks TM2.bR on the top's GDS as a space between
TopMetal2 shapes with a run over 50 um, where one side is wider than 5 um. It
takes the three figures from the kit's rule tables. On the release GDS with
the outer sides moved back it gives the two markers of the old ring::

    bf_top: TM2.bR marker at (1764.72, 12.68), space 2.00 um over 3516.29 um
    bf_top: TM2.bR marker at (1764.72, 2039.86), space 2.00 um over 3516.29 um
    bf_top: 2 TM2.bR markers

It also fails on two 8 um lines 2 um apart and on an 8 um line beside a 2 um
one, and passes at a 5 um space, at a width of exactly 5 um and at a run of
exactly 50 um. The partition has no TopMetal2 drawing (its 6,588 TopMetal2
shapes are fill), so the check runs on the top alone, and it fails on a
layout without TopMetal2.

How it was run
--------------

A clone of commit ``4a11374`` beside the development checkout, so that its
parent folder holds the locked limits, with ``build`` a link to an empty
folder. ``make signoff`` ran there from 23:39 to 04:04 and was not changed
while it ran. It built both levels from synthesis, ran the whole sign-off of
both, then the own checks. ``make wide-space``, which came after that commit,
was run on the same build from the development checkout. The release runs
(``signoff run --release``) were started on the same build once the top's
sign-off had finished.

Results
-------

::

    signoff run signoff/bf_part.toml -j 6
    SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/bf_top.toml -j 8
    SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's DRC ran the kit's extra decks (``ran 862 KLayout rules, density``,
no marker, partitions and SRAMs as black boxes) and took 2,181 s.

With ``--release`` on the same build, each into a folder of its own
(``--out build/signoff-release/LEVEL``, ``-j 4``)::

    SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults

A release of over 10,000 cells leaves out the kit's extra decks.

The partition came out as in release 1.2, and so did the top inside its core:
the same strip rows, placement utilization, ECO rounds and timing. The top's
rounds::

    round 1: removed 3 of 9 delay buffers on clk and 3 of 10 on aclk, worst crossing predicted 0.152 ns
             detours straightened in the round: 27 nets, 125006 um of guides beyond their boxes (limit 40 nets)
             func slow setup -0.939 before, -0.493 after
    round 2: detours straightened in the round: 5 nets, 5882 um of guides beyond their boxes (limit 40 nets)
             func slow setup -0.493 before, +0.065 after
             antenna violations at the end of the round: 0; pins over their load or slew limit: 0

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.3
   * - bf_part setup, hold (ns)
     - +0.274, +0.031
     - +0.274, +0.031
   * - bf_part power, IR drop
     - 65.77 mW, 0.064%
     - 65.77 mW, 0.064%
   * - bf_top setup, hold (ns)
     - +0.213, +0.033
     - +0.213, +0.033
   * - bf_top IR drop, VDD and VSS (0.96% allowed)
     - 0.848%, 0.929%
     - 0.852%, 0.929%
   * - bf_top power, wire length
     - 297.96 mW, 2,804,360 um
     - 297.96 mW, 2,804,360 um
   * - die
     - 3,529.44 x 2,052.54 um
     - 3,529.44 x 2,052.54 um
   * - TM2.bR markers at the top (own check)
     - 2 (the release-1.2 ring, reproduced above)
     - 0

The VDD drop is 0.004 points higher. The VDD ring sides, on which the VDD
taps lie, are the ones that moved.

Own checks
----------

``make own-checks``, as the last step of ``make signoff``, with the same
figures as release 1.2::

    check_floorplan.tcl      bf_part band 0.552 (target 0.53); bf_top strip 0.519, spine 0.526 (target 0.52): pass
    scan_shift.py            SCAN SHIFT PASS: 4 chains, 1214 cycles; SCAN SHIFT PASS: 20 chains, 2200 cycles
    reset_x.py               RESET X PASS: 10 and 35 control bits known in all 400 cycles after release
    bist_macros.py           clean run BIST_FAIL 0x00000000, fault run 0x00020f00: BIST MACROS PASS
    flat_timing.sh           every mode and corner met; func slow setup +0.052 ns with fill, func fast
                             hold +0.033 ns with and without fill; crossing skew +0.157 +0.039 -0.089
                             +0.074 ns slow, +0.102 +0.044 +0.016 +0.079 ns fast (bound 0.25)
    checklist.tcl            decap 68.3% and 54.5%, spares 1.85% and 2.22%, both levels pass
    spine_tracks.tcl         Metal4 153 of 602 tracks free at 700 to 800 um, 3 of them over the whole band
    check_views.tcl          bf_part within 1.7 / 1.6 / 0.9 ps, bf_top within 11.6 / 9.2 / 6.8 ps: pass
    kit_macros.py            kit macros: PASS (both GDS)

The log of ``make`` shows no failed check and no make error. The command of
``make wide-space``, from the development checkout on the same GDS::

    $PYTHON_EXE scripts/wide_space.py build/bf_top/final.gds --top bf_top
    bf_top: TM2.bR, TopMetal2 over 5.0 um wide with a run over 50.0 um keeps 5.0 um: 136 shapes, 136 wide, 0 pairs closer over such a run
    bf_top: no marker

Not run or not changed
----------------------

* The kit's recommended rules other than TM2.bR (MIM.gR, Pad.fR, the npn
  rules) were not run on either level. The block has no MIM, pad or npn.
* The chip's TopMetal2 beside the ring is the integrator's: the integration
  notes give the rule.
* The items that release 1.2 left open stay open: the output-port split's
  naming in ``flow/ports.tcl`` (renamed at the final stage) and the spine's
  crowding at the south row's pins (27 straightened detours in round 1).
