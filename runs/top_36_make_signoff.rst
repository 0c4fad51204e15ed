top_36_make_signoff
===================

``make signoff`` at commit 94a7922 (flat timing reads the constraints and the kit's clock gates as the top's
sign-off does, run record ``top_35_flat_reading``), on 15 cores, from 05:51:43 to 07:07:51 (76 minutes), with
``build/`` carried over from ``top_34_make_signoff``. No input of a flow stage differs between the two runs'
commits, so every stage key matched and no stage ran again: the layout is the one that ``top_34_make_signoff``
built from an empty ``build/``. Every sign-off run and project check ran again. The driver ran unchanged from start
to end, and neither sign-off run of the top was given ``--record``, so the record check compared both top
configurations with ``runs/signoff.csv`` as committed.

Steps, with their seconds::

   quad_place          passed 129
   top_place           passed 1
   quad_cts            passed 1
   quad_build          passed 2
   top_build           passed 3
   quad_eco            passed 3
   top_eco             passed 4
   quad_signoff        passed 611
   quad_scan_shift     passed 58
   quad_xcheck         passed 11
   quad_targets        passed 4
   b0_quad             passed 2
   b0_quad_signoff     passed 623
   top_signoff         passed 2776
   top_scan_shift      passed 438
   top_xcheck          passed 68
   top_targets         passed 4
   flat_timing         passed 462
   b0_top              passed 1
   layer_compare       passed 877
   b0_top_signoff      passed 2772

   21 passed, 0 failed

Verdicts::

   SIGNOFF PASS aff_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aff_quad_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS aff_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS aff_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Figures from the four reports (slack at SS for setup and FF for hold):

============================  ==============  ==============  ==============  ==============
Figure                        aff_quad        aff_quad_b0     aff_top         aff_top_b0
============================  ==============  ==============  ==============  ==============
setup slack                   +1.711 ps       +1.734 ps       +5.112 ps       +5.195 ps
hold slack                    +6.16 ps        +6.407 ps       +2.372 ps       +2.384 ps
clock slew at TT              57.3 ps         57.3 ps         49.0 ps         49.0 ps
port skew (worst, SS)         45.5 ps         45.6 ps         28.8 ps         28.8 ps
worst data slew at SS         271.2 ps        271.2 ps        271.2 ps        271.2 ps
IR drop, VDD and VSS          0.91%, 0.99%    0.99% (worst)   1.07%, 0.97%    1.07% (worst)
equivalence, registers        6,542 of 6,542  6,542 of 6,542  4,883 of 4,883  4,883 of 4,883
cells added, removed, moved   \-              0, 0, 0         \-              0, 0, 0
nets routed again             \-              18              \-              62
exceptions, excepted          4, 0            4, 0            14, 9,676       14, 9,678
mutants, all and control      30/30, 20/20    \-              30/30, 17/20    \-
lines and branches            99.5%, 98.1%    \-              99.7%, 98.7%    \-
============================  ==============  ==============  ==============  ==============

The worst data slew (limit 320 ps) is at ``u_decide/_1484_/A`` in the quadrant and at
``u_sample_arbiter/place8303/A`` at the top. B0 uses 7 spare gates in the quadrant and 16 at the top, with the
lock-lost flop on ``spare_94_sdfhx1`` (``FLW-0941`` and ``FLW-0954`` lines of the B0 logs).

Project checks
--------------

* Scan shift: quadrant 4 chains, 6,605 flops; top 20 chains, 31,381 flops; no wrong bit.
* Four-state: 7 control signals of the quadrant and 39 of the top known from the end of reset to cycle 400.
* Targets: quadrant utilization at floorplan 53.1% of 30,216 um², SLVT 14.6% (5,218 of 35,793), spares 2.77%, 0 of
  34,953 cells out of reach; top 509.544 x 315.360 um (1.6158:1), channels 11.976 to 11.982 um, SLVT 14.1% (5,390
  of 38,161), spares 3.19%, 0 of 37,223 cells out of reach.
