top_09_route1
=============

The first pass of the top at ``REGIONS`` = 16 from synthesis to GDS, with the quadrant's routed views from the
clock tree on (run ``quad_07_route2``). New in this run are the top's own scan (4,812 flops swapped, three chains
on ``clk`` with 4,774 flops and one on ``axi_aclk`` with 163), 125 spare clusters (71 of them in the strips and
channels, 3.17% of the cell area, every cell within 20 um of a spare flop and six spare gates), the clock trunk,
routing to M7 and the GDS with the quadrant merged. The die follows the new quadrant outline: 509.544 x 315.36 um
(1.6:1), channels 11.98 um.

Clock tree
----------

Before the tree the SRAM, quadrant and spare-flop clock pins are taken off ``clk``. After it, a trunk of seven
BUFx12f levels runs from the west ``clk`` pin along the middle channel to the four quadrant clock pins, each SRAM
and spare flop is hung on its nearest ungated leaf, and the top's registers are balanced to the quadrant pin
arrival plus the middle of the quadrant view's clock-tree path, which is the nearest the timing view gives to the
mean flop arrival (design review R9). ``axi_aclk`` is balanced to ``clk``. With placement parasitics::

   quadrant mean flop arrival     slow 653.4 ps   fast 419.7 ps
   clk registers, mean            slow 664.3 ps   fast 399.5 ps   (637 to 693 ps at slow)
   axi_aclk registers, mean       slow 670.1 ps   fast 388.0 ps

The offset to the quadrants is +11 ps at the slow corner and -20 ps at the fast one, because the balance was done
at the slow corner only. The spare flops are clocked up to 290 ps late, which breaks hold on their scan inputs in
shift mode. ``axi_aclk`` has about 500 ps of delay buffers ahead of its tree.

Routing
-------

Global routing had no overflow, but setup read -467 ps (TNS -26.8 ns, 162 endpoints) and detailed routing was
started anyway for lack of time. It took 73 minutes (11,455 violations after the first iteration, 1,278, 908,
31, then one left). The final report reads -354.8 ps of setup at the slow corner (TNS -23.6 ns) and -35.7 ps of
hold at the fast corner.

Most of the setup loss is on the buses that cross a quadrant row: ``evt_in_q2/q3`` from the south edge to the
north quadrants and ``evt_out_q0/q1`` to the north edge. The floorplan sends them over the near quadrant on M7,
but the global router took them round the quadrants through the vertical channel on M2 to M5::

   wire9094 [424170, 6210] net9093
     load wire9093 A 424.782 152.847
      M2 6 x 290.7..425.2 y 5.7..153.3
      M3 5 x 290.7..425.2 y 5.7..153.3

   M7   604074   15117   2.50%

That net alone takes 698 ps. The quadrant's abstract blocks only M1 to M6, so M7 over the quadrants is free, and
why the router does not use it has not been found yet. The repair after global routing was switched off
(``SKIP_INCREMENTAL_REPAIR``), because it buffered these long nets over the east quadrants and the incremental
route then stopped on GRT-0232.

The one remaining routing violation is an M4 spacing error at (17.24, 92.02) on ``u_estimator/sram_read_data[0]``,
where ``top_macros.tcl`` stacks the estimator SRAM directly on histogram bank 0. The SRAMs need a gap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS, SS
     - -354.8 ps / -23.6 ns
   * - hold WNS, FF
     - -35.7 ps
   * - global route overflow
     - 0
   * - routing violations
     - 1
   * - cells after the tree
     - 37,058
   * - SLVT share after the tree
     - 13.7%
   * - runtime placement / tree / global route / detailed route
     - 7:26 / 4:51 / 11:43 / 72:44

Sign-off
--------

A full ``signoff run signoff/aff_top.toml`` on this GDS fails on slack, clocks, electrical, routing, IR drop,
levels and record, and passes the rest, the DRC deck and LVS included::

   setup/func/SS -0.34267 ns, evt_in_q3_data[63] to u_quad3/evt_in_data[63]; 57 of 10820 endpoints miss
   output_setup/func/SS -0.3959 ns, u_quad0/evt_out_data[34] to evt_out_q0_data[34]; 115 of 581 endpoints miss
   hold/func/FF -0.035667 ns, u_histogram1/c_bin_count[0]$_SDFF_PP0_/QN to spare_68_sdfhx1/SI; 36 endpoints
   slew/func/TT 264.01 ps (at most 60), spare_21_sdfhx1/CLK; 66 of 4937 pins over
   slew/func/SS 285 pins over; worst wire5892/A 1.282 ns (at most 0.32)
   drop/VSS 2.5751 % (at most 1.5), 18 mV at wire9179 (163.674, 308.34)
   rules/Metal_Spacing/M4 1: u_histogram0/u_sram/u_ram and u_estimator/sram_read_data[0] at 17.248 92.040 um
   deck ran 258 rules (drc: 0 violations)

Structure and crossings also failed in this run, on two entries of the configuration (the AXI port's constant
response bits and byte-offset address bits, and a shift-mode crossing that matched nothing). With the
configuration corrected, ``signoff run --only structure,crossings`` passes both.

Next work: get the crossing buses onto M7 (layer range or guides for those nets), leave a gap between the stacked
SRAMs, balance the trees at both corners, and hang the spare flops on leaves near them.
