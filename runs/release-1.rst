release-1: make signoff from a clean checkout, and the release sign-off of both levels
=====================================================================================

How it was run
--------------

The release run was built in a new clone of the repository with an empty build
folder, outside the development build.

#. The clone was made at ``14a3a3e`` and ``make`` built the partition's hand-off
   views from nothing (synthesis to GDS, the timing views and pictures, 55
   minutes). The partition came out identical to the development build of run
   partition-6: ``final.def`` (dates aside), ``bf_part.lef`` and
   ``bf_part_slow.lib`` equal byte for byte.
#. The clone was moved to ``51c27d8`` (the second ECO round at the top) and
   ``make signoff`` was started. Make kept the partition's stages up to
   ``11_eco``, whose inputs had not changed, and built the rest of both levels.
   The partition's sign-off ran while the top was built.
#. During the top's detailed route the clone was moved to ``969fdba``, which
   adds driver sizing to the second ECO round at the top only. The top's ECO
   stages read that version. The partition's ``12_eco`` had been built with the
   previous ``flow/eco_round.tcl``, whose partition path is the same.
#. ``signoff run --release`` ran at both levels on the same build folder, from a
   second checkout of ``969fdba`` whose build folder is a link to the first's,
   so that the lock is compared (in the first clone the ``lock`` check has no
   lock beside it and reads N/A).

Verdicts
--------

``make signoff`` (log lines)::

    signoff run signoff/bf_part.toml -j 6
    SIGNOFF PASS bf_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/bf_top.toml -j 8
    SIGNOFF PASS bf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``signoff run --release``::

    signoff run signoff/bf_part.toml --release -j 4 --out build/signoff-release/bf_part
    SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/bf_top.toml --release -j 6 --out build/signoff-release/bf_top
    SIGNOFF PASS bf_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off, in all three modes. The release runs passed
``lock`` (the project's copies of the locked limits are unchanged) and read the
same figures as the runs of ``make signoff``. At the release the kit's extra
DRC rule decks are left out above 10,000 cells, at both levels; the main and
density decks ran and found nothing. ``signoff/pending`` holds one row, the
project's own ``partition_cells`` (18,419 cells after synthesis against the
estimate of 17,000), which no check of the command reads.

The top came out identical to the development run of the second ECO round
(run top-16 with driver sizing): ``final.def`` (dates aside) and ``final.v``
equal. Its layout picture is ``img/top-16_routed.png``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - bf_part
     - bf_top
   * - setup slack, worst over modes and corners (ns)
     - +0.459
     - +0.060
   * - hold slack, worst over modes and corners (ns)
     - +0.037
     - +0.036
   * - port skew at the slow corner (ns)
     - 0.251
     - 0.416 (``clk``), 0.165 (``aclk``)
   * - die (um)
     - 1,600.32 x 820.26 (1,312,678 um2)
     - 3,529.44 x 2,044.98 (7,217,634 um2, 1.73:1)
   * - cells after synthesis
     - 18,419
     - 12,532 (82,372 with four partitions)
   * - cell area (um2)
     - 375,791
     - 501,188
   * - wire length (um)
     - 1,266,557
     - 2,621,904
   * - power at beamforming (mW)
     - 63.59
     - 287.95 with its partitions
   * - static IR drop, VDD / VSS
     - 0.026% / 0.030% (share 0.64%)
     - 0.698% / 0.678% (share 0.96%)
   * - coverage, lines / branches
     - 99.6% / 98.6%
     - 99.3% / 98.8%
   * - mutants, all / control
     - 86.7% / 85.0%
     - 93.3% / 95.0%
   * - antenna nets, slew / capacitance / fanout pins
     - 0, 0 / 0 / 0
     - 0, 0 / 0 / 0
   * - DRC markers after fill, LVS
     - 0, clean
     - 0, clean
   * - cycles per angle (bench)
     - 18,458
     - 18,458

Fill density from the density deck of ``make signoff``'s runs (each layer
inside its range)::

    layer       bf_part   bf_top   range
    Activ       37.65%    37.84%   35 to 55%
    GatPoly     20.83%    19.67%   at least 15%
    Metal1      39.19%    40.82%   35 to 60%
    Metal2      36.24%    37.43%   35 to 60%
    Metal3      38.12%    39.55%   35 to 60%
    Metal4      48.85%    49.21%   35 to 60%
    Metal5      51.86%    53.52%   35 to 60%
    TopMetal1   38.20%    48.63%   25 to 70%
    TopMetal2   45.17%    65.88%   25 to 70%

Own checks
----------

The own checks ran twice. First by hand on the signed-off build, each script
called directly, while the top's sign-off finished:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.py --level both``
     - SCAN SHIFT PASS: 20 chains, 2200 cycles (4 x 572 or 573 per partition; 1,057, 1,058, 1,058 and 837 at the top)
   * - ``scripts/reset_x.py --level both``
     - RESET X PASS: 10 control bits (``bf_part``) and 35 (``bf_top``) known in all 400 cycles after release
   * - ``scripts/bist_macros.py --fault u_part2 --fault-low 'pixel_sram[1]'``
     - BIST MACROS PASS: clean run ``BIST_FAIL`` 0x00000000, fault run 0x00020f00 (the four macros of ``u_part2`` and pixel bank 1)
   * - ``scripts/flat_timing.sh``
     - every mode and corner passes: setup +0.060 ns (func and bist, slow), hold +0.036 ns (fast)
   * - ``scripts/checklist.tcl``, ``bf_part``
     - decap 71.2% of the free row area, spares 1.86% of cell area, 137.6 um Manhattan at worst: pass
   * - ``scripts/checklist.tcl``, ``bf_top``
     - 3,529.44 x 2,044.98 um, 1.73:1, decap 60.2%, spares 1.59%, 98.1 um straight and 138.7 um Manhattan at worst, spine TopMetal1 share 0.408 per rail: pass
   * - ``scripts/check_views.tcl``, three corners
     - 1,364 arcs compared at each corner: pass
   * - ``scripts/kit_macros.py``, both GDS files
     - kit macros: PASS
   * - ``scripts/check_floorplan.tcl`` on the placed top
     - spine 0.511 and strip 0.548 against 0.52: pass

The second run is ``make own-checks`` inside ``make signoff``. Its make found
the keys of the partition's ``12_eco`` and the top's route stages changed by
the commits pulled during the run (``flow/eco_round.tcl`` and
``flow/bf_top/routing.tcl``), and built those stages again from the same
inputs before the checks. Both came out identical, so no later stage ran again:
the signed-off ``final.gds``, ``final.odb``, ``final.def`` and ``final.v`` of
both levels have the same SHA-256 sums before and after. Every own check
passed there with the same figures as above (no ``failed`` line in the
log), and ``make signoff`` ended without a failure.

What was not run or not measured
--------------------------------

* Metal fill is added in the GDS stage only, so the extraction, and every
  timing figure above, does not include the fill's capacitance. Timing is read
  on the antenna-repaired routed database with its decap and diodes.
* The kit's extra DRC rule decks were not run at either level (left out of a
  release above 10,000 cells).
* The partition's abstract carries no antenna data, so the top's antenna check
  does not see the partition inputs. Each partition input and each gate that a
  partition output drives has a diode beside it from the global-route stage.
* The flow and the hand-off views rest on the kit's own Liberty (revision
  0.1.4), sign-off and flat timing on the flow platform's copy (revision
  0.1.3); the kit's revision reads the top's slowest path 0.15 ns slower
  (run top-16).
