partition-6: the partition at one lane, signed off
==================================================

``bf_part`` was built from a clean folder by make at ``LANES = 1`` (run
synthesis-2) and signed off in one whole run::

    signoff run signoff/bf_part.toml --record -j 6 --out build/sig-part-6
    SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Three flow changes came before it. The ECO stages and the final stage now
write a parasitics file for each corner, with the extracted capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast one as sign-off scales it, and
repair and report on those files; the partition's timing views are written from
the same files. Spare groups whose grid point falls in a fence join that fence's
group (the partition has no fence, so this changes nothing here). Repair of
slew and capacitance goes through one procedure, which adds repeaters only where
a level sets a wire length (the partition sets none).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-5 (L = 2)
     - partition-6 (L = 1)
   * - cells after synthesis
     - 32,590
     - 18,419
   * - die
     - 1,600.32 x 1,047.06 um
     - 1,600.32 x 820.26 um, 1,312,678 um2 (goal at most 1,335,000)
   * - setup, worst over modes and corners
     - +0.247 ns
     - +0.459 ns (``weight_rotated[3]`` to ``term_i[17]``, func, slow)
   * - hold, worst
     - +0.019 ns
     - +0.037 ns (fast)
   * - recovery, worst
     -
     - +1.682 ns (``rst_n`` to ``release_q_reg``)
   * - power, workload
     - 81.29 mW
     - 63.59 mW
   * - IR drop
     - 0.033%
     - 0.026% VDD, 0.030% VSS (limit 0.64%)
   * - coverage, lines and branches
     - 99.6%, 99.0%
     - 99.6%, 98.6%
   * - mutants, all and control
     - 86.7%, 75.0%
     - 86.7%, 85.0%
   * - DRC markers, antenna nets, router markers
     - 0, 0, 0
     - 0, 0, 0

The flow's own final report, on the same corner files, read +0.166 ns at the
same endpoint, 0.29 ns less than sign-off. The data arrival differs (9.61 ns in
the flow against 9.31 ns in sign-off) while the required time agrees to 0.01 ns,
so the flow's delay on this path is the more pessimistic. The cause was not
found in this run.

.. image:: img/bf_part_routed.png
   :width: 600

Survivors
---------

Four mutants survive in all logic and three in control, as listed by the
mutant check: the drain count's condition (``rtl/bf_part.sv``, line 202, and
the command count's start value, line 192), ``cfg_we_q`` stuck at 1 (lines 83
and 161), a start that never meets a running fill in the delay unit
(``rtl/bf_delay.sv``, line 248), the compute gate held open (line 186), and a
collar's read enable held during writes (``rtl/bf_mbist_collar.sv``, line 72).
``tb/README.rst`` gives the reason each is unseen at the ports and at the SRAM
model. Two earlier survivors (``ld_valid_q`` without its reset and bank 2's
request stuck at 1) are now caught by the SRAM model's check that no macro is
accessed during a core reset.
