top_17_routed
=============

The top from the placement of ``top_16_spare_ways`` again from the clock tree, with each spare clock chain
starting 2 um from its leaf, then global route, detailed route (6 threads), final report and GDS, against the
quadrant of ``quad_10_signoff`` (its views, netlist and GDS). Commit b39a44d's hooks; scratch build.

Flow::

   [INFO FLW-0950] 58 spare clock pins get 291 chain buffers
   [INFO FLW-0936] slow: quadrant pins 310.2 ps, quadrant flops 683.5 ps, registers 691.6 ps (clk), 691.4 ps (axi_aclk)
   [INFO RSZ-0032] Inserted 4374 hold buffers.          after the tree: worst setup -46.0 ps, TNS -87.6 ps
   [INFO FLW-0940] 265 nets crossing a quadrant get M7 guides (2 with more than two pins, 106 off their pin's column); 0 crossing nets are left to the global router

   global route      no overflow; setup -50.7 ps (cfg_phase_tol[1] into u_quad1), TNS -59.5 ps, hold -57.7 ps (spare_23/SI),
                     SRAM address hold -18.4 ps, worst slew 437 ps (u_registers/_7357_/A1)
   detailed route    violations by iteration 12974, 2133, 1011, 34, 1, 1, 0; 51 minutes, 19.3 GB; 465,195 um, M7 47,688 um

The leaf that had carried 158 fF in ``top_16_spare_ways`` is no longer in the slew list, and the SRAM address hold
went from -186 ps to -18 ps at global route.

Sign-off of this base variant (no ECO; ``signoff run signoff/aff_top.toml -j 4``)::

   SIGNOFF FAIL aff_top (not signed off): 21 passed; failed: routing, drc, lvs; open: slack, clocks, electrical, levels, record

Routing, DRC (327 of 1,632 windows, 258 rules) and LVS failed only on their pending rows ("nothing fails under the
pending row: remove the row"): the top now routes, passes the deck and traces clean, where ``top_11_signoff`` had
390 routing markers, 8 shorts and M7/V6 markers. IR drop 1.11%, port skew 33.8 ps at SS (spare_21's 93.5 ps is
gone: no chain ends on a spare), 36,697 cells, 83.0% utilisation, 34.5 mW.

=====================  ===================================  =================================================
Check                  top_11_signoff                       this run (before the ECO)
=====================  ===================================  =================================================
setup at SS            -69.0 ps (4 endpoints)               -0.7 ps (1 endpoint, cfg_phase_tol[1] into u_quad1)
outputs                -68.4 ps                             met
hold                   -2.9 ps                              -8.4 ps SS, -23.3 ps FF (130 endpoints)
electrical             181 pins, 0.933 ns                   161 pins, 0.428 ns (u_sample_arbiter/place7938/A)
clock slew at TT       56 pins, 258.9 ps (spare flops)      22 pins, 200.1 ps (u_passthrough/pt_out_valid)
routing, DRC, LVS      fail                                 pass
=====================  ===================================  =================================================

Worst hold at FF, a scan hop into a spare flop whose clock comes through its chain::

   u_passthrough/pt_out_data[221]$_SDFF_PP0_/QN to spare_23_sdfhx1/SI      -23.3 ps

Project checks on this database: targets.py passes the outline (1.6158:1), channels (11.98 um), pins, SLVT (13.9%)
and spare share (3.04%), and fails spare reach (27 cells up to 24.6 um, the port and hold buffers beside the ends
of the SRAM column at x = 0.8 to 6.5 um, y = 138.6 to 144.3 um and 218.0 to 219.4 um). Flat timing (func): setup
-59.8 ps at SS, hold -8.4 ps at SS and -23.3 ps at FF; every quadrant's mean flop arrival within 19.5 ps of the
top's registers.

The top's ECO was started on this database and stopped in its first routing iteration, because with the
``make signoff`` run's detailed route and this run's sign-off beside it the machine had 3 GB of its 47 GB left.

Scan shift and the four-state check on this database (with the quadrant netlist of ``quad_10_signoff``)::

   SCAN SHIFT PASS: 20 chains, 31300 flops
   XCHECK PASS: 39 control signals known in every cycle from the end of reset to cycle 400

Flat timing in shift: setup met (93.1 ps at SS), hold -8.4 ps at SS and -20.3 ps at FF.
