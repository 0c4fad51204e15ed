top_31_make_signoff
===================

``make signoff`` in a clean clone at commit 0481c89, with ``build/`` carried over from ``top_30_make_signoff`` (the
same clone, pulled to the new commit), on 15 cores, started at 15:13:32 and ended at 16:50:57 (97 minutes). The
commit differs from 7d9a177 in the top's fix round (``top_eco_fix.tcl``, the new ``top_late_branches.tcl`` and two
settings in ``flow/top.mk``) and in records and documents. By the stage keys the quadrant rebuilt nothing, the top
reran its fix round and the steps after it, and the top's B0 was built again on the new A0 database. The tally read
21 passed, 0 failed.

Steps, with their seconds::

   quad_place         passed 161   (stage keys only)
   quad_cts           passed 1
   quad_build         passed 3
   quad_eco           passed 3
   top_eco            passed 2087  (fix round, its route, last step, final report and GDS)
   quad_signoff       passed 798
   quad_scan_shift    passed 80
   quad_xcheck        passed 12
   quad_targets       passed 4
   b0_quad            passed 2
   b0_quad_signoff    passed 802
   b0_top             passed 2166
   layer_compare      passed 532
   b0_top_signoff     passed 1424
   top_signoff        passed 1989
   top_scan_shift     passed 494
   top_xcheck         passed 66
   top_targets        passed 4
   flat_timing        passed 531

Verdicts::

   SIGNOFF PASS aff_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aff_quad_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS aff_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS aff_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

Why top_30 failed
-----------------

Both failures of ``top_30_make_signoff`` were taken apart on its databases, with OpenSTA on the routed extraction at
one corner a session.

* Port skew, 54.9 ps at FF. The tick unit's leaves in the south strip hang on ``net9494``, which runs from the
  repeater ``wire9495`` at (142.0, 6.5) um to eight leaf buffers between 202.9 and 251.7 um in x along the die's
  south edge (43 fF). The leaf ``clkbuf_leaf_194_clk_regs_split`` at its far end took 95.7 ps at FF with its input
  wire. Measured late (late derate), the port registers' mean came at 412.4 ps at FF and that leaf's flops at
  486.5 ps (+74), against +26 ps at SS: the net is wire-dominated, so the tree's balance at SS leaves it late at FF.
  The release tree has the same cells at the same places (``release_1_0_make_signoff``: +67 ps at FF in the same
  measure, 48.3 ps in sign-off), so the new order of the top's build did not cause the miss. It moved an existing
  near-miss by about 7 ps.
* B0 setup, -26.3 ps into ``u_quad1/cfg_enable``. The top's data path is the same in A0 and B0 (arrival 1,330.5 ps
  at SS in both). The B0 quadrant's slow view asks up to 60.8 ps more setup at ``cfg_enable`` than the A0 view
  (31.8 ps at FF), since B0's patch of the decision logic rebuilds the suppress term that ``cfg_enable`` gates.
  A0 kept 33.9 ps on that path. In the release the worst edge of the same path came 40 ps sooner.

Top
---

The fix round (``5_eco_fix.log``):

* ``late branch net9494: 8 loads, the nearest 62.4 um from its driver, registers at 440.1 ps against 398.4 ps at
  FF: net9494_branch at (228.5, 3.5) um``. No other net matched.
* ``u_quad1/cfg_enable: setup 33.9 to 76.5 ps against the B0 margin of 70.0 ps`` with one cell to SLVT. The other
  three quadrants kept 267.4 to 531.7 ps.
* 13 cells new, resized or moved, 24 nets changed, routed clean in one try (0 violations, 0 places in kept wires).

The last step found no late leaf, no hold endpoint under 1 ps and no setup endpoint under 1 ps. The ECO's own timing
read setup +4.8 ps at SS and hold +2.3 ps at FF, and sign-off read +4.834 and +2.28 ps. Sign-off's port skew at FF
fell from 54.9 to 38.6 ps (``u_tick/seen_tick[46]`` at 438.5 ps against the mean of 399.9 ps), and at SS it is
28.0 ps. Clock slew 52.6 ps at TT, data slew 290.3 ps at SS, IR 1.07% VDD and 0.82% VSS, 38,121 placed cells.
The worst setup is the tick input ``evt_in_q3_data[46]`` into ``u_tick/seen_tick[46]`` (+4.8 ps), which kept 6.2 ps
in ``top_30_make_signoff`` and lost 1.4 ps as the branch buffer took its capture clock sooner at SS.

Flat timing passed in both modes: func setup +13.8 ps at SS, hold +10.0 ps at SS and +2.3 ps at FF, shift hold +2.3
ps at FF. The quadrants' flops lay -28.4 to +9.9 ps from the top's registers.

B0
--

The quadrant's B0 sign-off repeats ``top_30_make_signoff`` (setup +1.734 ps, hold +6.407 ps). The top's B0: setup
+5.562 ps at SS (the same tick input), hold +2.28 ps at FF, port skew 38.6 ps at FF, no cell added, removed, resized
or moved, equivalence 4,873 of 4,873 registers, and the worst data slew 317.7 ps at SS at ``spare_91_nand2x2/B``
against 320. The layer comparison found no layer below M1 changed at either level.

Time
----

The restart at the top's fix round took 97 minutes to the last check. The build time from an empty ``build/`` is
not changed by this commit. It is estimated at about 6.8 hours from the steps measured in ``quad_16_make_signoff``
(the quadrant to its views, 105 minutes) and ``top_30_make_signoff`` (the quadrant's ECO, 114 minutes with the
top's build beside it, the top's ECO, 123 minutes, and the top's B0 and sign-off, about 65 minutes), against the
aim of well inside six hours. A full build from an empty ``build/`` has not been run end to end, and the restart
at the quadrant's ECO in ``top_30_make_signoff`` took about five hours. The next attempt would route the changed
nets alone in a session where the kept nets are special wiring, and splice the result back.

The layout picture of the top ECO's final database is ``runs/top_31_final.png`` (``layout_picture.py``).
