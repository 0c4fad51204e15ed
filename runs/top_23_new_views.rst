top_23_new_views
================

The top of the current RTL (four ``input_open`` copies, kept by synthesis) with the scan enable tree, built to
global routing on the routed quadrant of ``quad_15_scan_order`` (its base database, before the ECO), whose views
were written with the derated check tables over the input slew (``flat_view_correlation``). 4 threads to placement
and 6 from the tree, beside the quadrant's ECO. Detailed routing was not started, so that only one router ran.

Placement kept four ``input_open`` flops (``g_input_open[0..3].open_flag$_DFF_P_``) and built the scan enable tree::

   [INFO FLW-0976] scan enable: 148 buffers removed, 153 leaf buffers under 15 branch buffers

The tree step balanced the registers to the quadrants' flops within 3.2 ps at SS and 10.5 ps at FF by estimate,
with 40 late leaves in the south strip and an SRAM still hung 97.4 um from its leaf::

   [INFO FLW-0936] slow: quadrant pins 305.3 ps, quadrant flops 669.1 ps, registers 665.9 ps (clk), 658.7 ps (axi_aclk)
   [INFO FLW-0934] u_histogram1/u_sram/u_ram clocked from clknet_leaf_187_clk_regs, 97.394 um away

With the new views the tree step's repair left setup at -104.5 ps at ``u_quad1/evt_out_ready`` (2 endpoints, TNS
-208.2 ps), where the views of the older quadrants showed no miss. The quadrant's arc on that pin now carries its
derates and the slew of the long wire from the north edge down to the south row, and it ends on the output queue's
clock gate enables, which a later RTL change takes it off. That quadrant build predates the change, so
this miss is expected to shrink once the quadrant is built again; it has not been shown. Global routing ended with
no overflow (17.9% of the resources used), and hold was +10.0 ps after repair.

Not run: detailed routing, the ECO, sign-off, and the routed slew of the scan enable tree.
