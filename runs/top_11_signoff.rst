top_11_signoff
==============

The top half of the first ``make signoff`` run from a clean checkout (commit c22133d, 8 threads), with the changes
from run ``top_09_route1``: M7 guides for the crossing buses after global routing (``top_crossing_guides.tcl``,
236 nets), a 2 um gap between histogram bank 0 and the estimator SRAM, and a quadrant grid halo of 0.5 um so that
the strips' M5 straps reach the rails of the row next to a quadrant. It used the quadrant of ``quad_10_signoff``
(base variant, before the ECO).

Clock tree
----------

The tree and its balance came out as in ``top_09_route1``::

   [INFO FLW-0936] slow: quadrant pins 304.9 ps, quadrant flops 678.2 ps, registers 684.0 ps (clk), 691.3 ps (axi_aclk)
   [INFO FLW-0936] fast: quadrant pins 181.7 ps, quadrant flops 436.1 ps, registers 412.1 ps (clk), 401.2 ps (axi_aclk)

Routing
-------

Global routing had no overflow, and the hook gave the 236 nets that cross a quadrant row their M7 guides. The
detailed router read them without a warning but did not converge::

   Number of violations = 51691, 1786, 1286, 240, 207, 195, 195, 192, 192, 191, 190, 190

after iterations 0 to 11, at 2 to 4.5 minutes an iteration from the fourth on (``top_09_route1``: 11,455, 1,278,
908, 31, 1). The progress report after iteration 10 puts the violations where the crossing buses leave M7: 41 on
M7 and 20 on M6 in the middle channel under ``u_quad3``, 28 on M7 under ``u_quad2``, and the rest in the south strip
and at the north edge of the north quadrants, mostly metal spacing and shorts against the quadrants' obstruction::

   Metal Spacing, net714 and u_quad2, M5 (154.032, 163.627) - (154.056, 163.632)
   Metal Spacing, net8830 and u_quad0, M5 (207.984, 7.979) - (208.008, 8.016)

The guides stack M5 to M7 in the two gcells at a quadrant pin, one of which straddles the quadrant's edge, so
the router has to drop onto the pin inside the quadrant's M5 and M6 obstruction. With 64 iterations allowed it
would have needed about three more hours, so the run was stopped after iteration 11. ``make signoff`` then failed
its top steps for lack of a routed top.

The top was routed again in the same checkout from the same global route, with the router capped at five
iterations (``DETAILED_ROUTE_END_ITERATION=5``, 12 threads), and sign-off and the project checks were run on that
result by hand, as ``make signoff`` would have run them.

Sign-off
--------

The capped route ended at 195 violations. ``signoff run signoff/aff_top.toml`` on it gives SIGNOFF FAIL, with
20 checks passed::

   setup/func/SS -0.069033 ns, u_registers/_8555_/QN to u_quad1/cfg_phase_tol[1]; 4 of 10819 endpoints miss
   output_setup/func/SS -0.068392 ns, u_quad2/evt_in_ready to evt_in_q2_ready; 3 of 581 endpoints miss
   hold/func/FF -0.002874 ns, u_registers/counter[488]$_SDFFE_PP0P_/QN to u_registers/counter[490]$_SDFFE_PP0P_/SI; 4 endpoints
   port_skew/func/SS/clk 0.093481 ns (at most 0.05), spare_21_sdfhx1/CLK at 0.7665, mean 0.673
   slew/func/TT 258.92 ps (at most 60), spare_21_sdfhx1/CLK; 56 of 4936 pins over
   slew/func/SS 181 pins over; worst _22_/B 0.9327 ns (at most 0.32)
   drop/VSS 1.1109 % (at most 1.5), drop/VDD 1.0707 %
   shorts: 8 shorts: VDD to VSS to net6009 to net6035, net730 to net9193, ...
   rule/M7.S.1: 50 of 'Min. horizontal spacing between M7 : 32nm'; rule/V6.S.1-2-3: 9; rule/M7.AUX.3: 5

With the buses on M7, setup went from -342.7 ps to -69.0 ps and the outputs from -395.9 ps to -68.4 ps. The worst
paths left are the configuration into ``u_quad1``, which crosses ``u_quad0`` sideways and so cannot use M7, and
the ready outputs of the north quadrants. Those ready nets have three pins (the quadrant pin, a buffer and the
output logic in the south strip), so the hook, which takes two-pin nets only, leaves them to the global router,
and they carry the worst slews (0.93 ns at ``_22_/B`` on ``quad_in_ready[3]``). IR drop passes with the new grid
halo; sign-off marks the check failed only because its pending row was still in place. The routing markers, the
shorts behind the LVS failure and the DRC deck's M7 and V6 markers sit on the crossing wires at the quadrant
edges. The spare flops' clocks are unchanged from ``top_09_route1``.

Scan shift passes on all 20 chains (31,300 flops) and the four-state reset check on 39 control outputs. The
targets script fails spare reach for 21 cells up to 23.7 um at the west edge (``hold10869`` at 1.1, 140.0 um),
which passed in ``top_09_route1``; the other six targets pass (1.6158:1, channels 11.98 um, SLVT 13.7%, spares
3.04%). Flat timing reads setup -135.8 ps at SS and hold -7.8 ps at FF, with every quadrant's mean flop arrival
within 30 ps of the top's registers (-25.3 to +13.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - top_09_route1
     - top_11_signoff
   * - setup WNS, func SS
     - -342.7 ps (outputs -395.9 ps)
     - -69.0 ps (outputs -68.4 ps)
   * - hold WNS, func FF
     - -35.7 ps
     - -2.9 ps
   * - pins over 320 ps at SS
     - 285 (1.282 ns)
     - 181 (0.933 ns)
   * - IR drop, VSS
     - 2.58%
     - 1.11%
   * - routing markers, shorts
     - 1, 0
     - 390, 8
   * - placed cells
     - 37,058 after the tree
     - 37,120
   * - flat timing setup / hold
     - -494.0 / -35.7 ps
     - -135.8 / -7.8 ps
   * - detailed route
     - 73 min, 4 threads, 1 violation
     - 75 min, 8 threads, stopped at 190; capped rerun 34 min, 12 threads, 195
