release_1_0_make_signoff
========================

``make signoff`` in a clean clone at commit 3b0bc69, with ``build/`` copied from the tree of
``top_28_make_signoff`` and ``b0_04_top`` (its ``signoff`` and ``check`` folders left out), on 15 cores. Nothing was
copied into the clone and its pending list was empty. The commit differs from 7d6d5f4 in the route script of
changed nets, which the top's fix round reads, so by the stage keys the top reran its fix round and the steps after
it, and the quadrant's A0 rebuilt nothing. Both B0 levels are made by date and were built again. The run took
158 minutes 56 s (1,562 CPU minutes), and its tally read 21 passed, 0 failed.

Steps, with their seconds::

   quad_place         passed 119
   top_place          passed 0
   quad_cts           passed 1
   quad_build         passed 2
   quad_eco           passed 3
   top_build          passed 2
   top_eco            passed 2079
   quad_signoff       passed 498
   quad_scan_shift    passed 92
   quad_xcheck        passed 14
   quad_targets       passed 6
   top_signoff        passed 2582
   top_scan_shift     passed 433
   top_xcheck         passed 74
   top_targets        passed 6
   flat_timing        passed 571
   b0_quad            passed 2822
   b0_quad_signoff    passed 376
   b0_top             passed 1877
   layer_compare      passed 672
   b0_top_signoff     passed 1786

Verdicts::

   SIGNOFF PASS aff_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS aff_quad_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS aff_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's own folder, which has no locked copy beside it.
Each record check compared the run's figures with ``runs/signoff.csv`` and passed.

The top's fix round and last step gave the same figures as in ``top_28_make_signoff`` (ECO timing: setup +7.0 ps at
SS, hold +2.3 ps at FF, +8.8 ps at TT), and sign-off read setup +6.964 ps, hold +2.327 ps, port skew 48.3 ps at FF
and clock slew 52.5 ps at TT. The quadrant read setup +1.774 ps and hold +6.532 ps. Flat timing passed: hold at FF
+2.3 ps in func and +1.4 ps in shift, setup +13.1 ps at SS.

The top's B0 routed its 33 changed nets clean with seven router passes (146 places in kept wires, all the clock
nets' double spacing), as in ``b0_04_top``, and signed off with setup +6.2 ps at SS, hold +2.3 ps at FF and a worst
data slew of 311.8 ps on ``memory_write_data[1]`` at ``spare_91_nand2x2/B``. The layer comparison found no layer
below M1 that differs at either level.
