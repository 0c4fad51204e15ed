top_21_make_signoff
===================

``make signoff`` from a clean clone at commit f9b6a2d, top part, with no change to the clone while it ran
(``13 passed, 2 failed``: top_signoff and flat_timing). The
top's placement ran beside the quadrant's build on 6 threads; every later top stage ran on 14, against the
quadrant of ``quad_13_make_signoff``.

Steps and times::

   --- top_build passed in 3544 s          tree, routes, GDS; detailed route 0 violations after 8 iterations, 34 minutes, 20.7 GB
   --- top_eco passed in 2070 s            364 hold buffers, every data wire rerouted from its guides
   --- top_signoff FAILED in 1735 s        SIGNOFF FAIL aff_top: 23 passed; failed: ir, slack, electrical; open: clocks, levels, record
   --- top_scan_shift passed in 533 s      SCAN SHIFT PASS: 20 chains, 31334 flops
   --- top_xcheck passed in 87 s           XCHECK PASS: 39 control signals known in every cycle from the end of reset to cycle 400
   --- top_targets passed in 5 s           7 passed, 0 failed
   --- flat_timing FAILED                  func: setup -57.0 ps at SS, hold -6.7 ps at FF, quadrant flops 44.2 to 64.3 ps
                                           after the top's registers; shift: hold -2.2 ps at FF

The tree step balanced the registers to the middle of the view's insertion, as before::

   [INFO FLW-0936] slow: quadrant pins 304.5 ps, quadrant flops 643.9 ps, registers 635.7 ps (clk), 634.7 ps (axi_aclk)

The ECO: setup +15.4 ps and hold -28.2 ps before it, +15.4 ps and +4.0 ps after repair, -1.6 ps and -15.8 ps in the
ECO variant's own final report.

Sign-off of the ECO variant (``build/signoff/aff_top``)::

   ir | pending/* | fail | nothing fails under the pending row aff_top:ir: remove the row
   slack | output_setup/func/SS | fail | -0.002094 ns, input_open$_DFF_P_/QN to evt_in_q3_ready; 2 of 581 endpoints miss
   slack | hold/func/FF | fail | -0.016482 ns, evt_in_q3_data[44] to u_tick/seen_tick[44]$_SDFF_PP0_/D; 2 of 10810 endpoints miss
   clocks | slew/func/TT | fail | 188.38 ps (at most 60), spare_113_sdfhx1/CLK; 38 of 4946 pins over
   clocks | port_skew/func/FF/clk | fail | 0.05931 ns (at most 0.05), u_tick/seen_tick[47]$_SDFF_PP0_/CLK; 17 of 572 port registers over
   electrical | slew/func/SS | fail | 18 pins over; worst u_passthrough/pt_out_data[4]$_SDFF_PP0_/SE 0.3952 ns (at most 0.32)

The static drop passes this time (1.43% at ``clock_chain9223``, x = 64.2 um, in the same one-sided column beside the
west quadrant column), which only means that no register-tree buffer landed there; the pending row is removed.
DRC (327 windows), LVS and the routing check pass. Spare reach now passes with the finer lattice pass (no cell out of
reach, spares 3.23% of cell area), and the outline, channels, pins and SLVT (13.5%) pass.

=====================  ===============================  =====================================
Check                  ``top_18_make_signoff``          this run
=====================  ===============================  =====================================
setup at SS            +9.8 ps                          -2.1 ps (2 outputs)
hold at FF             +0.2 ps                          -16.5 ps (2 endpoints)
clock slew at TT       217.4 ps, 22 pins                188.4 ps, 38 pins
port skew at FF        53.6 ps, 13 registers            59.3 ps, 17 registers
data slew              pass                             395 ps, 18 pins (scan enable)
static drop            2.55%                            1.43%
spare reach            42 cells up to 25.5 um           pass
cells                  37,739                           37,656
=====================  ===============================  =====================================

What came after f9b6a2d answers most of these but has not run in a ``make signoff``: the strap beside the west
quadrant column (``top_19_ir_strap``), the ECO's clock-pin slew repair and balance on the extracted wires, which
took clock slew to one pin at 62.2 ps, port skew to 32.2 ps and the quadrants' flops to within 30 ps in flat timing
on ``top_18_make_signoff``'s base (``top_20_eco_clocks``), and the midpoint buffers on long data nets in the ECO. A
trial of that ECO on this run's base, stopped before its timing repair, put such buffers on 25 nets (4 of them
with 21 to 48 pins); which of them carry the scan enable was not checked.
