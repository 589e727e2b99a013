bench-3: core resets against BIST and interrupt events
======================================================

Two faults of the RTL at commit ``3cf5a4a`` were shown in simulation with the
project's SRAM model. A core reset in mid-March cleared each collar's pin
registers through their asynchronous clear, so A_BIST_EN fell right after an
access, against the macro's rule of an idle cycle on both sides of its edge.
Tile, frame and BIST done were lost when the synchronized core reset asserted
at their edge or up to two edges later, because every register on the event's
way to ``aclk`` (``readout_done``, ``tile_done``, ``frame_done`` and the event
toggles) took the core reset, and the register file masked events while it saw
the reset.

Two tests were added to the bench from the interface and the macro's rule, and
run on that RTL first. ``reset_bist`` aborts BIST runs from ``BIST_START`` and
from ``bist_mode`` at random points (``+seed``). ``reset_events`` moves the
``rst_n`` pin's fall cycle by cycle across a tile's last pixel, the first tile's
of a two-tile frame and the rise of ``bist_done``, and reads ``IRQ_STATUS`` and
``irq`` after each release. Sign-off takes at most 12 runs, so both run after
``reset_min`` in one run (``+test=reset_min,reset_bist,reset_events +seed=1``).
The SRAM model's ``$error`` stopped Verilator before the bench's verdict, so the
model now counts each broken rule in the bench's error count.

On commit ``3cf5a4a`` (``--only lock,design,bench``)::

    reset_bist: BIST_START run 1 after rst_n: 20 errors from the SRAM models
    reset_bist: bist_mode run 0 after rst_n: 20 errors from the SRAM models
    reset_events: last tile of FRAME 0x0101, rst_n low in cycle R-1: IRQ_STATUS expected 0x3, read 0x0 (cycle 199795)
    reset_events: tile 0 of FRAME 0x0201, rst_n low in cycle R+1: IRQ_STATUS expected 0x1, read 0x0 (cycle 364923)
    reset_events: BIST, rst_n low in cycle D-2: IRQ_STATUS expected 0x4, read 0x0 (cycle 385791)
    BENCH FAIL reset_min,reset_bist,reset_events: 129 errors, first at 693072.1 ns:
      bf_tb.dut.pixel_sram[0].u_sram.u_macro: access at 693072.107 ns, in the cycle before A_BIST_EN changed to 0 at 693072.107 ns

Six of the seven aborted runs broke the rule at all 20 macros (one reset fell
4 cycles after the request, before the first access). The events were lost with
the pin falling from one cycle before to one cycle after the event's cycle, as
found.

The RTL change (commit ``cb70fb4``) clears A_BIST_EN on the clock edge after
the core reset asserts, a cycle after A_BIST_MEN, takes the events at the edge
of their cause at the ports into toggles that only ``aresetn`` clears, and drops
the mask. On it the same run passes, with every offset as expected::

    reset_events: last tile of FRAME 0x0101, rst_n low in cycle R-2: IRQ_STATUS expected 0x0, read 0x0 (cycle 179137)
    reset_events: last tile of FRAME 0x0101, rst_n low in cycle R-1: IRQ_STATUS expected 0x3, read 0x3 (cycle 199741)
    reset_events: BIST, rst_n low in cycle D-3: IRQ_STATUS expected 0x0, read 0x0 (cycle 380223)
    reset_events: BIST, rst_n low in cycle D-2: IRQ_STATUS expected 0x4, read 0x4 (cycle 385423)
    BENCH PASS

Mutants
-------

The RTL change gave a new draw at both levels. At the top, mutant 106 holds
one sample bank's A_BIST_EN at 0 and survived: the collar then keeps that bank
idle and compares nothing, and the run passes. Each SRAM model now counts its
BIST accesses, and ``bist_reg`` and ``bist_mode`` require 10 x 512 at every
macro in a whole run; the mutant is then caught in ``bist_reg``. Results of
``--only lock,design,bench,coverage,mutants`` at commit ``bf93e21``'s bench:

.. list-table::
   :header-rows: 1

   * - Level
     - Both benches, all / control
     - Own bench alone
     - Lines / branches
     - Survivors
   * - ``bf_part``
     - 93.3% / 85.0%
     - 86.7% / 85.0%
     - 99.6% / 98.6%
     - 21, 25, 99, 101, 103 (20, 24, 99, 101, 103 of the earlier draw)
   * - ``bf_top``
     - 93.3% / 100% (95.0% before the access count)
     - 93.3% / 95.0% (90.0% before)
     - 99.2% / 98.7%
     - 9, 20

The survivors are the earlier draw's, renumbered, with the reasons in the
bench's description. The tests were run on the RTL only, not on the netlists.
