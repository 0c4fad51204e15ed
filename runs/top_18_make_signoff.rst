top_18_make_signoff
===================

The top part of the ``make signoff`` run of ``quad_12_signoff``: a clean clone made at ef7bd4d, into which the
top's hook commits d3eacc4 to 4c8fcdd were pulled while the quadrant's stages ran, before any top stage started
(only top files, docs and records changed; the steps are those of ``signoff_steps.sh`` at ef7bd4d, one after the
other, the top at 14 threads). The quadrant is this run's own (``quad_12_signoff``).

Steps and times::

   --- top_build passed in 4360 s       synthesis to GDS; detailed route 32 minutes, 0 violations
   --- top_eco passed in 2457 s         timing ECO, every data net rerouted, 0 violations
   --- top_signoff                      SIGNOFF FAIL aff_top (not signed off): 23 passed; failed: ir, slack, electrical; open: clocks, levels, record

Top build::

   [INFO FLW-0943] 56 loads across a quadrant's width get two BUFx4_ASAP7_75t_R each at the corners of the way round
   [INFO FLW-0944] 132 quadrant outputs that cross the other row get a BUFx8_ASAP7_75t_R at the pin, or their own buffers moved there (132 buffers)
   [INFO FLW-0950] 65 spare clock pins get 331 chain buffers
   [INFO FLW-0936] slow: quadrant pins 304.6 ps, quadrant flops 644.1 ps, registers 639.6 ps (clk), 634.3 ps (axi_aclk)
   [INFO RSZ-0032] Inserted 4931 hold buffers.
   [INFO FLW-0940] 265 nets crossing a quadrant get M7 guides (2 with more than two pins, 106 off their pin's column); 0 crossing nets are left to the global router
   detailed route    violations by iteration 13127, 1808, 1083, 68, 3, 3, 0 (32 minutes, 21.5 GB)
   final report      setup +30.4 ps, hold -35.3 ps (the flow's view, test inputs free)

ECO (``5_eco.log``, timed as sign-off times func)::

   before the ECO    worst slack max 32.7    worst slack min -33.3
   [INFO FLW-0950] 0 spare clock pins get 0 chain buffers
   [INFO RSZ-0038] Inserted 38 buffers in 40 nets.            (slew)
   [INFO RSZ-0032] Inserted 481 hold buffers.
   after repair      worst slack max 32.7    worst slack min 4.0
   [INFO FLW-0951] 519 cells new, resized or moved
   [INFO FLW-0940] 265 nets crossing a quadrant get M7 guides (2 with more than two pins, 104 off their pin's column); 0 crossing nets are left to the global router
   [INFO FLW-0953] 36345 nets to route again from their guides
   detailed route    violations by iteration 13243, 1731, 1012, 77, 5, 5, 0

The ECO variant's own final report reads setup -638.5 ps: its SDC left out the flow's ten-cycle setup on
``scan_en`` and ``scan_mode``, so ``scan_en`` into the spare flops was timed in one cycle. The ECO now writes its
SDC with the test paths (not run yet). Sign-off holds both inputs by case analysis and does not see this.

Sign-off of the ECO variant (the pending rows in the clone were those of c8bf5af)::

   FAIL  electrical   13 of 14 items passed       only "nothing fails under the pending row aff_top:electrical: remove the row"
   FAIL  slack        36 of 37 items passed       only "nothing fails under the pending row aff_top:slack: remove the row"
         setup/func/SS 0.028238 ns, input_open$_DFF_P_/QN to u_quad3/evt_in_valid
         output_setup/func/SS 0.009787 ns, input_open$_DFF_P_/QN to evt_in_q3_ready
         hold/func/FF 0.000157 ns, u_histogram0/peak_data[79]$_SDFF_PP0_/QN to u_histogram0/w_data[64]$_SDFF_PP0_/SI
   OPEN  clocks       13 of 16 items passed
         fail slew/func/TT: 217.38 ps (at most 60), spare_115_sdfhx1/CLK; 22 of 4936 pins over
         fail port_skew/func/FF/clk: 0.053649 ns (at most 0.05), u_tick/seen_tick[15]$_SDFF_PP0_/CLK at 0.4397, mean 0.386; 13 of 572 port registers over
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed          327 of 1,632 windows, 258 rules
   PASS  mutants      2 of 2 items passed          27 of 30 and 17 of 20
   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 2.5536 % (at most 1.5), 17.9 mV at clkbuf_4_15_0_clk_regs (64.152, 197.1)
         fail drop/VDD: 1.8561 % (at most 1.5), 13 mV at clkbuf_4_15_0_clk_regs (64.152, 196.83)
   OPEN  levels       aff_quad: build/signoff/aff_quad/report.json says OPEN

Figures: 37,739 cells, 5,205.6 um2 of cells and 127,461.0 um2 of macros, 83.0% utilisation, 274.2 mW with the four
quadrants, lines 99.7% and branches 98.5%.

So after its ECO the top meets setup and hold at every corner in both modes and the data slew limit, and routes,
passes the deck and traces clean. Open: 22 clock pins over 60 ps at TT (worst a spare flop), port skew 3.6 ps over at FF on 13
port registers, and a static drop of 2.55% at a BUFx24 of the register tree (x 63.3 to 65.0 um) in the 5 um
column between the west strip's last M5 strap pair (VDD at x 60.4 um, VSS at 60.2 um) and u_quad2's halo (65.6 um),
whose rails are fed from one side only (``top_17_routed`` had no such buffer there and read 1.11%). A strap pair at
the halo's edge is the likely fix; it has not been tried.

The project's checks in the same run::

   --- top_scan_shift passed in 492 s    SCAN SHIFT PASS: 20 chains, 31324 flops
   --- top_xcheck passed in 75 s         XCHECK PASS: 39 control signals known in every cycle from the end of reset to cycle 400
   --- top_targets FAILED in 5 s         FAIL a spare flop and 6 spare gates within 20 um of every cell: 42 of 36718 cells
                                         out of reach, worst output1216 at (2.0, 137.6) 25.5 um (outline, channels, pins,
                                         SLVT 13.4% and spares 2.99% pass)
   --- flat_timing FAILED in 544 s       func slow: setup -47.8 ps, hold -2.3 ps; func fast: hold -14.8 ps;
                                         quadrant flops +45.0 to +63.9 ps (SS) and +36.1 to +49.9 ps (FF) after the top's
                                         registers (limit 30 ps); shift passes at both corners
   failed steps: top_signoff top_targets flat_timing
   10 passed, 3 failed

The top's tree balanced its registers to the quadrant view of ``quad_12_signoff`` (quadrant flops 644.1 ps,
registers 639.6 ps at SS), yet flat timing with that quadrant's netlist and extraction puts its flops 36 to 64 ps
later; with ``quad_10_signoff``'s views (``top_17_routed``) the same check was within 19.5 ps. The cause has not
been looked at.
