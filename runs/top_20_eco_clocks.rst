top_20_eco_clocks
=================

The top's ECO of ``top_18_make_signoff`` again, on the same routed base database (quadrant views, netlist and GDS
of ``quad_12_signoff``), with two clock steps ahead of its repair: the clock-pin slew repair of
``top_clock_sinks.tcl`` and the balance of ``top_clock_balance.tcl`` on the extracted wires. Scratch build with the
flow scripts of this commit; ECO and detailed route on 6 threads beside the ``make signoff`` run.

Cause
-----

Flat timing of ``top_18_make_signoff`` put the quadrants' flops 36 to 64 ps after the top's registers. Its tree step
had balanced them within 4.5 ps with placement estimates::

   [INFO FLW-0936] slow: quadrant pins 304.6 ps, quadrant flops 644.1 ps, registers 639.6 ps (clk), 634.3 ps (axi_aclk)

Against flat timing (SS), two terms were wrong:

* the quadrant's insertion, taken as the middle of its view's earliest and latest (251.1 and 427.8 ps, so 339.5 ps),
  where the flops' mean is 353 ps after the first cells inside the pin and 366.0 ps after the pin itself;
* the trunk, whose routed wires reached the quadrant pins at 322.8 to 342.2 ps against 304.6 ps estimated.

The registers came 8 ps earlier than estimated. In ``top_17_routed`` the first two errors had opposite signs and
cancelled.

Fix
---

The quadrant's view flow writes the flops' mean insertion beside each Liberty view (``aff_quad_slow.insertion``:
366.0 ps at SS, 228.9 ps at FF for ``quad_12_signoff``), and the tree step balances to it. The top's ECO measures the
same quantities on the extracted wires and adds delay buffers ahead of the register tree, or of the trunk, and of
``axi_aclk``; a round that leaves a larger gap is taken out again. The measurement agreed with flat timing to
0.2 ps before any change (684.3 ps against 684.5 ps for the quadrants' flops)::

   [INFO FLW-0960] 3 clock nets with pins over 50 ps at TT: 5 buffers beside far pins, 1 leaves split
   [INFO FLW-0936] slow: quadrant pins 318.3 ps, quadrant flops 684.3 ps, registers 631.3 ps (clk), 626.9 ps (axi_aclk)
   [INFO FLW-0938] 3 delay buffers ahead of clk_root9056_delay_09408, gap -10.9 ps
   [INFO FLW-0938] 3 delay buffers ahead of clkbuf_0_axi_aclk_delay_09414, gap -1.1 ps
   [INFO FLW-0936] slow: quadrant pins 316.7 ps, quadrant flops 682.7 ps, registers 693.6 ps (clk), 694.7 ps (axi_aclk)
   detailed route    violations by iteration 13269, 1592, 1021, ..., 8, 0; 62 minutes, 21.1 GB

The tree step with the new balance ran on the placement of ``top_18_make_signoff`` (4 threads, to the end of the
tree stage only) and now aims the registers at 670.6 ps instead of 644.1 ps::

   [INFO FLW-0936] slow: quadrant pins 304.6 ps, quadrant flops 670.6 ps, registers 663.7 ps (clk), 658.5 ps (axi_aclk)

Results
-------

Flat timing (the steps of ``make flat-timing`` on this database with the quadrant of ``quad_12_signoff``)::

   PASS u_quad0 flops against the top's clk registers, slow: mean -12.1 ps (limit 30)
   PASS u_quad1 flops against the top's clk registers, slow: mean -24.1 ps (limit 30)
   PASS u_quad2 flops against the top's clk registers, slow: mean -5.1 ps (limit 30)
   PASS u_quad3 flops against the top's clk registers, slow: mean -27.0 ps (limit 30)
   PASS u_quad0 .. u_quad3 flops against the top's clk registers, fast: mean -5.5 to +10.4 ps
   FAIL setup func slow: WNS -62.1 ps, TNS -1405.2 ps
   FAIL hold func fast: WNS -4.0 ps, TNS -26.6 ps
   FAIL hold func slow: WNS -2.3 ps (inside the quadrant, as in quad_12_signoff)
   FAIL hold shift fast: WNS -2.9 ps

The ECO measured the registers 11 ps after the quadrants' flops at SS, and flat timing puts them 5 to 27 ps after,
so the last delay buffer (about 24 ps) overshot. The worst flat setup path now runs the other way: from
``input_open``, a top register on a branch that the tree step delays by 54 ps for the late leaves, through 750 ps of
logic and wire to ``u_quad3/evt_in_valid`` and an input clock gate's enable inside the quadrant.

Sign-off of this database (``signoff run signoff/aff_top.toml -j 4``)::

   slack | setup/func/SS | fail | -0.017603 ns (at least 0), input_open$_DFF_P_/QN to u_quad3/evt_in_valid; 3 of 10819 endpoints miss
   slack | hold/func/FF  | fail | -0.00308 ns (at least 0), evt_in_q1_data[40] to u_tick/seen_tick[16]$_SDFF_PP0_/D; 4 of 10800 endpoints miss
   clocks | slew/func/TT | fail | 62.188 ps (at most 60), spare_109_sdfhx1/CLK; 1 of 4936 pins over
   ir | drop/VSS        | fail | 2.5559 % (at most 1.5), 17.9 mV at clkbuf_4_15_0_clk_regs (64.152, 197.1)

=====================  ===============================  =====================================
Check                  ``top_18_make_signoff``          this run
=====================  ===============================  =====================================
clock slew at TT       217.4 ps, 22 pins                62.2 ps, 1 pin (spare_109)
port skew              53.6 ps at FF, 13 registers      32.2 ps, pass
setup at SS            +9.8 ps                          -17.6 ps, 3 endpoints
hold at FF             +0.2 ps                          -3.1 ps, 4 endpoints
flat: quadrant flops   +36.1 to +63.9 ps                -27.0 to +10.4 ps
flat: setup, hold      -47.8 ps, -14.8 ps               -62.1 ps, -4.0 ps
DRC, LVS, routing      pass                             pass (327 windows)
=====================  ===============================  =====================================

The ECO's own repair ended at +6.0 ps of setup and +4.1 ps of hold, and the rerouted database lost 23.6 ps and
7.2 ps of it. The ECO's margins are raised to 30 ps and 12 ps for that reason, which has not run yet. The static
drop is unchanged, since this database has the grid of ``top_18_make_signoff``; the strap of ``top_19_ir_strap``
comes with the next full build. The remaining clock-slew pin hangs on the leaf whose wire still runs 100 um to the
SRAM's new buffer.
