top_15_detour_buffers
=====================

As ``top_14_crossing_buffers``, but from the I/O placement of ``top_11_signoff`` (global placement again, so that
the scan stitching of this commit runs), with buffers at the corners of the way round a quadrant
(``top_detour_buffers.tcl``) and scan chains that neither start nor end on a spare flop::

   [INFO FLW-0943] 60 loads across a quadrant's width get two BUFx4_ASAP7_75t_R each at the corners of the way round
   [INFO FLW-0941] 108 quadrant outputs that cross the other row get a BUFx8_ASAP7_75t_R at the pin
   [INFO FLW-0950] 76 spare clock pins get 362 chain buffers
   [INFO FLW-0940] 243 nets crossing a quadrant get M7 guides (2 with more than two pins, 60 off their pin's column); 0 crossing nets are left to the global router

Global route: no overflow, 584,163 um. At global route (SS and FF, func, test inputs free): setup WNS -157.9 ps,
TNS -276.5 ps; hold -137.6 ps; worst slew 565 ps (``spare_clock9456/A``); the 893 ps detour wire of
``top_14_crossing_buffers`` is gone.

Worst setup path, a scan hop from a spare flop in the middle channel to the west strip::

   1196.420  ^ spare_68_sdfhx1/CLK        clock network delay (propagated)
              clkbuf_leaf_116_clk_regs/Y   765.791
              spare_clock9420/Y            839.091   0.605 fF
              spare_clock9419/Y            890.224  31.614 fF
              spare_clock9418/Y           1010.839   8.168 fF
              spare_clock9417/Y           1073.486  28.204 fF
              spare_clock9416/Y           1168.146   0.629 fF
   1788.793  ^ u_histogram1/peak_data[111]$_SDFF_PP0_/SI     -157.883 slack (VIOLATED)

Diagnosis: the spare flops hang on register leaves in the west strip up to 320 um away, and the chains laid their
buffers along the straight L from the leaf, over the quadrants; the legalizer put those buffers in heaps at the
quadrant edges, so some stages drive 0.6 fF and others 30 fF, and the spare's clock arrives 540 ps after the
registers' (hold -137.6 ps at spare_55 from the same cause). Fix: the chains follow the shortest way on a 4 um grid
that stays off the macros, with a BUFx12f every 60 um (``top_16``).

Second finding, output ``evt_out_q0_data[54]`` at -38.9 ps: global placement's timing-driven passes had left a
buffer of their own on the net (``wire5789``, placed in the west strip at (23.6, 251.5)), so the crossing-buffer
hook saw no crossing load and the net ran quadrant pin, west strip, north edge. Fix: the hook follows a chain of
single-load buffers to the net it leads to and moves the chain's buffers beside the driving pin.

No detailed route came from this run.
