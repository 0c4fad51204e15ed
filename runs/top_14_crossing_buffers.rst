top_14_crossing_buffers
=======================

The top again from the global placement of ``top_11_signoff`` (commit c22133d's ``3_3_place_gp.odb``), with the
quadrant views of ``quad_10_signoff``, to global route at 4 threads, with three changes: a BUFx8 outside the
driving pin of each quadrant output that crosses the other row (``top_crossing_buffers.tcl``, 108 nets), chains
of BUFx4 every 40 um on the spare flops' clocks in the tree step (first version of ``top_spare_clocks.tcl``, the
chains that the ECO had), and the crossing guides of ``top_13_guides_free_columns``::

   [INFO FLW-0941] 108 quadrant outputs that cross the other row get a BUFx8_ASAP7_75t_R at the pin
   [INFO FLW-0950] 76 spare clock pins get 367 chain buffers
   [INFO FLW-0940] 243 nets crossing a quadrant get M7 guides (2 with more than two pins, 63 off their pin's column); 0 crossing nets are left to the global router

Global route: no overflow, 579,623 um. Timing read with ``estimate_parasitics -global_routing`` at SS and FF in
func (with the test inputs free, as in the flow):

=====================  ===================  ===================================================
                       top_11_signoff       this run (global route)
=====================  ===================  ===================================================
setup WNS / TNS        -69.0 / -162.8 ps    -25.4 / -52.8 ps (u_quad1/cfg_phase_tol[1])
outputs                -68.4 ps             +4.5 ps (evt_out_q0_data[54])
hold                   -2.9 ps              -124.0 ps (spare_55_sdfhx1/SI)
worst slew             0.933 ns             0.893 ns (wire8975/A)
=====================  ===================  ===================================================

(top_11_signoff's figures are sign-off's on the routed top; these are the flow's at global route.)

Findings:

* The outputs across the other row now meet. Their slews are gone from the list; the worst slew is now
  ``wire8975/A`` (893 ps), a net from ``wire9625`` in the vertical channel (283.0, 218.7) to ``wire8975`` in the
  west strip (63.8, 218.4): it crosses u_quad2 sideways, where M7 cannot go, and repair_design had buffered the
  straight line over the quadrant with a buffer at each end. This led to ``top_detour_buffers.tcl``.
* The spare flops' hold (-124 ps at spare_55) and a chain buffer's slew (``spare_clock9431/A``, 539 ps) come from
  the chains: see ``top_15_detour_buffers``.
* The 81-load net ``u_registers/_1582_`` (INVx13) reads 431 ps at its far pins; the flow repairs no slew after
  global route (SKIP_INCREMENTAL_REPAIR), and the top's ECO is where it is repaired.

No detailed route came from this run.