* Layer comparison: no layer below M1 differs at either level.
* Flat timing (``make flat-timing``)::

   note: port budgets of axi_aclk count from u_axi_slave/s_axi_rdata[4]$_SDFFE_PP0P_/CLK
   note: port budgets of clk count from u_sample_arbiter/smp_ready[2]$_SDFF_PP0_/CLK
   PASS setup func slow: WNS 5.3 ps, TNS 0.0 ps
   PASS hold func slow: WNS 17.5 ps, TNS 0.0 ps
   PASS u_quad0 flops against the top's clk registers, slow: mean -3.8 ps (limit 30)
   PASS u_quad1 flops against the top's clk registers, slow: mean -18.8 ps (limit 30)
   PASS u_quad2 flops against the top's clk registers, slow: mean +2.9 ps (limit 30)
   PASS u_quad3 flops against the top's clk registers, slow: mean -24.2 ps (limit 30)
   flat timing func slow: passed
   note: port budgets of axi_aclk count from u_axi_slave/s_axi_rdata[10]$_SDFFE_PP0P_/CLK
   note: port budgets of clk count from u_histogram0/w_data[112]$_SDFF_PP0_/CLK
   PASS setup func fast: WNS 209.5 ps, TNS 0.0 ps
   PASS hold func fast: WNS 2.4 ps, TNS 0.0 ps
   PASS u_quad0 flops against the top's clk registers, fast: mean +11.4 ps (limit 30)
   PASS u_quad1 flops against the top's clk registers, fast: mean +0.2 ps (limit 30)
   PASS u_quad2 flops against the top's clk registers, fast: mean +17.0 ps (limit 30)
   PASS u_quad3 flops against the top's clk registers, fast: mean -4.7 ps (limit 30)
   flat timing func fast: passed
   note: port budgets of axi_aclk count from u_axi_slave/s_axi_rdata[4]$_SDFFE_PP0P_/CLK
   note: port budgets of clk count from u_sample_arbiter/smp_ready[2]$_SDFF_PP0_/CLK
   PASS setup shift slow: WNS 160.4 ps, TNS 0.0 ps
   PASS hold shift slow: WNS 17.5 ps, TNS 0.0 ps
   flat timing shift slow: passed
   note: port budgets of axi_aclk count from u_axi_slave/s_axi_rdata[10]$_SDFFE_PP0P_/CLK
   note: port budgets of clk count from u_histogram0/w_data[112]$_SDFF_PP0_/CLK
   PASS setup shift fast: WNS 465.5 ps, TNS 0.0 ps
   PASS hold shift fast: WNS 2.4 ps, TNS 0.0 ps
   flat timing shift fast: passed

Outside the driver
------------------

Both levels' cell census (``flow/scripts/cell_census.py``, with the ECO's clock delay buffers named
``*_delay_eco_N`` added to their kind) on the databases that this run signed off, while the top's sign-off ran.
Quadrant, then top (synthesis, floorplan, routed, ECO, area at floorplan and ECO)::

   placed cells                                 30,012       30,012       35,773       35,916        4,661.6      5,446.0
   tap cells (not counted)                           0          840          840          840           24.5         24.5
   row end cells (not counted)                       0        4,208        4,208        4,208          122.7        122.7
   macros (not counted)                              8            8            8            8       11,235.8     11,235.8

   placed cells                                                29,716       29,737       37,994       38,326        4,140.7      5,278.8
   tap cells (not counted)                                          0        1,571        1,571        1,571           45.8         45.8
   row end cells (not counted)                                      0        4,490        4,490        4,490          130.9        130.9
   macros (not counted)                                             7            7            7            7      127,461.0    127,461.0

The whole design has 4 x 35,916 + 38,326 = 181,990 placed cells after the ECOs, and 4 x 30,012 + 29,716 = 149,764
after synthesis.

The X loop, in an OpenSTA session on the sign-off run's quadrant netlist (``layout/final.v``) and SS SPEF, with
the kit's SS Liberty and ``constraints/aff_quad.func.sdc``, clocks propagated, ``report_checks -path_delay max
-format end``: from ``x_entry*/CLK`` to ``x_entry*/D`` 308.3 ps, to ``previous_word*/D`` 301.7 ps, and to any
endpoint 243.9 ps (``u_sample/u_gate/u_icg/ENA``), against the 100 ps B0 reserve.

No ECO script or metal patch became unneeded: the layout is the one that the same flow built in
``top_34_make_signoff``.
