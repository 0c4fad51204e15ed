top_22_scan_enable
==================

A trial of the top from synthesis to detailed routing with the commits up to 7bf2174 (one ``input_open``
register for each quadrant in the RTL, the planned scan enable tree, the added M5 strap pair and the ECO in rounds),
on the routed quadrant views of ``quad_13_make_signoff``, 6 threads, beside the quadrant's build. It did not reach
a routed database.

What it showed
--------------

Synthesis merged the four ``input_open`` copies into one flop. The ``keep`` stood on the signal, which keeps the
wire and not the flop, and the netlist had one ``g_input_open[3].open_flag$_DFF_P_`` driving buffered copies of the
other three names. The attribute now stands on each copy's ``always_ff``, and a synthesis of the top with it keeps
four flops (``g_input_open[0..3].open_flag$_DFF_P_``).

The scan enable tree took the place of the buffers that synthesis and placement had put on the net::

   [INFO FLW-0976] scan enable: 139 buffers removed, 151 leaf buffers under 15 branch buffers

The tree step balanced as before, with the late leaves of the south strip and an SRAM still hung 94.6 um from its
leaf::

   [INFO FLW-0934] u_histogram1/u_sram/u_ram clocked from clknet_leaf_186_clk_regs, 94.586 um away
   [INFO FLW-0942] 39 late leaves, 93.3 ps late, 48 other branches delayed by 4 buffers
   [INFO FLW-0936] slow: quadrant pins 306.5 ps, quadrant flops 672.5 ps, registers 666.6 ps (clk), 658.8 ps (axi_aclk)

Global routing ended with no overflow (17.9% of the resources used). The detailed route was stopped in its first
pass by a memory guard, with the quadrant's router and a scratch router running beside it, so the scan enable's
routed slew and the strap's DRC were not reached here.
