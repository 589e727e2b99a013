top-8: unchanged cells locked in the ECO round, far port buffers and the grid beside pixel bank 1
================================================================================================

``bf_top`` was rebuilt by make from its power grid on the views of run
partition-5 (the same database as partition-4), with the flow at commits
``b236258`` to ``a010c05``, to the GDS. No sign-off run was made on it, since a
trial on its route decided the next run. Figures are the flow's, on its own
extraction at the slow corner.

ECO round legalisation
----------------------

In top-7 the ECO round legalised every cell after the hold repair. Cells that
the repair had not touched moved by 51,649 um in all and up to 220 um, the 927
nets on them were routed again through the spine's taken tracks, and after the
round the worst pin slew was 7.55 ns and a load-bus net to the partitions
carried 1.75 pF. The round now locks the unchanged cells from the first try
at the top, and the later tries (decap cleared under the changed cells, then
all decap put back) stay as they were::

    legalisation of every cell: not tried, since this level locks its unchanged cells
    Total cells:                      90
    Diamond Move Success:             90 (100.00%)

The round added 84 hold buffers and 5 SRAM pin buffers and gave two split tie
nets their own tie cells. It routed 171 nets again (927 in top-7) with no
routing violation, and 6 nets stayed over the antenna ratio after its one
round of antenna repair (ratios 201 to 1,337 on partition output nets and hold
buffers).

Port buffers
------------

Top-7's worst setup path began at ``scan_in[10]``, whose only load, a repair
buffer beside partition 2, was 1.6 mm from the pin, so the port drove 864 fF of
wire. The port-buffer step counts a port as buffered when a buffer or delay cell
alone meets it, wherever that cell stands. At the top, each port whose only
buffer or delay cell stands more than 25 um from its pin now gets a
``sg13g2_buf_4`` at the pin as well::

    removed 380 buffers in chains
    buffered 339 ports whose buffer stands away from the pin
    buffered 110 ports

Among the 339 are the repair buffers on the scan ports and the hold delay cells
on the sample and AXI inputs, which the clock-tree stage's hold repair placed
beside their registers.

Grid beside pixel bank 1
------------------------

The TopVia1 and Metal5 markers of top-7 at x 1627 lay where the bank's Metal5
straps reach under the TopMetal1 strap beside the bank. There a rail's
Metal1-to-TopMetal1 via stack also lands, and its TopVia1 cuts overlapped the
strap's own. The grid stage now takes out every rail stack within a micron of
a bank strap, with its small metal patches, and the grid check passes::

    rail via stacks taken out at the pixel banks' Metal5 straps: 8
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

A first version took out only the four stacks inside a strap and left their
Metal3 patches behind (``PSM-0069``, 4 unconnected Metal3 shapes on VSS).

Setup repair in the round
-------------------------

With the unchanged cells locked, the round was run again by hand on the same
routed database, in a separate build folder and at 6 threads, with slew,
capacitance and setup repair enabled as well. The repair buffered 133 nets and resized 21
cells, the round routed 508 nets again with no violation, and 4 antenna nets
remained. The top's settings now enable that repair and give antenna repair up
to three rounds, which run top-9 takes through make.

Figures
-------

===========================================  ===============  ===============  ===============
Stage (flow's own report)                    top-7            top-8            top-8 trial
===========================================  ===============  ===============  ===============
clock tree: setup / hold                     -1.556 / +0.040  -1.556 / +0.040  same database
global route estimate: setup / hold          -0.944 / -0.292  -0.952 / -0.552  same database
global route overflow, wire length           0, 3.52 m        0, 3.55 m        same database
ECO round, before repair: setup              -                -0.801           -0.801
nets routed again in the ECO round           927              171              508
antenna nets after the ECO round             3                6                4
final: setup / hold                          -3.804 (top-6)   -0.806 / +0.028  -0.298 / +0.008
final: setup TNS                             -                -24.93           -1.42
===========================================  ===============  ===============  ===============

The top-7 column's final setup is top-6's, the last run with setup repair in the
round; top-7 repaired hold alone and its sign-off read -1.431 ns.

The trial's worst path runs from ``u_compound.bank_select[1]_reg`` through an
``sg13g2_a22oi_1`` that drives 91 fF and a ``sg13g2_buf_1`` that drives 120 fF
into pixel bank 0's write data registers, whose clock arrives 0.45 ns before
the launching register's (-0.298 ns).

Not checked
-----------

No sign-off run was made on top-8's GDS.
