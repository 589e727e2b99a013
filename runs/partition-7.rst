partition-7: the partition-6 layout signed off again
====================================================

The partition's layout of run partition-6 was judged again by the whole
sign-off, with signoff 1.6d, before the top of run top-15 was signed off on its
views::

    signoff run signoff/bf_part.toml -j 6 --out build/sig-part-7
    SIGNOFF PASS bf_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow files changed after partition-6 (clock tree, global route, ECO round,
constraint reading) only in steps that the partition leaves out: the split
tree, the trial taps, the port-register branches, the diodes on the global
routes, the ECO round's hold repair in other modes and its wider decap
clearing are each switched on by a setting that only the top gives. The
partition's stage keys were therefore brought up to date by hand
(``flow/key.sh`` through the key targets, then the stage outputs touched in
stage order) rather than rebuilt. A clean ``make`` rebuilds them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup, slow, func and bist
     - +0.459 ns
   * - hold, fast
     - +0.037 ns
   * - port skew
     - 0.251 ns
   * - power, workload
     - 63.59 mW
   * - IR drop
     - 0.026% VDD, 0.030% VSS (limit 0.64%)
   * - DRC
     - 0, 862 rules and the density deck
   * - die
     - 1,600.32 x 820.26 um, 1,312,678 um2
   * - coverage, mutants
     - 99.6% and 98.6%; 86.7% and 85.0%

Fill density from the sign-off's density deck (``drc/density.log``)::

    Activ      Density % = 37.65%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.83%  [Min = 15.00%]
    Metal1     Density % = 39.19%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 36.24%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 38.12%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 48.85%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 51.86%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 38.20%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 45.17%  [Min = 25.00%,  Max = 70.00%]

The timing models written from this layout agree with the partition's own
timing at its ports within 3.8 ps at every corner (``make check-views``, see
the integration notes), except that each output's model gives its latest
clock-to-output for hold too, up to 55 ps later than the earliest.
