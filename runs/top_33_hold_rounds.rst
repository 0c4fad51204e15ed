top_33_hold_rounds
==================

The top's ECO continued on the build of ``top_32_axi_port`` (same commit of the RTL, same quadrant), with two
changes to the flow: hold rounds after the fix round's route (``top_eco_hold.tcl``, stage ``eco_5_hold``), and the
last step (``eco_vt_hold.tcl``) run twice. The build tree of this run was lost with its machine before the top's
sign-off, its B0 and the project's checks had ended, and the flow files of both changes had not landed, so they
were written again for ``top_34_make_signoff``. What stands here is what the ECO's own timing printed in its logs;
no sign-off verdict of this run exists.

Cause of the hold miss of ``top_32_axi_port``
--------------------------------------------

The fix round split ``clkbuf_leaf_190_clk_regs``. The new half (``..._split_split``) had no extraction in that
session and was timed on the wire-load estimate (EST-0027), and the split put ``spare_19_sdfhx1`` and
``spare_20_sdfhx1``, neighbours on the spare flops' scan chain, on two leaves. Routed, the capture clock reached
``spare_20_sdfhx1`` at 585.4 ps and the launch clock ``spare_19_sdfhx1`` at 498.2 ps at FF, so hold read -6.8 ps.
The spare flops are RVT already, so the last step's slower flavours could not mend it.

ECO figures
-----------

From the ECO's own timing at each corner, each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS, ps
     - Hold at FF, ps
   * - Fix round routed (as in ``top_32_axi_port``)
     - +17.8
     - -6.8
   * - Hold round 1 routed (3 buffers, 6 nets, routed with no violation)
     - 
     - -1.6 (``spare_20_sdfhx1/SI``)
   * - Hold round 2 routed (1 buffer, 2 nets, routed with no violation)
     - +0.4
     - +4.0
   * - Last step, first pass (leaf buffers ``clknet_leaf_198_clk_regs`` and ``wire9412`` to RVT, ``u_quad1/cfg_phase_tol[9]`` path 0.4 to 21.1 ps by one SLVT swap)
     - 
     - -2.3 (``pt_in_valid`` to ``u_passthrough/stage1_valid``, 2 endpoints)
   * - Last step, second pass (3 cells to RVT, 3 of 3 kept; ``stage1_valid`` -2.3 to +2.5, ``spare_1_sdfhx1/SI`` -1.5 to +8.2)
     - +5.1
     - +2.4

Typical: setup +136.4 ps, hold +11.2 ps after the second pass. A first attempt with a single hold round gave the
same -1.6 ps as round 1 here, and was stopped; that is why the stage repeats while an endpoint stays below 0.
The setup figure after round 1 and after the first pass were not noted before the tree was lost.

Not checked
-----------

* Sign-off of the top at A0 and B0, flat timing and the layer comparison did not finish in this run.
