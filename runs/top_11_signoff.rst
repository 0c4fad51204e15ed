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

TOPRESULTS
