top-13: the top at one lane, routed and signed off except DRC and LVS
=====================================================================

The top was built by make from synthesis with each pixel collar's registers
kept apart, the TopMetal2 straps in phase with the partitions, the placed-area
growth at 1.36 and no antenna diodes after routing. Its GDS stage stopped, so
sign-off ran every check but DRC and LVS::

    signoff run signoff/bf_top.toml --record -j 8 --only <every check but drc and lvs> --out build/sig-top13
    SIGNOFF FAIL bf_top (not signed off): 24 passed; failed: clocks; open: antenna, slack, electrical; not applicable: frozen, rebuilt, faults, record; not run: drc, lvs

Floorplan and placement
-----------------------

With the growth of 1.25 (measured at two lanes) the placed spine and strip
held 56.1% and 56.7% of their rows, over the band of 0.52 +-0.03, in a run of
this RTL that was stopped after its tree stage. At 1.36 the floorplan gives::

    placed area 426981 um2 needs 821117 um2 of rows, spine 536166 um2, i/o strip 22 rows
    die 3529.44 x 2041.20 um, aspect ratio 1.73

and ``scripts/check_floorplan.tcl`` on the placed database::

    pass strip utilization 0.544, target 0.52
    pass spine utilization 0.512, target 0.52

.. image:: img/bf_top_routed.png
   :width: 600

Tree, route and ECO round
-------------------------

At the tree stage setup was +0.045 ns and hold +0.048 ns on estimates. The
pixel banks' clock pins led the registers within 250 um by 0.38, 0.41, 0.37
and 0.24 ns. Global route had no overflow and 3.17 m of wire. Detailed routing
was clean, with 146 nets over the antenna ratio and no diodes added. The ECO
round read setup -0.554 ns and hold -0.097 ns on its extraction, repaired 36
setup and 66 hold endpoints, legalised with the unchanged cells locked at the
first try and routed the touched nets clean.

Flow and sign-off
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final stage
     - Sign-off
   * - setup, func, slow
     - -0.196 ns (``sum_i[21]_reg``, 2 endpoints)
     - +0.089 ns
   * - hold, func, fast
     - +0.020 ns
     - +0.029 ns
   * - hold, shift, slow
     - not timed by the flow after the tree stage
     - -0.216 ns, 286 endpoints
   * - IR drop
     -
     - 0.782% VDD, 0.743% VSS (limit 0.96%)
   * - power, workload
     -
     - 295.2 mW
   * - die area
     -
     - 7,204,293 um2 (goal at most 7,250,000)
   * - coverage, mutants
     -
     - 99.3% and 98.8%; 93.3% and 95.0%

The flow reads setup 0.29 ns worse than sign-off at the top, as at the
partition (run partition-6), on the same corner files. The capacitance now
agrees; the rest of the gap was not traced in this run.

The misses, each now in ``signoff/pending``:

- Hold in shift: ``tx_base[139]_reg`` (``aclk``) to
  ``u_ctrl.shadow_tx_base[139]_reg`` (``clk``), -0.216 ns. The ``aclk`` tree
  is delayed at its port for the divider's offset, which shift does not have,
  and the ECO round repairs hold in func alone.
- Port skew 0.81 ns against 0.5 (``pix_data[33]_reg`` at 4.942 ns against a
  mean of 4.132 ns, 21 of 365 port registers over).
- Electrical: ``u_regs.bist_busy_seen_reg/D`` at 5.544 ns of slew and
  ``hold12972/X`` at 805.5 fF.
- 146 antenna nets (worst ratio 287.38 on Metal4 at ``sum_i[3]_reg/D``).

GDS
---

::

    gds.py bf_top: partition TopMetal2 fill outside the top's straps at (25.16,2002.73;3504.28,2011.73)

The straps are in phase with the partitions now, and every stripe is covered
but the north partitions' last one. Its strap would run from 2,002.44 to
2,012.44 um, 7 um below the ring, and the grid leaves it out (the last
straps are VSS at 1,972.44 and VDD at 1,987.44 um; the core ends at
2,018.52 um). DRC and LVS of the top were therefore not run.

After this run the floorplan keeps the core at least 4 um above the north
partitions (one more row, 3,529.44 x 2,044.98 um, 7.218 mm2). On that
floorplan the grid stage draws the VSS strap from 2,002.44 to 2,012.44 um. The
top has not been routed again with it.

Own checks
----------

- Checklist (top): aspect ratio 1.73 and outline pass, spare distance 98.7 um
  straight and 139.4 um Manhattan (pass), TopMetal1 share 40.8% for each rail
  (pass), decap in 17.9% of the free row area (fail, at least 50%): at 52% the
  gaps are short and each keeps 30 sites free. The partition's checklist
  passes (decap 71.2%, spare distance 137.6 um Manhattan).
- Flat timing: setup -0.196 ns (2 endpoints, func and bist), hold -0.009 ns
  at the fast corner (19 endpoints) and -0.280 ns in shift (354 endpoints, the
  same crossing as sign-off's shift hold). The recovery into the partitions'
  configuration registers of run top-9 is gone with the partitions' release
  registers, and the sample inputs' hold with the script's new reference.
- Scan shift and four-state reset first failed to compile in Icarus: the SRAM
  model's new package, which holds the bench's reset flag, is not accepted
  there. The gate-level benches never set the flag, so they now leave the
  check out by a define (``SRAM_MODEL_NO_RESET_CHECK``); the RTL bench keeps it
  (16 of 16 items pass). Run again on this run's netlists: scan shift passes
  through all 20 chains (4 x 572 or 573 flops in each partition, 1,057 and
  1,058 on ``clk`` and 837 on ``aclk`` at the top), and the four-state check
  finds all 10 and 35 control bits known for 400 cycles after release.
- BIST on the final netlists: all 20 macros pass, and with faults in
  ``u_part2`` and pixel bank 1 it reads ``BIST_FAIL`` 0x00020f00.
- The kit's SRAM layouts were not checked, since the top has no GDS.

A ``make scan-shift`` started after the floorplan change below rebuilt the
top's stages up to placement before it was stopped, so the build folder holds
this run's final database, netlist and parasitics with later placement
stages beside them.

Not settled here
----------------

DRC and LVS of the top, the misses above, bank 3's clock lead, and the 0.29 ns
between the flow's setup and sign-off's.
